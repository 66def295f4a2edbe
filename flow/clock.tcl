# clock tree plan, ahead of the tree builder
# clk enters at the west edge and clocks the 14 SRAM clock pins (two on each
# delay-line SRAM, one on each table) and the core's flops across the whole
# die; hclk enters at the north edge and clocks the bus fabric. The builder
# clusters at most 8 sinks a buffer (the kit's fanout limit) and buffers the
# trunk every 100 um (CTS_CLUSTER_SIZE, CTS_BUF_DISTANCE). This script checks
# that the plan holds before the tree is built and stops the run if not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ::clock_port_side {name} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        utl::error FLW 940 "no port $name"
    }
    set box [$term getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return south
}

foreach {clock side} {clk west hclk north} {
    set found [::clock_port_side $clock]
    if {$found ne $side} {
        utl::error FLW 941 "clock port $clock stands on the $found edge, planned $side"
    }
}

# sinks by clock net, counted through the clock gates
proc ::clock_sinks {net_name} {
    set block [ord::get_db_block]
    set flops 0
    set macros 0
    set gates 0
    set pending [list [$block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr macros
            } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
                if {[[$term getMTerm] getName] eq "CLK"} {
                    incr gates
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            } elseif {[$master isSequential]} {
                incr flops
            }
        }
    }
    return [list $flops $macros $gates]
}
lassign [::clock_sinks clk] flops macros gates
utl::info FLW 942 "clk: $flops flops, $macros SRAM clock pins, $gates clock gates"
if {$macros != 14} {
    utl::error FLW 943 "clk reaches $macros SRAM clock pins, planned 14"
}
lassign [::clock_sinks hclk] flops macros gates
utl::info FLW 944 "hclk: $flops flops, $macros SRAM clock pins, $gates clock gates"
