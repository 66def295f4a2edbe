source flow/corner_rc.tcl
estimate_parasitics -placement
set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers behind a net, the input pins that they reach and the ports
# Buffers that drive a port or must not be touched count as loads.
proc ::fanout_tree {net} {
    set buffers {}
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set output [$inst findITerm X]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
                lappend buffers $inst
                lappend pending [$output getNet]
            } else {
                lappend loads $term
            }
        }
        lappend ports {*}[$net getBTerms]
    }
    return [list $buffers $loads $ports]
}

proc ::sta_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc ::worst_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# worst path from a register at the slow corner: slack, delay through the
# buffers behind Q and data arrival at the end
# The arrivals are the worst over both corners, which are the slow corner's.
proc ::worst_load {inst buffers} {
    set cell [sta::find_instance [::sta_name $inst]]
    set end [lindex [find_timing_paths -from $cell -corner slow -path_delay max -group_path_count 1] 0]
    if {$end eq ""} {
        return {}
    }
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set endpoint [get_full_name [$end pin]]
    set pins [[$end path] pins]
    if {[get_full_name [lindex $pins 0]] eq $endpoint} {
        set pins [lreverse $pins]
    }
    set q "[::sta_name $inst]/Q"
    set names [lmap buffer $buffers { ::sta_name $buffer }]
    set start ""
    set load ""
    foreach pin $pins {
        if {$start eq ""} {
            if {[get_full_name $pin] eq $q} {
                set start $pin
            }
        } elseif {[get_full_name [sta::Pin_instance $pin]] ni $names} {
            set load $pin
            break
        }
    }
    if {$load eq ""} {
        return [list $slack 0.0 $arrival]
    }
    return [list $slack [expr {[::worst_arrival $load] - [::worst_arrival $start]}] $arrival]
}

proc ::worst_input {inst} {
    set cell [sta::find_instance [::sta_name $inst]]
    set end [lindex [find_timing_paths -to $cell -corner slow -path_delay max -group_path_count 1] 0]
    if {$end eq ""} {
        return -
    }
    return [format %.3f [sta::time_sta_ui [$end slack]]]
}

proc ::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc ::centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# k-means: a label for each point and the centroids
proc ::lloyd {points centers} {
    set labels {}
    for {set iteration 0} {$iteration < 100} {incr iteration} {
        set previous $labels
        set labels [lmap point $points {
            set distances [lmap center $centers { ::distance $point $center }]
            lsearch -real $distances [tcl::mathfunc::min {*}$distances]
        }]
        if {$labels eq $previous} {
            break
        }
        for {set index 0} {$index < [llength $centers]} {incr index} {
            set members [lmap member [lsearch -all -exact $labels $index] { lindex $points $member }]
            if {[llength $members]} {
                lset centers $index [::centroid $members]
            }
        }
    }
    return [list $labels $centers]
}

# load shares: seeded by bands of equal count along the wider spread, and a
# share under the minimum size given up to its neighbours
proc ::clusters {points count min_size} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $high ? 0 : 1}] $points]
    set centers {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * [llength $sorted] / $count}]
        set last [expr {($band + 1) * [llength $sorted] / $count - 1}]
        lappend centers [::centroid [lrange $sorted $first $last]]
    }
    while {1} {
        lassign [::lloyd $points $centers] labels centers
        set sizes {}
        for {set index 0} {$index < [llength $centers]} {incr index} {
            lappend sizes [llength [lsearch -all -exact $labels $index]]
        }
        set smallest [tcl::mathfunc::min {*}$sizes]
        if {$smallest >= $min_size || [llength $centers] == 1} {
            break
        }
        set index [lsearch -exact $sizes $smallest]
        set centers [lreplace $centers $index $index]
    }
    set radius 0.0
    foreach point $points label $labels {
        set radius [expr {max($radius, [::distance $point [lindex $centers $label]])}]
    }
    return [list $labels $centers $radius]
}

