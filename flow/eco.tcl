# timing ECO on the routed database, ahead of the filler cells
# The routed design is extracted and timed at both corners. Any setup or hold
# miss left after routing is repaired here: the decap cells make room, timing
# repair sizes cells and adds buffers, the legalizer moves only what it must,
# and the nets of every new, resized or moved cell are routed again.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc ::eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

::eco_extract 5_2_route
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
utl::info FLW 950 [format "routed: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    utl::info FLW 951 "routed design meets timing, no ECO"
    return
}

# cell positions before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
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
set rerouted 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 952 "ECO: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

::eco_extract 5_3_eco
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
utl::info FLW 953 [format "after ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
