set root [file dirname [file dirname [file normalize [info script]]]]
set views $::env(VIEWS_DIR)
set part $::env(CHECK_VIEWS_PART)
set design corsica_bpm
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

proc verdict {name passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $message"
}

# empty when the file can be read and holds something
proc problem {file} {
    if {![file exists $file]} {
        return "[file tail $file] is missing"
    }
    if {[file size $file] == 0} {
        return "[file tail $file] is empty"
    }
    return ""
}

set file [open $root/design.json]
regexp {"macros"\s*:\s*\[([^\]]*)\]} [read $file] -> listed
close $file
set macros [regexp -all -inline {[A-Za-z0-9_]+} $listed]

proc read_kit_liberty {corner} {
    global platform srams sram_corners macros
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    foreach macro $macros {
        read_liberty $srams/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}

proc has_clocks {} {
    set names [lmap clock [all_clocks] {get_name $clock}]
    return [expr {"clk" in $names && "hclk" in $names}]
}

switch $part {
    liberty {
        # block views: arcs against each clock, and in the shift view the
        # scan ports of every chain against its clock (chain 7 runs on hclk)
        set chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk}
        foreach prefix {"" ocv_ shift_ocv_} {
            foreach corner $corners {
                set name liberty_$prefix$corner
                set library ${design}_$prefix$corner
                set lib $views/$library.lib
                if {[set found [problem $lib]] ne ""} {
                    verdict $name 0 $found
                    continue
                }
                if {[catch {read_liberty $lib} message]} {
                    verdict $name 0 "read_liberty: $message"
                    continue
                }
                set found [sta::find_liberty $library]
                set cell [expr {$found eq "NULL" ? "NULL" : [$found find_liberty_cell $design]}]
                if {$cell eq "NULL"} {
                    verdict $name 0 "no cell $design in library $library"
                    continue
                }
                set count {}
                set arcs_of {}
                foreach arcs [$cell timing_arc_sets] {
                    if {[$arcs from] ne "NULL"} {
                        dict incr count "[get_name [$arcs from]] [$arcs role]"
                        dict set arcs_of "[get_name [$arcs from]] [get_name [$arcs to]] [$arcs role]" 1
                    }
                }
                set summary {}
                set missing {}
                foreach clock {clk hclk} {
                    set figures {}
                    foreach {role label} {setup setup hold hold "Reg Clk to Q" clock-to-output} {
                        set arcs [expr {[dict exists $count "$clock $role"] ? [dict get $count "$clock $role"] : 0}]
                        if {!$arcs} {
                            lappend missing "$label on $clock"
                        }
                        lappend figures "$arcs $label"
                    }
                    lappend summary "$clock [join $figures {, }]"
                }
                if {$prefix eq "shift_ocv_"} {
                    dict for {chain clock} $chains {
                        foreach {from to role label} [list $clock scan_in\[$chain\] setup setup \
                            $clock scan_in\[$chain\] hold hold $clock scan_out\[$chain\] "Reg Clk to Q" clock-to-output] {
                            if {![dict exists $arcs_of "$from $to $role"]} {
                                lappend missing "$label of $to on $from"
                            }
                        }
                    }
                    lappend summary "every scan_in and scan_out on its chain's clock"
                }
                if {[llength $missing]} {
                    verdict $name 0 "no arcs: [join [lrange $missing 0 4] {, }][expr {[llength $missing] > 5 ? " and [expr {[llength $missing] - 5}] more" : ""}]"
                } else {
                    verdict $name 1 [join $summary {; }]
                }
            }
        }
    }
    netlist {
        set corner $::env(CHECK_VIEWS_CORNER)
        set netlist $views/$design.v
        set spef $views/${design}_$corner.spef
        set sdc $views/${design}_func.sdc
        # the typical session speaks for the netlist and the functional constraints
        set typical [expr {$corner eq "typ_1p20V_25C"}]
        read_kit_liberty $corner

        # netlist
        set linked 0
        if {[set found [problem $netlist]] ne ""} {
            set message $found
        } elseif {[catch {read_verilog $netlist; link_design $design} message]} {
            set message "read_verilog: $message"
        } else {
            set cells [get_cells *]
            set unknown [llength [lsearch -all -regexp [lmap cell $cells {get_property $cell liberty_cell}] {^(NULL)?$}]]
            if {$unknown} {
                set message "$unknown of [llength $cells] instances have no Liberty cell"
            } else {
                set linked 1
                set message "[llength $cells] instances, [llength [get_ports *]] port bits, linked to the kit's Liberty"
            }
        }
        if {$typical} {
            verdict netlist $linked $message
        }
        if {!$linked} {
            verdict spef_$corner 0 "not checked, the netlist does not load"
            if {$typical} {
                verdict sdc_func 0 "not checked, the netlist does not load"
            }
            exit 1
        }

        # parasitics
        # Drivers without a load (unused inputs, SRAM outputs, clock tree
        # dummy loads) have no net to annotate.
        set annotated 0
        if {[set found [problem $spef]] ne ""} {
            set message $found
        } elseif {[catch {read_spef $spef} message]} {
            set message "read_spef: $message"
        } else {
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set report [sta::redirect_string_end]
            set section ""
            set loaded {}
            set partial -1
            foreach line [split $report \n] {
                if {[regexp {^Found (\d+) unannotated drivers} $line]} {
                    set section unannotated
                } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
                    set section partial
                } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
                    set pin [string trim $line]
                    if {[llength [get_pins -quiet $pin]]} {
                        set net [get_nets -quiet -of_objects [get_pins $pin]]
                    } elseif {[llength [get_ports -quiet $pin]]} {
                        set net [get_nets -quiet $pin]
                    } else {
                        lappend loaded "$pin (unknown)"
                        continue
                    }
                    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                        lappend loaded $pin
                    }
                }
            }
            if {$partial < 0} {
                set message "cannot read report_parasitic_annotation"
            } elseif {$partial > 0} {
                set message "$partial drivers partially annotated"
            } elseif {[llength $loaded]} {
                set message "[llength $loaded] loaded drivers unannotated, first [lindex $loaded 0]"
            } else {
                set annotated 1
            }
        }

        # constraints and paths
        set ::clock_tree_built 1
        set constrained 0
        if {[set found [problem $sdc]] ne ""} {
            set sdc_message $found
        } elseif {[catch {read_sdc $sdc} sdc_message]} {
            set sdc_message "read_sdc: $sdc_message"
        } elseif {![has_clocks]} {
            set sdc_message "no clocks clk and hclk"
        } else {
            set constrained 1
            set sdc_message "clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
        }
        if {$typical} {
            verdict sdc_func $constrained $sdc_message
        }
        if {$annotated && $constrained} {
            report_checks -path_delay min_max -format end
            set setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
            set hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
            set message "every loaded net annotated; func worst slack setup $setup ns, hold $hold ns (slack is not judged here)"
        } elseif {$annotated} {
            set annotated 0
            set message "annotated, but no paths to report without the functional constraints"
        }
        verdict spef_$corner $annotated $message
    }
    pg {
        # netlist with supplies, against the cell views
        set netlist $views/$design.pg.v
        set supplied 0
        if {[set found [problem $netlist]] ne ""} {
            set message $found
        } elseif {[catch {
            read_lef $platform/lef/sg13g2_tech.lef
            read_lef $platform/lef/sg13g2_stdcell.lef
            foreach macro $macros {
                read_lef $srams/lef/$macro.lef
            }
            read_verilog $netlist
            link_design $design
        } message]} {
            set message "read_verilog: $message"
        } else {
            set block [ord::get_db_block]
            set wrong {}
            set pins 0
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    set type [$iterm getSigType]
                    if {$type ni {POWER GROUND}} {
                        continue
                    }
                    incr pins
                    set net [$iterm getNet]
                    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                    if {$net eq "NULL" || [$net getName] ne $expected} {
                        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
            if {!$pins} {
                set message "no supply pins connected"
            } elseif {[llength $wrong]} {
                set message "[llength $wrong] supply pins off VDD and VSS, first [lindex $wrong 0]"
            } else {
                set supplied 1
                set message "[llength [$block getInsts]] instances, $pins supply pins on VDD and VSS"
            }
        }
        verdict netlist_pg $supplied $message
        if {!$supplied} {
            verdict sdc_shift 0 "not checked, the netlist with supplies does not load"
            exit 1
        }

        # shift constraints
        set sdc $views/${design}_shift.sdc
        read_kit_liberty typ_1p20V_25C
        set ::clock_tree_built 1
        if {[set found [problem $sdc]] ne ""} {
            verdict sdc_shift 0 $found
        } elseif {[catch {read_sdc $sdc} message]} {
            verdict sdc_shift 0 "read_sdc: $message"
        } elseif {![has_clocks]} {
            verdict sdc_shift 0 "no clocks clk and hclk"
        } else {
            verdict sdc_shift 1 "clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
        }
    }
    default {
        error "unknown part $part"
    }
}
