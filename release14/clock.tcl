# clock plan of release 1.4: release 1.0's checks, then the gate count,
# release 1.2's 53 with 16 more for the second bank of captured vectors
source flow/clock.tcl

lassign [::clock_sinks clk] flops macros gates
if {$gates != 69} {
    utl::error FLW 945 "clk reaches $gates clock gates, planned 69"
}
