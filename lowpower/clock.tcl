# clock plan of release 1.2: release 1.0's checks, then the gate count
source flow/clock.tcl

lassign [::clock_sinks clk] flops macros gates
if {$gates != 53} {
    utl::error FLW 945 "clk reaches $gates clock gates, planned 53"
}
