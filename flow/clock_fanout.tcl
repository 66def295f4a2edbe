# clock nets within the kit's fanout limit of 8
# The tree builder clusters leaves at 8 sinks, but its upper levels can fan
# out wider: the hclk root buffer drove 16 buffers in run full1. Such a net's
# sinks are split by position among new buffers of the driver's kind, eight
# at most each, which the driver then feeds. Returns the buffers added.
proc ::split_clock_fanout {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend sinks [list [lindex [[$term getInst] getLocation] 0] $term]
            }
        }
        if {$driver eq "" || [llength $sinks] <= 8} {
            continue
        }
        set master [[$driver getInst] getMaster]
        set sinks [lsort -integer -index 0 $sinks]
        set groups [expr {([llength $sinks] + 7) / 8}]
        set size [expr {([llength $sinks] + $groups - 1) / $groups}]
        if {$groups > 8} {
            utl::error FLW 957 "clock net [$net getName] has [llength $sinks] sinks"
        }
        for {set first 0} {$first < [llength $sinks]} {incr first $size} {
            set name [[$driver getInst] getName]_split[incr count]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            set x 0
            set y 0
            set group [lrange $sinks $first [expr {$first + $size - 1}]]
            foreach sink $group {
                set term [lindex $sink 1]
                lassign [[$term getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                $term disconnect
                $term connect $output
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach term [$buffer getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $output
                } elseif {[$term isInputSignal]} {
                    $term connect $net
                }
            }
        }
        utl::info FLW 958 "clock net [$net getName]: [llength $sinks] sinks split among $groups buffers"
    }
    return $count
}
