set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set kind $::env(VIEWS_KIND)
set derates $::env(VIEWS_DERATES)
set design corsica_bpm
set views {
    func {constraints func_model.sdc name {}}
    func_ocv {constraints func_model.sdc name _ocv}
    shift_ocv {constraints shift_model.sdc name _shift_ocv}
}
if {![dict exists $views $kind]} {
    error "unknown kind of view $kind"
}
set derated [expr {$derates ne ""}]
if {$derated != [string match *_ocv $kind]} {
    error "derates '$derates' do not fit the $kind view"
}
set library ${design}[dict get $views $kind name]_$corner

set started [clock milliseconds]
proc step_done {name} {
    global kind corner started
    set now [clock milliseconds]
    puts [format "views %s %s: %-14s %7.1f s" $kind $corner $name [expr {($now - $started) / 1000.0}]]
    set started $now
}

# copy of a library with its cell_rise and cell_fall tables scaled
# Only delays are scaled, as set_timing_derate -cell_delay does it. Slews and
# check tables stay as they are.
proc scale_liberty {source target factor suffix} {
    set file [open $source]
    set text [read $file]
    close $file
    set scaled ""
    set at 0
    set tables 0
    foreach span [regexp -all -inline -indices {\m(?:cell_rise|cell_fall)\s*\([^()]*\)\s*\{} $text] {
        set group_end [string first "\}" $text [lindex $span 1]]
        if {![regexp -indices -start [lindex $span 1] {values\s*\(([^()]*)\)\s*;} $text -> inner]
            || [lindex $inner 0] > $group_end} {
            error "[file tail $source]: no values in [string range $text {*}$span]"
        }
        append scaled [string range $text $at [expr {[lindex $inner 0] - 1}]]
        set values [string range $text {*}$inner]
        set from 0
        foreach number [regexp -all -inline -indices {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?} $values] {
            append scaled [string range $values $from [expr {[lindex $number 0] - 1}]]
            append scaled [format %.6g [expr {[string range $values {*}$number] * $factor}]]
            set from [expr {[lindex $number 1] + 1}]
        }
        append scaled [string range $values $from end]
        set at [expr {[lindex $inner 1] + 1}]
        incr tables
    }
    append scaled [string range $text $at end]
    if {!$tables} {
        error "[file tail $source]: no cell_rise or cell_fall table"
    }
    if {![regsub {\mlibrary\s*\(\s*"?(\w+)"?\s*\)} $scaled "library (\\1_$suffix)" scaled]} {
        error "[file tail $source]: no library group"
    }
    set file [open $target w]
    puts -nonewline $file $scaled
    close $file
}

# libraries of the corner
# The SRAMs have their fast view at -55 C, beside the cells' -40 C.
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
    error "unknown corner $corner"
}
read_db $results/6_final.odb
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macros} {
        lappend macros [$master getName]
        lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_[dict get $sram_corners $corner].lib
    }
}
set spef $out/${design}_$corner.spef

# on-chip variation
# write_timing_model sets the SDC derates aside, so the derated views take
# them from copies of the libraries and parasitics instead. Late copies are
# read for max and early ones for min, and the analysis then times setup
# with late data and early capture clock, and hold the other way round.
# Scaling the wire resistance scales every wire delay by nearly the same
# factor.
if {$derated} {
    set scratch $out/derated_${kind}_$corner
    file mkdir $scratch
    foreach side {late early} {
        set factor [dict get $derates cell_delay $side]
        foreach source $libraries {
            set target $scratch/[file rootname [file tail $source]]_$side.lib
            scale_liberty $source $target $factor $side
            read_liberty -[expr {$side eq "late" ? "max" : "min"}] $target
        }
    }
    step_done libraries

    foreach side {late early} {
        set factor [dict get $derates net_delay $side]
        set in [open $spef]
        set scaled [open $scratch/$side.spef w]
        set found 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*R_UNIT\s+1\s+OHM\s*$} $line]} {
                puts $scaled "*R_UNIT $factor OHM"
                set found 1
                break
            }
            if {[regexp {^\*(NAME_MAP|D_NET)} $line]} {
                break
            }
            puts $scaled $line
        }
        if {!$found} {
            error "$spef: no '*R_UNIT 1 OHM' in the header"
        }
        fcopy $in $scaled
        close $in
        close $scaled
        read_spef -[expr {$side eq "late" ? "max" : "min"}] $scratch/$side.spef
    }
} else {
    foreach source $libraries {
        read_liberty $source
    }
    step_done libraries
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $out/[dict get $views $kind constraints]
step_done constraints

# timing model
set lib $out/$library.lib
write_timing_model -library_name $library -cell_name $design $lib
step_done timing_model
if {$derated} {
    file delete -force $scratch
}

# supply pins
# write_timing_model writes the supply ports as plain inputs. They are
# rewritten as pg_pin groups, with a voltage map at the corner's supply.
set file [open $lib]
set text [read $file]
close $file
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;[^\n]*\n} $text line volts]} {
    error "$lib: no nom_voltage"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
        POWER {
            set type primary_power
            set level $volts
        }
        GROUND {
            set type primary_ground
            set level 0.0
        }
        default continue
    }
    set pattern [format {\n( *)pin\("%s"\) \{[^{}]*\}} $name]
    if {![regexp -indices $pattern $text span]} {
        error "$lib: no pin group for $name"
    }
    regexp $pattern $text -> indent
    set group "\n${indent}pg_pin(\"$name\") {\n${indent}  voltage_name : $name;\n${indent}  pg_type : $type;\n${indent}}"
    set text [string replace $text {*}$span $group]
    append maps "  voltage_map ($name, $level);\n"
}
if {$maps eq ""} {
    error "the database has no supply ports"
}
set at [expr {[string first $line $text] + [string length $line]}]
set text [string range $text 0 [expr {$at - 1}]]$maps[string range $text $at end]
set file [open $lib w]
puts -nonewline $file $text
close $file
step_done supply_pins
