# timing ECO on the routed database, ahead of the filler cells
# The routed design is extracted and timed at both corners in a session of
# its own. Any setup or hold miss or antenna violation left after routing
# is repaired here: timing repair sizes cells and adds buffers, antenna repair
# adds diodes, the legalizer moves only what it must, and the nets of every
# new, resized or moved cell are routed again.
proc ::eco_check {odb} {
    set ::env(ECO_ODB) $odb
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/eco_timing.tcl \
        >@ stdout 2>@ stderr
    set summary [open $::env(RESULTS_DIR)/[file rootname $odb].timing]
    set figures [read $summary]
    close $summary
    return $figures
}

lassign [::eco_check 5_2_route.odb] setup_slack hold_slack antenna_nets
if {$setup_slack >= 0 && $hold_slack >= 0 && $antenna_nets == 0} {
    utl::info FLW 951 "routed design meets timing and antenna rules, no ECO"
    return
}

set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_route.spef

# cell positions before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The decap cells come out to make room and go back before the router runs
# again, so that it sees them. Antenna repair reads the detailed wires, so
# it runs first; timing repair then needs global routes of every net.
remove_fillers
if {$antenna_nets > 0} {
    repair_antennas -ratio_margin 30
}
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
if {$setup_slack < 0 || $hold_slack < 0} {
    repair_timing -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal -verbose
}
detailed_placement
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# nets whose cells are new, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
utl::info FLW 952 "ECO: [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
lassign [::eco_check 5_3_eco.odb] setup_slack hold_slack antenna_nets
