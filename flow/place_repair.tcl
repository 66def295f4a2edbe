# setup repair at placement
# Placement buffers only for fanout and slew, so the sign bits that steer
# each CORDIC stage and the time-of-flight operands reach their adders through
# chains of six buffers or more. Setup is repaired here with placement
# parasitics and ideal clocks; the tree step repairs again once clocks exist.
# The wire models are those of sign-off's corners (flow/corner_rc.tcl).
source flow/corner_rc.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
source flow/supplies.tcl
