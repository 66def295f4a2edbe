# release 1.4: timing and clock-slew ECO on the routed database of the
# release14 flow
# Sign-off of run fix1 (run record "Release 1.4, two corrections of the
# function") found three misses that the flow's own ECO rounds had left:
# - setup -0.020 ns at the slow corner into calibration/scaled_r[23], on a
#   path whose single-drive cells carry long wires;
# - hold -0.002 ns at the fast corner at calibration/align_i[10]'s scan
#   input, a scan connection with no cell between the two flip-flops;
# - 201 ps of clock slew at the typical corner, against 150 ps, at four
#   output registers of lookup (res_amp[20], res_amp[38], res_energy[0],
#   res_energy[10]), which one leaf buffer reaches over some 900 um of wire
#   in two groups 400 um apart.
# This stage mends them on a copy of that database, with the same kinds of
# edit as the flow's ECO (flow/eco.tcl), and routes the changed nets:
# - every pin within the hold margin gets a delay cell in front of it, if
#   its setup slack allows;
# - setup is repaired by sizing only, to a margin that leaves room for the
#   drift of the reroute (run fix1: +0.071 ns estimated before its reroute,
#   -0.020 ns after);
# - a clock leaf net whose register clock pins exceed the slew bound at the
#   slow corner has its sinks grouped by place, and each group far from the
#   driver gets a buffer of its own, driven by the leaf, at the group's
#   centre.
# Each round is timed on the routed design in a session of its own
# (eco/check.tcl, at sign-off's corner model), and the stage ends when the
# check is clean or after three rounds. A fanout miss of the timer counts
# only where the net has more than eight loads besides antenna diodes, as
# sign-off counts them. Every edit is timed with the
# parasitics extracted from the routed design before it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_rc.tcl
set_propagated_clock [all_clocks]

# procedures of the flow's ECO stage
# Only their proc commands are evaluated, so that its steps do not run.
proc source_procs {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}
source_procs flow/eco.tcl
source_procs flow/clone_registers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# margins
# setup: run fix1's reroute moved the repaired path by 0.091 ns
set setup_margin 0.20
# hold: sign-off's fast corner read 0.0023 ns below the check's figure of
# run fix1's flow (-0.002 against -0.0023)
set hold_margin 0.04
# clock slew at the slow corner: sign-off bounds it at the typical corner
# (150 ps), where run fix1's clock pins read 0.74 times their slow-corner
# slew (201 ps against 272 ps at lookup/res_amp[38])
set clock_slew_bound 0.185
# sinks of a clock leaf closer than this to each other share a buffer
set group_reach [expr {80 * $dbu}]

# release 1.1's ECO procedures: the routed check in a session of its own
# (::eco_routed_check, eco/check.tcl), legalization with the unchanged
# cells locked (legalize), the fillers (refill), the cells changed since a
# snapshot (changed_insts) and the ECO route that routes the nets near the
# change again if the router stops on a pin without an access point (route)
source_procs eco/route.tcl

# register clock pins above the bound at any corner, by their leaf net;
# SRAM clock pins are left to the tree (sign-off bounds registers' pins)
proc slow_clock_leaves {bound} {
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bound} {
            continue
        }
        set name [get_full_name $pin]
        set term [::eco_iterm $name]
        if {[[[$term getInst] getMaster] isBlock]} {
            continue
        }
        set net [$term getNet]
        utl::info FLW 3004 [format "clock pin %s: %.3f ns on net %s" $name $slew [$net getName]]
        dict set leaves [$net getName] $net
    }
    return [dict values $leaves]
}

