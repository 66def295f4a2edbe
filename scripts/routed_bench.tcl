foreach liberty $::env(ROUTED_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(ROUTED_NETLIST)
link_design $::env(ROUTED_TOP)

# constraints as the flow reads them after the clock tree
set ::clock_tree_built 1
set ::env(SCAN_FREE) 1
read_sdc $::env(ROUTED_SDC)

read_spef $::env(ROUTED_SPEF)
report_parasitic_annotation
write_sdf -divider . -digits 4 $::env(ROUTED_SDF)
