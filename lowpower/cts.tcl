# after the tree, release 1.2: the SRAM clock schedule (lowpower/sram_clock.tcl),
# then release 1.0's steps after the tree (flow/cts.tcl)
source lowpower/sram_clock.tcl
::sram_clock::schedule
source flow/cts.tcl