# the sinks of a clock leaf, antenna diodes aside, in groups whose members
# lie within the reach of another member of the group
proc sink_groups {net reach} {
    set groups {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set point [::center [$term getInst]]
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {[::distance $point [::center [$member getInst]]] <= $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        set groups [linsert $rest end [linsert $joined end $term]]
    }
    return $groups
}

# a buffer for each group of a leaf's sinks that lies beyond the reach of
# the leaf's driver; the new nets take the leaf's signal type and rule
proc split_clock_leaf {net reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [::eco_driver $net]
    if {$driver eq ""} {
        utl::error FLW 3005 "clock net [$net getName] has no driving cell"
    }
    set origin [::center [$driver getInst]]
    set added 0
    foreach group [sink_groups $net $reach] {
        set x 0
        set y 0
        set nearest ""
        foreach term $group {
            lassign [::center [$term getInst]] sx sy
            incr x $sx
            incr y $sy
            set distance [::distance $origin [list $sx $sy]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest <= $reach} {
            continue
        }
        set point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set name eco_clock_[$net getId]_[incr added]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $output setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach term $group {
            $term disconnect
            $term connect $output
        }
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        utl::info FLW 3007 [format "clock net %s: %d sinks on buffer %s at (%.1f, %.1f) um, %.1f um from the leaf's driver" \
            [$net getName] [llength $group] $name [expr {[lindex $point 0] / double($dbu)}] \
            [expr {[lindex $point 1] / double($dbu)}] [expr {$nearest / double($dbu)}]]
    }
    if {$added == 0} {
        utl::warn FLW 3006 "clock net [$net getName]: every group of its sinks lies near its driver, not split"
    }
    return $added
}

# routing state for the incremental router
remove_fillers
source $::env(FASTROUTE_TCL)
global_route

# the routed design before any edit, checked in a session of its own
set stage 5_9_eco_start
file copy -force $::env(ECO_START) $::env(RESULTS_DIR)/$stage.odb
lassign [::eco_routed_check $stage.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins

# fanout misses of the check that count more than eight loads besides
# antenna diodes (the timer counts the diodes, sign-off does not)
proc fanout_misses {stage} {
    set misses 0
    foreach violator [::eco_limits $stage] {
        lassign $violator kind pin
        if {$kind eq "fanout" && [::eco_load_count [[::eco_iterm $pin] getNet]] > 8} {
            incr misses
        }
    }
    return $misses
}

for {set round 1} {$round <= 3} {incr round} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set leaves [slow_clock_leaves $clock_slew_bound]
    if {$setup_slack >= 0 && $hold_slack >= 0 && $antenna_nets == 0 && $slew_pins == 0 && $cap_pins == 0
        && [fanout_misses $stage.odb] == 0 && [llength $leaves] == 0} {
        utl::info FLW 3008 "round $round: the routed design meets timing, limits, antenna rules and the clock\
            slew bound; $fanout_pins fanout misses of the timer count antenna diodes"
        break
    }
    set before [::eco_snapshot]
    global_route -start_incremental
    if {$antenna_nets > 0} {
        repair_antennas -ratio_margin 30
    }
    ::eco_limits_repair [::eco_limits $stage.odb]
    utl::info FLW 3009 "round $round: delay cells added for hold: [::eco_hold_cells $hold_margin]"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
    set split 0
    foreach net $leaves {
        incr split [split_clock_leaf $net $group_reach]
    }
    utl::info FLW 3010 "round $round: clock buffers added for slew: $split"
    utl::info FLW 3011 "round $round: buffers added for fanout after repair: [::eco_fanout_all]"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set changed [changed_insts $before]
    utl::info FLW 3012 "round $round: [llength $changed] cells new or changed"
    if {[llength $changed] == 0} {
        global_route -end_incremental
        utl::warn FLW 3013 "round $round: no edit applies, rounds end"
        break
    }
    remove_fillers
    legalize $before
    refill
    utl::info FLW 3014 "round $round: [::eco_unroute_changed $before] nets routed again"
    global_route -end_incremental
    route $::env(REPORTS_DIR)/5_eco_r14_round${round}_drc.rpt [changed_insts $before]
    set stage 5_9_eco_round$round
    orfs_write_db $::env(RESULTS_DIR)/$stage.odb
    lassign [::eco_routed_check $stage.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins
}
if {$setup_slack < 0 || $hold_slack < 0 || $antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0
    || [fanout_misses $stage.odb] > 0} {
    utl::warn FLW 3015 [format "ECO leaves misses: setup %.3f ns, hold %.3f ns, %d antenna nets,\
        %d slew, %d load, %d fanout" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $antenna_nets \
        $slew_pins $cap_pins $fanout_pins]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The last routed database holds its fillers, and the constraints stay the
# flow's.
foreach sdc {5_route.sdc 6_1_fill.sdc} {
    file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/$sdc
}
utl::info FLW 3016 "ECO stage done in [expr {[clock seconds] - $started}] s"
