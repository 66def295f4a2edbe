#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in the environment \
PHYSICAL_ARGS="$*" exec openroad -no_init -no_splash -exit -threads 2 "$0"

set root [file dirname [file dirname [file normalize [info script]]]]
set odb $root/build/flow/results/ihp-sg13g2/corsica_bpm/base/6_final.odb
set spef ""
foreach argument $::env(PHYSICAL_ARGS) {
    if {[string match *.spef $argument]} {
        set spef $argument
    } else {
        set odb $argument
    }
}
set target 53.0
set band 3.0

proc fail {message} {
    puts "FAIL physical: $message"
    exit 1
}

foreach file [concat $odb $spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {[catch {read_db $odb} message]} {
    fail "cannot load $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# areas in square microns, without fill and decap cells (LEF class CORE SPACER)
proc area {box} {
    global dbu
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
set core_area [area [$block getCoreArea]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $size}]
    }
}
if {$core_area <= 0 || $cell_area <= 0} {
    fail "no core or no placed cells in $odb"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-28s %12s  %s" figure value limit]
puts [format "%-28s %12.1f" "die width um" [expr {double([$die dx]) / $dbu}]]
puts [format "%-28s %12.1f" "die height um" [expr {double([$die dy]) / $dbu}]]
puts [format "%-28s %12.0f" "core area um2" $core_area]
puts [format "%-28s %12.0f" "standard cell area um2" $cell_area]
puts [format "%-28s %12.0f" "macro area um2" $macro_area]
puts [format "%-28s %12.2f  %.1f to %.1f" "utilization %" $utilization \
    [expr {$target - $band}] [expr {$target + $band}]]

set problems {}
if {abs($utilization - $target) > $band} {
    lappend problems [format "utilization %.2f%% outside %.1f +/- %.1f points" $utilization $target $band]
}

# a built clock tree leaves each clock port with a few loads, at most the kit's fanout limit
set trees {}
foreach clock {clk hclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        fail "no port $clock"
    }
    if {[llength [[$port getNet] getITerms]] <= 8} {
        lappend trees $clock
    }
}
if {[llength $trees] == 1} {
    lappend problems "only $trees has a clock tree"
}
if {[llength $trees] < 2} {
    puts "no clock tree in $odb, so no skew or insertion delay"
} else {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set macros [lsort -unique [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
    }]]
    define_corners slow fast
    foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} srams {slow_1p08V_125C fast_1p32V_m55C} {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach macro $macros {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
        }
    }
    set ::clock_tree_built 1
    read_sdc $root/constraints/func.sdc
    if {$spef ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set parasitics "from [file tail $spef]"
        sta::redirect_string_begin
        report_parasitic_annotation
        foreach line [split [sta::redirect_string_end] \n] {
            if {[string match Found* $line]} {
                puts "[file tail $spef]: [string tolower $line 0 0]"
            }
        }
    } else {
        set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
        source $flow/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # report_clock_skew -clocks is broken in this OpenSTA build, so every clock is reported and split by name
    puts ""
    puts "clock tree, wire parasitics $parasitics, times in ns"
    puts [format "%-6s %-6s %14s %14s %12s %12s" clock corner "insertion min" "insertion max" "setup skew" "hold skew"]
    foreach corner {slow fast} {
        set skew {}
        foreach check {setup hold} {
            sta::redirect_string_begin
            report_clock_skew -$check -scenes $corner -digits 3
            set clock ""
            foreach line [split [sta::redirect_string_end] \n] {
                regexp {^Clock (\S+)} $line -> clock
                if {[regexp "^\\s*(\\S+) $check skew" $line -> value]} {
                    dict set skew $clock $check $value
                }
            }
        }
        foreach clock {clk hclk} {
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $corner -digits 3
            set minimum {}
            set maximum {}
            foreach line [split [sta::redirect_string_end] \n] {
                if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> low high]} {
                    lappend minimum $low
                    lappend maximum $high
                }
            }
            if {![llength $minimum] || ![dict exists $skew $clock setup] || ![dict exists $skew $clock hold]} {
                fail "no clock latency or skew for $clock at the $corner corner"
            }
            puts [format "%-6s %-6s %14.3f %14.3f %12.3f %12.3f" $clock $corner \
                [tcl::mathfunc::min {*}$minimum] [tcl::mathfunc::max {*}$maximum] \
                [dict get $skew $clock setup] [dict get $skew $clock hold]]
        }
    }
}

if {[llength $problems]} {
    fail [join $problems "; "]
}
puts [format "PASS physical: utilization %.2f%%" $utilization]
