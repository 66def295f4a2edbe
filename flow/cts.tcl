# after the tree: clock fanout, then limits and timing with the tree built
# The tree builder can leave an upper-level clock buffer above the fanout
# limit; those sinks are split first (flow/clock_fanout.tcl). Port budgets
# count from the built tree, so the constraints are read again. A second
# set_load on a port crashes this OpenROAD once parasitics exist, so the
# timer starts afresh and the wire models are set again, at sign-off's
# corners (flow/corner_rc.tcl). Slew, load and fanout are repaired before
# timing (run full1 was signed off with 22 drivers above a fanout of 8),
# and the limits are reported after it.
source flow/clock_fanout.tcl
utl::info FLW 959 "clock buffers added for fanout: [::split_clock_fanout]"
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_rc.tcl
estimate_parasitics -placement
# In run full1 the worst setup paths at sign-off ran through single-drive
# gates with 1 to 2.2 ns of slew on long wires, within the kit's 2.5 ns
# limit. The flow repairs to 1 ns; sign-off keeps the kit's limits.
set_max_transition 1.0 [current_design]
repair_design -verbose
# setup, then chains of rebuffer cells out (flow/buffer_chains.tcl), setup
# again without new buffers, then hold
source flow/buffer_chains.tcl
repair_timing_helper -setup
set chains [::buffer_chains 4]
utl::info FLW 975 "rebuffer chains after setup repair: [llength $chains] cells"
if {[llength $chains] > 0} {
    ::remove_chain_cells $chains
    repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold
utl::info FLW 976 "rebuffer chains after hold repair: [llength [::buffer_chains 4]] cells"
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