# net at the root of a buffer tree
proc ::root_net {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# scan flops whose SCD a net reaches through buffers
proc ::scan_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# flops of each chain from scan_in[i] to scan_out[i]
proc ::scan_chains {block} {
    set chains {}
    for {set index 0} {[set port [$block findBTerm scan_in\[$index\]]] ne "NULL"} {incr index} {
        set chain {}
        set net [$port getNet]
        while {1} {
            set next [::scan_successors $net]
            if {[llength $next] > 1} {
                utl::error FLW 981 "scan chain $index reaches [llength $next] scan inputs after [llength $chain] flops"
            }
            if {![llength $next]} {
                break
            }
            lappend chain [lindex $next 0]
            if {[llength $chain] > 100000} {
                utl::error FLW 982 "scan chain $index does not end"
            }
            set net [[[lindex $next 0] findITerm Q] getNet]
        }
        set out [$block findBTerm scan_out\[$index\]]
        if {![llength $chain] || $out eq "NULL"
            || [::root_net [$out getNet]] ne [::root_net [[[lindex $chain end] findITerm Q] getNet]]} {
            utl::error FLW 983 "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
        }
        lappend chains $chain
    }
    if {![llength $chains]} {
        utl::error FLW 984 "no scan chain starts at scan_in\[0\]"
    }
    return $chains
}

# candidates
# Registers whose Q reaches four times the kit's fanout limit of 8 or more
# through buffers. One is cloned when its worst load slack is under the limit
# below and the buffers take a fifth of that path's delay or more.
set min_fanout 32
set slack_limit 0.1
set min_tree_share 0.2
set flop_clocks {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock [get_name $clock] -cells] {
        dict set flop_clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}
set candidates {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    lassign [::fanout_tree $net] buffers loads ports
    set fanout [expr {[llength $loads] + [llength $ports]}]
    if {$fanout < $min_fanout || ![llength $buffers]} {
        continue
    }
    set figures [::worst_load $inst $buffers]
    if {![llength $figures]} {
        continue
    }
    lassign $figures slack tree arrival
    if {$slack >= $slack_limit} {
        set verdict slack
    } elseif {$tree < $min_tree_share * $arrival} {
        set verdict share
    } else {
        set verdict cloned
    }
    lappend candidates [list $inst $fanout [llength $buffers] $slack $tree $arrival $verdict]
}
set candidates [lsort -real -index 3 $candidates]
set chosen [lsearch -all -inline -index 6 $candidates cloned]
utl::info FLW 985 "[llength $candidates] registers drive $min_fanout loads or more through buffers, [llength $chosen] to clone"

# reset and scan enable leaves
# A copy takes these from the nearest flop on the same buffer tree as its
# register. The register's own leaf can lie a millimetre away, and a copy on
# it missed recovery by 2 ns.
set leaves {}
set roots {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    foreach pin {RESET_B SCE} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        if {![dict exists $roots [$net getName]]} {
            dict set roots [$net getName] [[::root_net $net] getName]
        }
        dict lappend leaves $pin [list [::center $inst] $net [dict get $roots [$net getName]]]
    }
}

