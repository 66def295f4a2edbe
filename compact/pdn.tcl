# Release 1.0's grid takes its strap pitch and offset from the SRAM column
# and its channel, and none of its figures from the outline's size.
source flow/pdn.tcl
