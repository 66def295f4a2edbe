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
# the views are written from a copy of the functional constraints without
# set_driving_cell.
set file [open $root/constraints/func.sdc]
set kept {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string match {*\\} $line]} {
            error "func.sdc: set_driving_cell continues on the next line, which this copy cannot drop"
        }
        continue
    }
    lappend kept $line
}
close $file
set file [open $out/func_model.sdc w]
puts -nonewline $file [join $kept \n]
close $file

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

# Liberty views, one session per corner
# With several corners in one session, write_timing_model gives every view
# the slow corner's clock-to-output.
set sessions {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set ::env(VIEWS_CORNER) $corner
    set log $out/liberty_$corner.log
    dict set sessions $corner [open "|openroad -no_init -no_splash -exit -threads 1 $root/scripts/views_liberty.tcl >& $log" w]
}
set failed {}
dict for {corner session} $sessions {
    if {[catch {close $session}]} {
        lappend failed $corner
    }
    set file [open $out/liberty_$corner.log]
    foreach line [split [read $file] \n] {
        if {[string match "views *" $line]} {
            puts $line
        }
    }
    close $file
}
step_done liberty
if {[llength $failed]} {
    error "Liberty views failed at $failed, see $out/liberty_<corner>.log"
}
puts [format "views: %-16s %7.1f s" total [expr {([clock milliseconds] - $begun) / 1000.0}]]
