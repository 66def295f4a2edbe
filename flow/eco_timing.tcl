# timing and antenna check of a routed database, in a session of its own
# Extraction drops the router's patches from the database in memory, so it
# runs here and not in the session that writes the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 4_cts.sdc
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set stem [file rootname $::env(ECO_ODB)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
read_spef $::env(RESULTS_DIR)/$stem.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
set summary [open $::env(RESULTS_DIR)/$stem.timing w]
puts $summary [list $setup $hold $antennas]
close $summary
utl::info FLW 955 [format "%s: setup %.3f ns, hold %.3f ns, %d antenna violations" $stem [expr {$setup * 1e9}] [expr {$hold * 1e9}] $antennas]