# copies by load position
# Each register gets the fewest copies, up to eight, that bring every load
# within 250 um of its copy, and each copy keeps 16 loads or more. Scan
# inputs and ports stay on the original. Every copy, the original among
# them, goes to the centroid of its loads.
set max_copies 8
set min_copy_loads 16
set radius_limit [expr {250 * $dbu}]
set core [$block getCoreArea]
set copies {}
set created 0
set removed 0
set verdicts {}
foreach entry $chosen {
    set inst [lindex $entry 0]
    set q [$inst findITerm Q]
    lassign [::fanout_tree [$q getNet]] buffers loads
    set shared [lmap term $loads {
        if {[[$term getMTerm] getName] eq "SCD"} {
            continue
        }
        set term
    }]
    set count [expr {min($max_copies, [llength $shared] / $min_copy_loads)}]
    set centers {}
    if {$count >= 2} {
        set points [lmap term $shared { ::center [$term getInst] }]
        for {set wanted 2} {$wanted <= $count} {incr wanted} {
            lassign [::clusters $points $wanted $min_copy_loads] labels centers radius
            if {$radius <= $radius_limit} {
                break
            }
        }
    }
    if {[llength $centers] < 2} {
        utl::warn FLW 987 "[$inst getName] keeps its [llength $shared] loads, too few or too close to share"
        dict set verdicts $inst "loads together"
        continue
    }

    # The resizer removes every buffer, the clock tree's too, when given no
    # name or none that matches, so each buffer is looked up first. get_cells
    # finds nothing at all in a list of names once one holds escaped brackets
    # (averager/slice\[3\]...), hence find_instance.
    set names [lmap buffer $buffers { $buffer getName }]
    set cells [lmap buffer $buffers { sta::find_instance [::sta_name $buffer] }]
    if {![llength $cells] || "" in $cells || "NULL" in $cells} {
        utl::error FLW 986 "buffers behind [$inst getName] are not all found"
    }
    remove_buffers {*}$cells
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 993 "buffer $name behind [$inst getName] was not removed"
        }
    }
    incr removed [llength $names]

    set net [$q getNet]
    set control_roots {}
    foreach pin {RESET_B SCE} {
        dict set control_roots $pin [dict get $roots [[[$inst findITerm $pin] getNet] getName]]
    }
    set distances [lmap center $centers { ::distance [::center $inst] $center }]
    set own [lsearch -real $distances [tcl::mathfunc::min {*}$distances]]
    set master [$inst getMaster]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set number 0
    for {set index 0} {$index < [llength $centers]} {incr index} {
        set center [lindex $centers $index]
        set x [expr {max([$core xMin], min([$core xMax] - 2 * $half_width, round([lindex $center 0]) - $half_width))}]
        set y [expr {max([$core yMin], min([$core yMax] - 2 * $half_height, round([lindex $center 1]) - $half_height))}]
        if {$index == $own} {
            $inst setLocation $x $y
            set copy $inst
            set copy_net $net
        } else {
            incr number
            incr created
            set name "[$inst getName]_clone$number"
            if {[$block findInst $name] ne "NULL"} {
                utl::error FLW 988 "instance $name exists already"
            }
            set copy [odb::dbInst_create $block $master $name]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block "${name}_q"]
            [$copy findITerm Q] connect $copy_net
            foreach pin {D CLK} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
        }

        foreach pin {RESET_B SCE} {
            set best ""
            set best_distance Inf
            foreach leaf [dict get $leaves $pin] {
                lassign $leaf point leaf_net leaf_root
                set distance [::distance [::center $copy] $point]
                if {$leaf_root eq [dict get $control_roots $pin] && $distance < $best_distance} {
                    set best $leaf_net
                    set best_distance $distance
                }
            }
            # The original leaves its own leaf only where other flops stay on it.
            set term [$copy findITerm $pin]
            set old [$term getNet]
            if {$old eq "NULL"} {
                $term connect $best
            } elseif {$best ne $old && [llength [$old getITerms]] > 2} {
                $term disconnect
                $term connect $best
            }
        }

        foreach term $shared label $labels {
            if {$label == $index && $copy ne $inst} {
                $term disconnect
                $term connect $copy_net
            }
        }
        lappend copies [list $inst $copy]
    }
}

