# antenna diodes at the SRAMs, before global routing
# The SRAMs' abstracts carry no antenna values, so the router's antenna check
# cannot see a long wire into an SRAM input, or a long wire from an SRAM
# output into a gate. Each such net gets an sg13g2_antennanp beside the SRAM
# pin, and each gate that an SRAM drives gets one beside it. Nets from tie
# cells are left out: the tie cell stands below its pin, a few microns away.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 930 "no sg13g2_antennanp in the libraries"
}

proc ::antenna_is_tie {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set name [[[$term getInst] getMaster] getName]
            if {$name eq "sg13g2_tiehi" || $name eq "sg13g2_tielo"} {
                return 1
            }
        }
    }
    return 0
}

proc ::antenna_add {block master net x y count_name} {
    upvar $count_name count
    set name antenna_sram_[incr count]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set count 0
set sram_inputs 0
set driven_gates 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    foreach term [$sram getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term isInputSignal]} {
            if {[::antenna_is_tie $net]} {
                continue
            }
            set box [$term getBBox]
            ::antenna_add $block $diode_master $net [$box xMin] [$box yMin] count
            incr sram_inputs
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
                    set location [[$load getInst] getLocation]
                    ::antenna_add $block $diode_master $net [lindex $location 0] [lindex $location 1] count
                    incr driven_gates
                }
            }
        }
    }
}
utl::info FLW 931 "antenna diodes: $sram_inputs at SRAM inputs, $driven_gates at gates that SRAMs drive"
detailed_placement
global_connect
check_placement -verbose

# the repair at global route times the routed lengths at the corner wire models
source flow/corner_rc.tcl
