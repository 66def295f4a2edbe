# ECO on the routed database, ahead of the filler cells
# The routed design is extracted and checked in a session of its own
# (flow/eco_timing.tcl) at sign-off's corner model, which lists the pins
# over a slew, load or fanout limit. Any miss is then repaired here in one
# round, timed with those extracted parasitics at each corner.
#
# This OpenROAD keeps a net's extracted parasitics when repair splits the
# net, and gives the new part none: a buffer that repair_design or setup
# repair inserts is timed as if the old wire still hung on its driver
# (run full2: setup went from -0.36 to -1.80 ns). So the round changes
# topology only where the fix is plain without timing:
# - a clock net above the fanout limit is split (flow/clock_fanout.tcl);
# - an SRAM output over its load limit gets a buffer beside the pin, and so
#   does a cell over a limit that has no stronger variant;
# - a data net above the fanout limit gets buffers by position;
# - a driver over a slew or load limit is sized up;
# - setup is repaired by sizing only, which times correctly on the
#   extracted wires;
# - hold is repaired by repair_timing, and a pin that still misses gets a
#   delay cell in front of it;
# - any data net that repair left above the fanout limit is split.
# The legalizer moves only what it must, and every net whose cells are new,
# resized, moved or connected otherwise is routed again. Antenna violations
# left after that, and slew, load or fanout misses that the reroute made
# (run final2: an SRAM output's wire to its register grew from under its
# load limit to 71 fF once the ECO had routed it again), get further rounds,
# three at most, of antenna repair and the same limits repair without
# timing, each routed and checked again. The constraints are
# read once in this session: OpenSTA cannot replace an input delay that has
# a reference pin.
source flow/clock_fanout.tcl

proc ::eco_check {odb} {
    set ::env(ECO_ODB) $odb
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/eco_timing.tcl \
        >@ stdout 2>@ stderr
    set summary [open $::env(RESULTS_DIR)/[file rootname $odb].timing]
    set figures [read $summary]
    close $summary
    if {[llength $figures] != 6} {
        utl::error FLW 961 "unreadable check summary of $odb: $figures"
    }
    return $figures
}

proc ::eco_limits {odb} {
    set file [open $::env(RESULTS_DIR)/[file rootname $odb].limits]
    set violators {}
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            lappend violators $line
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 968 "unreadable limit line: $line"
        }
    }
    close $file
    return $violators
}

# master, place and connections of a cell
proc ::eco_signature {inst} {
    set signature [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        lappend signature [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $signature
}

proc ::eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [::eco_signature $inst]
    }
    return $before
}

# destroys the wires of every net whose cells changed since the snapshot
proc ::eco_unroute_changed {before} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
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
    return [dict size $changed]
}

# the instance terminal of a pin name "instance/PIN" as the timer prints it;
# the database keeps the brackets in instance names escaped
proc ::eco_iterm {pin} {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [regsub -all {[][]} $name {\\&}]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 969 "no instance for pin $pin"
    }
    set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$term eq "NULL"} {
        utl::error FLW 970 "no pin $pin"
    }
    return $term
}

proc ::eco_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# the strongest variant of a cell up to drive 16 (buf_1 to buf_16, and2_1
# to and2_2), or "" if it has none stronger
proc ::eco_stronger {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
        return ""
    }
    set best ""
    foreach size {2 4 8 16} {
        if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
            set best ${family}_$size
        }
    }
    return $best
}

# a buffer that takes over all loads of a net, placed at the given point
proc ::eco_buffer_loads {net x y name master} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $output
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
}

# loads of a data net split by position among buffers, eight at most each
proc ::eco_split_loads {net name} {
    set block [ord::get_db_block]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set count 0
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_[incr count]]
        set output [odb::dbNet_create $block ${name}_[set count]_net]
        set x 0
        set y 0
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        foreach load $group {
            set term [lindex $load 1]
            lassign [[$term getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            $term disconnect
            $term connect $output
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
    }
    return $count
}

# the loads of a net, antenna diodes aside
proc ::eco_load_count {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

# every data net that drives more than eight cells, antenna diodes aside,
# after timing repair (run exp_eco: hold repair on full1 left five nets
# above the limit that the check before it had not listed)
proc ::eco_fanout_all {} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads > 8 && [::eco_driver $net] ne ""} {
            incr split [::eco_split_loads $net eco_fanout_net[$net getId]]
        }
    }
    return $split
}