# scan chains
# A copy joins the chain of its register's clock that has room and holds the
# nearest flop, right ahead of that flop, so that the lengths per clock end
# within one flop of each other. A flop whose D comes straight from the flop
# ahead of it in the chain (a synchronizer's second stage) keeps that one.
set chains [::scan_chains $block]
set chain_clocks [lmap chain $chains { dict get $flop_clocks [[lindex $chain 0] getName] }]
foreach clock [lsort -unique $chain_clocks] {
    set members [lsearch -all -exact $chain_clocks $clock]
    set added [lmap pair $copies {
        lassign $pair inst copy
        if {$copy eq $inst || [dict get $flop_clocks [$inst getName]] ne $clock} {
            continue
        }
        set copy
    }]
    set total [llength $added]
    foreach member $members {
        incr total [llength [lindex $chains $member]]
    }
    set floor [expr {$total / [llength $members]}]
    set ceiling [expr {($total + [llength $members] - 1) / [llength $members]}]
    set left [llength $added]
    foreach copy $added {
        incr left -1
        set deficit 0
        foreach member $members {
            incr deficit [expr {max(0, $floor - [llength [lindex $chains $member]])}]
        }
        set best ""
        set best_distance Inf
        foreach member $members {
            set chain [lindex $chains $member]
            set length [llength $chain]
            if {$length + 1 > $ceiling || $deficit - ($length < $floor) > $left} {
                continue
            }
            for {set position 0} {$position < $length} {incr position} {
                set flop [lindex $chain $position]
                if {$position > 0 && [[$flop findITerm D] getNet] eq [[[lindex $chain $position-1] findITerm Q] getNet]} {
                    continue
                }
                set distance [::distance [::center $copy] [::center $flop]]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $member $position $flop]
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 989 "no scan chain on $clock can take [$copy getName]"
        }
        lassign $best member position flop
        set scan_in [$flop findITerm SCD]
        set scan_net [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect [[$copy findITerm Q] getNet]
        [$copy findITerm SCD] connect $scan_net
        lset chains $member [linsert [lindex $chains $member] $position $copy]
    }
}

set chains [::scan_chains $block]
foreach clock [lsort -unique $chain_clocks] {
    set lengths [lmap chain $chains chain_clock $chain_clocks {
        if {$chain_clock ne $clock} {
            continue
        }
        llength $chain
    }]
    utl::info FLW 990 "scan chains on $clock: [join $lengths { }] flops"
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        utl::error FLW 991 "scan chains on $clock differ by more than one flop"
    }
}

# buffer trees per copy
# Design repair runs here at the platform's wire models, as the resizer step
# does next, so that the copies are timed with their own trees. The figures
# are taken at the sign-off corner models, which are undone at the end.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design_helper
::corner_rc
estimate_parasitics -placement

# clone list
set file [open $::env(REPORTS_DIR)/3_4_clones.tsv w]
puts $file "# slow corner, placement parasitics at the sign-off corner wire models"
puts $file "# fanout $min_fanout or more through buffers; cloned under $slack_limit ns slack with $min_tree_share of the path or more in the buffers"
puts $file [join {kind register copy fanout buffers tree_ns path_ns slack_ns input_slack_ns x_um y_um note} \t]
foreach entry $candidates {
    lassign $entry inst fanout buffers slack tree arrival verdict
    if {[dict exists $verdicts $inst]} {
        set verdict [dict get $verdicts $inst]
    }
    puts $file [join [list register [::sta_name $inst] - $fanout $buffers [format %.3f $tree] \
        [format %.3f $arrival] [format %.3f $slack] - - - $verdict] \t]
}
foreach pair $copies {
    lassign $pair inst copy
    lassign [::fanout_tree [[$copy findITerm Q] getNet]] buffers loads ports
    lassign [::worst_load $copy $buffers] slack tree arrival
    lassign [::center $copy] x y
    puts $file [join [list copy [::sta_name $inst] [::sta_name $copy] [expr {[llength $loads] + [llength $ports]}] \
        [llength $buffers] [format %.3f $tree] [format %.3f $arrival] [format %.3f $slack] [::worst_input $copy] \
        [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] -] \t]
}
set seconds [expr {[clock seconds] - $started}]
set cloned [expr {[llength $chosen] - [dict size $verdicts]}]
puts $file [join [list summary [llength $candidates] $cloned $created $removed $seconds] \t]
close $file
utl::info FLW 992 "$cloned registers cloned, $created copies added, $removed buffers removed, $seconds s"

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/supplies.tcl
