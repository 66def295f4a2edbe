set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set design corsica_bpm

set started [clock milliseconds]
proc step_done {name} {
    global corner started
    set now [clock milliseconds]
    puts [format "views %s: %-14s %7.1f s" $corner $name [expr {($now - $started) / 1000.0}]]
    set started $now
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
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macros} {
        lappend macros [$master getName]
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_[dict get $sram_corners $corner].lib
    }
}
step_done libraries

read_spef $out/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $out/func_model.sdc
step_done constraints

# timing model
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
step_done timing_model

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
