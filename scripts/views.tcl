set root [file dirname [file dirname [file normalize [info script]]]]
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![info exists ::env(PDK_ROOT)]} {
    set ::env(PDK_ROOT) /opt/pdk
}
set design corsica_bpm
file mkdir $out

set begun [clock milliseconds]
set started $begun
proc step_done {name} {
    global started
    set now [clock milliseconds]
    puts [format "views: %-16s %7.1f s" $name [expr {($now - $started) / 1000.0}]]
    set started $now
}

# layout and constraints as signed off
file copy -force $results/6_final.gds $out/$design.gds
file copy -force $root/constraints/func.sdc $out/${design}_func.sdc
file copy -force $root/constraints/shift.sdc $out/${design}_shift.sdc
step_done copies

# constraints for the Liberty views
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from copies of the constraints without
# set_driving_cell. The derates are left out too and returned, since the
# derated views take them from scaled libraries and parasitics instead.
proc model_constraints {source target} {
    set file [open $source]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set derates {}
    foreach line $lines {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command ni {set_driving_cell set_timing_derate}} {
            lappend kept $line
            continue
        }
        if {[string match {*\\} $line]} {
            error "[file tail $source]: $command continues on the next line, which the model copy cannot drop"
        }
        if {$command eq "set_timing_derate"} {
            set words [lrange [regexp -all -inline {\S+} [lindex [split $line \;] 0]] 1 end]
            set side [lsearch -all -inline -regexp $words {^-(early|late)$}]
            set type [lsearch -all -inline -regexp $words {^-(cell_delay|net_delay)$}]
            set factor [lsearch -all -inline -regexp $words {^[0-9.]+$}]
            if {[llength $words] != 3 || [llength $side] != 1 || [llength $type] != 1 || [llength $factor] != 1} {
                error "[file tail $source]: the derated views carry only global early and late cell and net delay derates, not '[string trim $line]'"
            }
            dict set derates [string range $type 1 end] [string range $side 1 end] $factor
        }
    }
    foreach type {cell_delay net_delay} {
        foreach side {early late} {
            if {![dict exists $derates $type $side]} {
                error "[file tail $source]: no -$side -$type derate"
            }
        }
    }
    set file [open $target w]
    puts -nonewline $file [join $kept \n]
    close $file
    return $derates
}
set derates [dict create \
    func_ocv [model_constraints $root/constraints/func.sdc $out/func_model.sdc] \
    shift_ocv [model_constraints $root/constraints/shift.sdc $out/shift_model.sdc]]
dict for {kind factors} $derates {
    puts "views: $kind derates $factors"
}

read_db $results/6_final.odb
set block [ord::get_db_block]
step_done read_db

# abstract
# TopMetal1 holds nothing but the supply straps, which are pins, so only
# Metal1 to Metal5 keep their obstruction.
write_abstract_lef -bloat_occupied_layers $out/$design.bloated.lef
set file [open $out/$design.bloated.lef]
set lines [split [read $file] \n]
close $file
set file [open $out/$design.lef w]
set obstruction 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}}]
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
        set keep 1
    }
    if {$keep} {
        puts $file $line
    }
}
close $file
file delete $out/$design.bloated.lef
step_done lef

# netlists
# Cells with supply pins only (fill and decap) are left out, as in the flow's
# own netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "views: left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
step_done netlists

# via resistance from the technology LEF
# The database carries the platform's via resistance, a tenth of the kit's.
set file [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "views: $layer $ohms ohm per cut"
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $file

# parasitics
# One extraction at nominal with the kit's rules, written for the typical
# corner and scaled for the others as sign-off does it: capacitance times
# 1.12 at the slow corner and 0.88 at the fast one, resistance unchanged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $out/${design}_typ_1p20V_25C.spef
write_spef $nominal
step_done extraction

foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set in [open $nominal]
    set scaled [open $out/${design}_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $scaled "*C_UNIT $factor PF"
            set found 1
            break
        }
        if {[regexp {^\*(NAME_MAP|D_NET)} $line]} {
            break
        }
        puts $scaled $line
    }
    if {!$found} {
        error "$nominal: no '*C_UNIT 1 PF' in the header"
    }
    fcopy $in $scaled
    close $in
    close $scaled
}
step_done scaled_spef

# Liberty views, one session per kind and corner
# With several corners in one session, write_timing_model gives every view
# the slow corner's clock-to-output. The sessions run as many at a time as
# this session has threads.
set queue {}
foreach kind {func func_ocv shift_ocv} {
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
        lappend queue [list $kind $corner]
    }
}
set running 0
set failed {}
set logs {}

proc start_session {} {
    global queue running root out derates logs
    lassign [lindex $queue 0] kind corner
    set queue [lrange $queue 1 end]
    set ::env(VIEWS_KIND) $kind
    set ::env(VIEWS_CORNER) $corner
    set ::env(VIEWS_DERATES) [expr {[dict exists $derates $kind] ? [dict get $derates $kind] : ""}]
    set log $out/liberty_${kind}_$corner.log
    lappend logs $log
    set session [open "|openroad -no_init -no_splash -exit -threads 1 $root/scripts/views_liberty.tcl 2>@1" r]
    fconfigure $session -blocking 0
    fileevent $session readable [list session_output $session [open $log w] $kind $corner]
    incr running
}

proc session_output {session log kind corner} {
    global failed running
    puts -nonewline $log [read $session]
    if {![eof $session]} {
        return
    }
    close $log
    fconfigure $session -blocking 1
    if {[catch {close $session}]} {
        lappend failed "$kind $corner"
    }
    incr running -1
}

set sessions [expr {max(1, [sta::thread_count])}]
while {[llength $queue] || $running} {
    while {[llength $queue] && $running < $sessions} {
        start_session
    }
    vwait running
}
foreach log $logs {
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[string match "views *" $line]} {
            puts $line
        }
    }
    close $file
}
step_done liberty
if {[llength $failed]} {
    error "Liberty views failed: [join $failed {, }], see $out/liberty_<kind>_<corner>.log"
}
puts [format "views: %-16s %7.1f s" total [expr {([clock milliseconds] - $begun) / 1000.0}]]
