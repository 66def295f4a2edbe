# timing ECO on the routed database, ahead of the filler cells
# The routed design is extracted and timed at both corners in a session of
# its own. Any setup or hold miss or antenna violation left after routing
# is repaired here, with slew, load and fanout limits against the extracted
# wires: repair sizes cells and adds buffers, antenna repair
# adds diodes, the legalizer moves only what it must, and the nets of every
# new, resized or moved cell are routed again. Repair sees extracted
# parasitics on the nets it leaves alone and none on those it changes, so it
# works to a margin of 50 ps. The first round always runs, for the limits,
# and a round that still misses is followed by one more.
proc ::eco_check {odb} {
    set ::env(ECO_ODB) $odb
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/eco_timing.tcl \
        >@ stdout 2>@ stderr
    set summary [open $::env(RESULTS_DIR)/[file rootname $odb].timing]
    set figures [read $summary]
    close $summary
    return $figures
}

proc ::eco_signature {inst} {
    set signature [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        lappend signature [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $signature
}

# The tree builder can leave a buffer with more clock sinks than the kit's
# fanout limit of 8 (the hclk root drove 16 in run full1). Its sinks are
# split by position among new buffers of the same kind, eight at most each.
proc ::eco_clock_fanout {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend sinks [list [lindex [[$term getInst] getLocation] 0] $term]
            }
        }
        if {$driver eq "" || [llength $sinks] <= 8} {
            continue
        }
        set master [[$driver getInst] getMaster]
        set sinks [lsort -integer -index 0 $sinks]
        set groups [expr {([llength $sinks] + 7) / 8}]
        set size [expr {([llength $sinks] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $sinks]} {incr first $size} {
            set name [[$driver getInst] getName]_split[incr count]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            set x 0
            set y 0
            set group [lrange $sinks $first [expr {$first + $size - 1}]]
            foreach sink $group {
                set term [lindex $sink 1]
                lassign [[$term getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                $term disconnect
                $term connect $output
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach term [$buffer getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $output
                } elseif {[$term isInputSignal]} {
                    $term connect $net
                }
            }
        }
    }
    return $count
}

set block [ord::get_db_block]
set odb 5_2_route.odb
for {set round 1} {$round <= 3} {incr round} {
    lassign [::eco_check $odb] setup_slack hold_slack antenna_nets
    if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $antenna_nets == 0} {
        utl::info FLW 951 "$odb meets timing and antenna rules, no further ECO"
        break
    }
    if {$round == 3} {
        utl::warn FLW 954 "$odb still misses after two ECO rounds"
        break
    }

    set ::clock_tree_built 1
    sta::clear_sta
    read_sdc $::env(CONSTRAINTS_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/[file rootname $odb].spef

    # cells before the repair: master, place and connections
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [::eco_signature $inst]
    }

    # The decap cells come out to make room and go back before the router
    # runs again, so that it sees them. Antenna repair reads the detailed
    # wires, so it runs first; timing repair then needs global routes of
    # every net.
    remove_fillers
    if {$antenna_nets > 0} {
        repair_antennas -ratio_margin 30
    }
    source $::env(FASTROUTE_TCL)
    global_route
    global_route -start_incremental
    utl::info FLW 956 "clock buffers added for fanout: [::eco_clock_fanout]"
    repair_design -verbose
    repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
    detailed_placement
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    # nets whose cells are new, resized or moved
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [::eco_signature $inst]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 952 "ECO round $round: [dict size $changed] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco${round}_drc.rpt -verbose 1
    set odb 5_3_eco${round}.odb
    orfs_write_db $::env(RESULTS_DIR)/$odb
}
