# setup repair at placement
# Placement buffers only for fanout and slew, so the sign bits that steer
# each CORDIC stage and the time-of-flight operands reach their adders through
# chains of six buffers or more. Setup is repaired here with placement
# parasitics and ideal clocks; the tree step repairs again once clocks exist.
# The wire models are those of sign-off's corners (flow/corner_rc.tcl).
# Repair can leave chains of single-fanout rebuffer cells that only add
# delay (flow/buffer_chains.tcl); they are removed, and setup is repaired
# again without new buffers.
source flow/corner_rc.tcl
source flow/buffer_chains.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set chains [::buffer_chains 4]
utl::info FLW 975 "rebuffer chains after setup repair: [llength $chains] cells"
if {[llength $chains] > 0} {
    ::remove_chain_cells $chains
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -verbose
}
detailed_placement
check_placement -verbose
source flow/supplies.tcl