# slew, load and fanout misses from the check's list
proc ::eco_limits_repair {violators} {
    set sized 0
    set buffered 0
    set split 0
    set left 0
    set done [dict create]
    foreach violator $violators {
        lassign $violator kind pin
        set term [::eco_iterm $pin]
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        set driver [::eco_driver $net]
        if {$driver eq ""} {
            utl::warn FLW 971 "$kind miss at $pin left: its net has no driving cell"
            incr left
            continue
        }
        set inst [$driver getInst]
        if {$kind eq "fanout"} {
            if {[::eco_load_count $net] <= 8} {
                # the timer counts antenna diodes as loads; sign-off does not
                utl::info FLW 975 "fanout miss at $pin left: eight loads or fewer besides antenna diodes"
                continue
            }
            incr split [::eco_split_loads $net eco_fanout_[$inst getId]]
        } elseif {[[$inst getMaster] isBlock]} {
            # an SRAM output: a buffer beside the pin drives the wire
            set box [$driver getBBox]
            ::eco_buffer_loads $net [$box xMin] [$box yMin] eco_sram_[$inst getId]_[$net getId] sg13g2_buf_4
            incr buffered
        } else {
            set stronger [::eco_stronger [$inst getMaster]]
            if {$stronger eq ""} {
                # a cell with no stronger variant (a delay cell, a complex
                # gate): a buffer beside it drives the wire
                lassign [$inst getLocation] x y
                ::eco_buffer_loads $net $x $y eco_drive_[$inst getId]_[$net getId] sg13g2_buf_8
                incr buffered
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            incr sized
        }
    }
    utl::info FLW 973 "limits: $sized drivers sized up, $buffered outputs buffered,\
        $split fanout buffers, $left left"
    return [expr {$sized + $buffered + $split}]
}

# a delay cell ahead of each pin that still misses hold by more than the
# margin, where setup leaves room for it
proc ::eco_hold_cells {margin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
    set added 0
    # The path ends die with the next timing query, so their pins are
    # taken first.
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin] {
        lappend pins [$path pin]
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 1.0} {
            utl::warn FLW 962 "hold miss at $name left: setup slack $setup ns"
            continue
        }
        set term [::eco_iterm $name]
        set net [$term getNet]
        incr added
        set cell [odb::dbInst_create $block $master eco_hold_$added]
        set output [odb::dbNet_create $block eco_hold_net_$added]
        set box [$term getBBox]
        $term disconnect
        $term connect $output
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
    }
    return $added
}

proc ::eco_refill {} {
    detailed_placement
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}

set block [ord::get_db_block]
lassign [::eco_check 5_2_route.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins
if {$setup_slack >= 0 && $hold_slack >= 0 && $antenna_nets == 0
    && $slew_pins == 0 && $cap_pins == 0 && $fanout_pins == 0} {
    utl::info FLW 951 "routed design meets timing, limits and antenna rules, no ECO"
    return
}

# timing round
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set before [::eco_snapshot]
# The decap cells come out to make room and go back before the router runs
# again, so that it sees them. Antenna repair reads the detailed wires, so
# it runs first.
remove_fillers
if {$antenna_nets > 0} {
    repair_antennas -ratio_margin 30
}
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
utl::info FLW 956 "clock buffers added for fanout: [::split_clock_fanout]"
::eco_limits_repair [::eco_limits 5_2_route.odb]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -verbose
utl::info FLW 963 "delay cells added for hold: [::eco_hold_cells 0.02]"
utl::info FLW 974 "buffers added for fanout after repair: [::eco_fanout_all]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
::eco_refill
utl::info FLW 952 "ECO timing round: [::eco_unroute_changed $before] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
lassign [::eco_check 5_3_eco.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins

# antenna and limits rounds on the routed result
for {set round 1} {$round <= 3 && ($antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0
                                  || $fanout_pins > 0)} {incr round} {
    set before [::eco_snapshot]
    global_route -start_incremental
    set edits [::eco_limits_repair [::eco_limits 5_3_eco.odb]]
    if {$antenna_nets == 0 && $edits == 0} {
        global_route -end_incremental
        utl::info FLW 976 "ECO round $round: no repair applies, rounds end"
        break
    }
    remove_fillers
    if {$antenna_nets > 0} {
        repair_antennas -ratio_margin 30
    }
    ::eco_refill
    utl::info FLW 964 "ECO round $round: [::eco_unroute_changed $before] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_round${round}_drc.rpt -verbose 1
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
    lassign [::eco_check 5_3_eco.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins
}
if {$setup_slack < 0 || $hold_slack < 0 || $antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0 || $fanout_pins > 0} {
    utl::warn FLW 954 "ECO leaves misses: setup $setup_slack, hold $hold_slack, $antenna_nets antenna nets,\
        $slew_pins slew, $cap_pins load, $fanout_pins fanout"
}
