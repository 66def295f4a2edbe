# functional ECO on release 1.0's routed database
# The change list of eco/netlist_change.py is applied to a copy of the
# routed database, placed among the locked cells of release 1.0, clocked
# from the existing tree, stitched into the scan chains, repaired and
# routed incrementally. Release 1.0's ECO rounds (flow/eco.tcl) then run on
# the result with the routed check of eco/check.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# procedures of release 1.0's ECO and cloning stages
# Only their proc commands are evaluated, so that their steps do not run.
proc source_procs {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}
source_procs flow/eco.tcl
source_procs flow/clone_registers.tcl
source flow/clock_fanout.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc db_name {name} {
    return [regsub -all {[][]} $name {\\&}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 2001 "no instance $name in the routed database"
    }
    return $inst
}

proc find_net {name} {
    foreach candidate [list [db_name $name] $name] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 2002 "no net $name in the routed database"
}

proc find_port {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set port [$block findBTerm $candidate]
        if {$port ne "NULL"} {
            return $port
        }
    }
    utl::error FLW 2013 "no port $name"
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
    set driver [::eco_driver $net]
    if {$driver ne ""} {
        return [::center [$driver getInst]]
    }
    foreach port [$net getBTerms] {
        return [box_center [$port getBBox]]
    }
    return {}
}

# nets whose wires go when the change is routed
set ::touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}

# legalization with every cell of the snapshot that keeps its master
# locked, so that only new, resized and repair cells move
proc legalize {before} {
    set statuses [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] ne "LOCKED"} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

proc refill {} {
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}

# An ECO route can stop on a pin without an access point on a net that was
# not touched (DRT-1231). The nets of every cell near the changed ones then
# lose their wires and the route runs again.
proc route {report changed} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
        return
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    utl::warn FLW 2029 "detailed route stopped ($message), nets near the change are routed again"
    set reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set boxes [lmap inst $changed {$inst getBBox}]
    set nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        foreach near $boxes {
            if {[$box xMax] + $reach < [$near xMin] || [$box xMin] - $reach > [$near xMax]
                || [$box yMax] + $reach < [$near yMin] || [$box yMin] - $reach > [$near yMax]} {
                continue
            }
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr nets
                }
            }
            break
        }
    }
    utl::info FLW 2030 "$nets more nets routed again"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}

# cells that are new or changed since a snapshot
proc changed_insts {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [::eco_signature $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# routing state for the incremental router
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
set before [::eco_snapshot]
set start_snapshot $before
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# change list
set file [open $::env(ECO_CHANGE)]
set lines [split [read $file] "\n"]
close $file
set refs [dict create]
set cells {}
set flops {}
set connects {}
set removals {}
set synchronizers {}
foreach line $lines {
    if {[string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        net {
            lassign $line - ref kind value
            dict set refs $ref [dict create kind $kind value $value net "" candidates {}]
        }
        cell { lappend cells [lrange $line 1 end] }
        flop { lappend flops [lrange $line 1 end] }
        connect { lappend connects [lrange $line 1 end] }
        remove { lappend removals [lrange $line 1 end] }
        synchronizer { lappend synchronizers [find_inst [lindex $line 1]] }
        default { utl::error FLW 2003 "unreadable change line: $line" }
    }
}
utl::info FLW 2004 "change list: [dict size $refs] nets, [llength $cells] gates, [llength $flops] registers,\
    [llength $connects] endpoints, [llength $removals] removals"

# routed nets to reuse: each must still be driven as the netlist showed
dict for {ref entry} $refs {
    if {[dict get $entry kind] ne "reuse"} {
        continue
    }
    set candidates {}
    foreach candidate [dict get $entry value] {
        lassign $candidate name source pin
        set net [find_net $name]
        if {$source eq "port"} {
            if {[[find_port $pin] getNet] ne $net} {
                utl::error FLW 2005 "net $name is not driven by port $pin"
            }
        } else {
            set term [[find_inst $source] findITerm $pin]
            if {$term eq "NULL" || [$term getNet] ne $net || ![$term isOutputSignal]} {
                utl::error FLW 2006 "net $name is not driven by $source/$pin"
            }
        }
        lappend candidates $net
    }
    dict set refs $ref candidates $candidates
    dict set refs $ref net [lindex $candidates 0]
}

# new nets, gates, ties and registers
set new_insts [dict create]
dict for {ref entry} $refs {
    switch -- [dict get $entry kind] {
        new {
            set name [dict get $entry value]
            set net [odb::dbNet_create $block [db_name $name]]
            if {$net eq "NULL"} {
                utl::error FLW 2007 "net $name exists already"
            }
            dict set refs $ref net $net
        }
        const {
            set high [dict get $entry value]
            set name eco_tie_$ref
            set tie [odb::dbInst_create $block [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
            dict set refs $ref net $net
            dict set new_insts $name [list $tie [list [expr {$high ? "L_HI" : "L_LO"}] $ref]]
        }
    }
}
foreach cell $cells {
    lassign $cell name master pins
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 2008 "no cell $master for $name"
    }
    dict set new_insts $name [list [odb::dbInst_create $block $lib_master [db_name $name]] $pins]
}
# Registers become the scan flop of the flow's scan stage.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set flop_clocks [dict create]
foreach flop $flops {
    lassign $flop name master clock pins
    if {![string match sg13g2_dfrbpq_* $master]} {
        utl::error FLW 2009 "register $name is a $master, which has no scan twin here"
    }
    dict set new_insts $name [list [odb::dbInst_create $block $scan_master [db_name $name]] $pins]
    dict set flop_clocks $name $clock
}

# loads and members of each net reference
set clock_refs [dict create]
foreach flop $flops {
    dict set clock_refs [dict get [lindex $flop 3] CLK] 1
}
set loads [dict create]
set members [dict create]
dict for {name cell} $new_insts {
    lassign $cell inst pins
    foreach {pin ref} $pins {
        if {![dict exists $refs $ref]} {
            utl::error FLW 2011 "$name/$pin: unknown net $ref"
        }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            utl::error FLW 2012 "$name has no pin $pin"
        }
        dict lappend members $ref $name
        if {[$term isInputSignal]} {
            dict lappend loads $ref $term
        }
    }
}
set endpoint_terms {}
set endpoint_points [dict create]
foreach connect $connects {
    lassign $connect name pin ref
    if {$name eq "port"} {
        set term [find_port $pin]
    } else {
        set term [[find_inst $name] findITerm $pin]
        if {$term eq "NULL"} {
            utl::error FLW 2014 "$name has no pin $pin"
        }
        dict lappend endpoint_points $ref [::center [$term getInst]]
    }
    lappend endpoint_terms [list $term $ref]
}

# first places
# New cells go to the mean of what they connect to: endpoints, the drivers
# of reused nets and the other new cells, over a few rounds. A reused net
# is the copy nearest its new loads that has room under the fanout limit
# of 8, at first the one nearest the endpoints.
set places [dict create]
set anchors [concat {*}[dict values $endpoint_points]]
if {![llength $anchors]} {
    dict for {ref entry} $refs {
        if {[dict get $entry kind] eq "reuse"} {
            lappend anchors [driver_point [dict get $entry net]]
        }
    }
}
set start_point [::centroid $anchors]
dict for {name cell} $new_insts {
    dict set places $name $start_point
}

proc choose {ref target extra} {
    upvar refs refs
    set best ""
    set best_distance Inf
    set nearest ""
    set nearest_distance Inf
    foreach net [dict get $refs $ref candidates] {
        set gap [::distance [driver_point $net] $target]
        if {$gap < $nearest_distance} {
            set nearest $net
            set nearest_distance $gap
        }
        if {[::eco_load_count $net] + $extra <= 8 && $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    dict set refs $ref net [expr {$best ne "" ? $best : $nearest}]
}

proc ref_points {ref} {
    upvar refs refs places places members members endpoint_points endpoint_points
    if {[dict get $refs $ref kind] eq "reuse"} {
        return [list [driver_point [dict get $refs $ref net]]]
    }
    set points {}
    if {[dict exists $members $ref]} {
        foreach name [dict get $members $ref] {
            lappend points [dict get $places $name]
        }
    }
    if {[dict exists $endpoint_points $ref]} {
        lappend points {*}[dict get $endpoint_points $ref]
    }
    return $points
}

proc spread {rounds} {
    upvar refs refs places places members members endpoint_points endpoint_points \
        new_insts new_insts clock_refs clock_refs
    for {set round 0} {$round < $rounds} {incr round} {
        set points [dict create]
        dict for {ref entry} $refs {
            if {![dict exists $clock_refs $ref]} {
                set ref_places [ref_points $ref]
                if {[llength $ref_places]} {
                    dict set points $ref [::centroid $ref_places]
                }
            }
        }
        dict for {name cell} $new_insts {
            set near {}
            foreach {pin ref} [lindex $cell 1] {
                if {[dict exists $points $ref]} {
                    lappend near [dict get $points $ref]
                }
            }
            if {[llength $near]} {
                dict set places $name [::centroid $near]
            }
        }
    }
}

proc choose_all {} {
    upvar refs refs places places members members endpoint_points endpoint_points \
        clock_refs clock_refs loads loads
    dict for {ref entry} $refs {
        if {[dict get $entry kind] ne "reuse" || [dict exists $clock_refs $ref]} {
            continue
        }
        set points {}
        if {[dict exists $loads $ref]} {
            foreach term [dict get $loads $ref] {
                lappend points [dict get $places [plain_name [$term getInst]]]
            }
        }
        if {[dict exists $endpoint_points $ref]} {
            lappend points {*}[dict get $endpoint_points $ref]
        }
        if {[llength $points]} {
            choose $ref [::centroid $points] [llength $points]
        }
    }
}

dict for {ref entry} $refs {
    if {[dict get $entry kind] eq "reuse" && ![dict exists $clock_refs $ref]} {
        choose $ref $start_point 1
    }
}
spread 20
choose_all
spread 10
choose_all
spread 10

# clocks of the new registers
# Each register takes the nearest leaf net of its clock (a net that a tree
# buffer drives to register clock pins) that has room under the fanout
# limit of 8. Where none lies within the tree's cluster diameter, a new
# leaf buffer of the nearest leaf's kind goes beside the register, on that
# leaf's branch, if the branch has room.
proc sink_count {net} {
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}
proc is_leaf {net} {
    set driver [::eco_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
            && [[[$term getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}
set leaf_reach [expr {60.0 * $dbu}]
set clock_buffers 0
set leaves [dict create]
foreach ref [dict keys $clock_refs] {
    dict set leaves $ref [lmap net [dict get $refs $ref candidates] {
        expr {[is_leaf $net] ? $net : [continue]}
    }]
}
foreach flop $flops {
    lassign $flop name master clock pins
    set inst [lindex [dict get $new_insts $name] 0]
    set ref [dict get $pins CLK]
    set point [dict get $places $name]
    set ranked [lsort -real -index 0 [lmap net [dict get $leaves $ref] {
        list [::distance [driver_point $net] $point] $net
    }]]
    if {![llength $ranked]} {
        utl::error FLW 2015 "no clock leaf for $name"
    }
    set chosen ""
    foreach leaf $ranked {
        lassign $leaf gap net
        if {$gap > $leaf_reach} {
            break
        }
        if {[sink_count $net] < 8} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        foreach leaf $ranked {
            lassign $leaf gap net
            set leaf_buffer [[::eco_driver $net] getInst]
            set branch [[$leaf_buffer findITerm A] getNet]
            if {[sink_count $branch] >= 8} {
                continue
            }
            set buffer_name eco_clkbuf_[incr clock_buffers]
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
            set chosen [odb::dbNet_create $block eco_clknet_$clock_buffers]
            $chosen setSigType CLOCK
            [$buffer findITerm A] connect $branch
            [$buffer findITerm X] connect $chosen
            $buffer setLocation {*}[lmap value $point {expr {round($value)}}]
            touch $branch
            dict set new_insts $buffer_name [list $buffer {}]
            dict set places $buffer_name $point
            dict lappend leaves $ref $chosen
            utl::info FLW 2016 "new leaf buffer $buffer_name on [$branch getName] for $name"
            break
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 2017 "no clock branch with room for $name"
    }
    [$inst findITerm CLK] connect $chosen
    touch $chosen
}

# connections
# Each load of a reused net takes the nearest copy of that net that has
# room under the fanout limit of 8. Loads that find none share new buffers
# on the nearest copy, eight at most each.
proc load_point {term} {
    upvar places places
    if {[string match *dbBTerm* $term]} {
        return [box_center [$term getBBox]]
    }
    set name [plain_name [$term getInst]]
    if {[dict exists $places $name]} {
        return [dict get $places $name]
    }
    return [::center [$term getInst]]
}
proc attach {term net} {
    if {[$term getNet] ne "NULL"} {
        touch [$term getNet]
        $term disconnect
    }
    $term connect $net
    touch $net
}
set ref_terms $loads
foreach item $endpoint_terms {
    lassign $item term ref
    dict lappend ref_terms $ref $term
}
set fanout_buffers 0
dict for {ref terms} $ref_terms {
    if {[dict exists $clock_refs $ref]} {
        continue
    }
    if {[dict get $refs $ref kind] ne "reuse"} {
        foreach term $terms {
            attach $term [dict get $refs $ref net]
        }
        continue
    }
    # A port's own net takes new loads only through a buffer.
    set room [dict create]
    foreach net [dict get $refs $ref candidates] {
        dict set room $net [expr {[llength [$net getBTerms]] ? 0 : 8 - [::eco_load_count $net]}]
    }
    set left {}
    foreach term $terms {
        set point [load_point $term]
        set best ""
        set best_distance Inf
        dict for {net free} $room {
            set gap [::distance [driver_point $net] $point]
            if {$free > 0 && $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            lappend left [list [lindex $point 0] $term $point]
            continue
        }
        attach $term $best
        dict incr room $best -1
    }
    set left [lsort -real -index 0 $left]
    for {set first 0} {$first < [llength $left]} {incr first 8} {
        set group [lrange $left $first [expr {$first + 7}]]
        set center [::centroid [lmap item $group {lindex $item 2}]]
        set source ""
        set source_distance Inf
        set nearest ""
        set nearest_distance Inf
        dict for {net free} $room {
            set gap [::distance [driver_point $net] $center]
            if {$gap < $nearest_distance} {
                set nearest $net
                set nearest_distance $gap
            }
            if {$free > 0 && $gap < $source_distance} {
                set source $net
                set source_distance $gap
            }
        }
        if {$source eq ""} {
            set source $nearest
        }
        set name eco_fanout_buf_[incr fanout_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        set output [odb::dbNet_create $block ${name}_net]
        attach [$buffer findITerm A] $source
        [$buffer findITerm X] connect $output
        dict incr room $source -1
        dict set new_insts $name [list $buffer {}]
        dict set places $name $center
        foreach item $group {
            attach [lindex $item 1] $output
        }
    }
}
utl::info FLW 2042 "$fanout_buffers buffers added for new loads of reused nets"
dict for {name cell} $new_insts {
    lassign $cell inst pins
    foreach {pin ref} $pins {
        set term [$inst findITerm $pin]
        if {[$term isOutputSignal]} {
            $term connect [dict get $refs $ref net]
        }
    }
}

# removals: cells left without loads
# A removed cell's nets lose their wires, and a net left with no driver
# loses its antenna diodes and goes too.
set doomed [dict create]
foreach removal $removals {
    lassign $removal name master
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 2018 "$name is a [[$inst getMaster] getName], the netlist showed $master"
    }
    dict set doomed $inst 1
}
foreach inst [dict keys $doomed] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$term isOutputSignal]} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            utl::error FLW 2019 "[plain_name $inst] still drives port [$net getName]"
        }
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && ![dict exists $doomed $load_inst]
                && [[$load_inst getMaster] getName] ne "sg13g2_antennanp"} {
                utl::error FLW 2019 "[plain_name $inst] still drives [plain_name $load_inst]"
            }
        }
    }
}
set removed 0
foreach inst [dict keys $doomed] {
    foreach term [$inst getITerms] {
        if {![[$term getNet] isSpecial]} {
            touch [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
# The global router keeps destroyed nets among its dirty ones (a crash in
# updateDirtyRoutes), so nets left empty go only after the last route.
set dead_nets {}
set dropped_nets 0
set dropped_diodes 0
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [::eco_driver $net] ne "" || [llength [$net getBTerms]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            odb::dbInst_destroy [$term getInst]
            incr dropped_diodes
        }
    }
    if {[llength [$net getITerms]]} {
        utl::error FLW 2020 "net $name has loads and no driver after the change"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend dead_nets $name
    incr dropped_nets
}
utl::info FLW 2021 "$removed cells removed, $dropped_nets nets left empty and $dropped_diodes antenna diodes removed"

# scan
# Each new register goes into a chain of its own clock, right ahead of the
# chained flop nearest to it. It never starts or ends a chain and never
# stands beside a synchronizer's stage.
set register_clocks [dict create]
foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clocks [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# scan flops whose SCD a net reaches through buffers and delay cells
proc scan_next {net} {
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
            } elseif {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc scan_source {net} {
    while {1} {
        set driver [::eco_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# flops of each chain from scan_in[i] to scan_out[i]
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[set port [$block findBTerm scan_in\[$index\]]] ne "NULL"} {incr index} {
        set chain {}
        set net [$port getNet]
        while {1} {
            set next [scan_next $net]
            if {[llength $next] > 1} {
                utl::error FLW 2034 "scan chain $index reaches [llength $next] scan inputs after [llength $chain] flops"
            }
            if {![llength $next] || [llength $chain] > 100000} {
                break
            }
            lappend chain [lindex $next 0]
            set net [[[lindex $next 0] findITerm Q] getNet]
        }
        set out [$block findBTerm scan_out\[$index\]]
        if {![llength $chain] || $out eq "NULL"
            || [scan_source [$out getNet]] ne [scan_source [[[lindex $chain end] findITerm Q] getNet]]} {
            utl::error FLW 2035 "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
        }
        lappend chains $chain
    }
    if {![llength $chains]} {
        utl::error FLW 2036 "no scan chain starts at scan_in\[0\]"
    }
    return $chains
}

set chains [trace_chains]
set chain_clocks [lmap chain $chains { dict get $register_clocks [[lindex $chain 0] getName] }]
foreach flop $flops {
    lassign $flop name master clock pins
    set inst [lindex [dict get $new_insts $name] 0]
    set point [dict get $places $name]
    set best ""
    set best_distance Inf
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[lindex $chain_clocks $index] ne $clock} {
            continue
        }
        set chain [lindex $chains $index]
        for {set position 1} {$position < [llength $chain]} {incr position} {
            set flop_after [lindex $chain $position]
            set flop_before [lindex $chain [expr {$position - 1}]]
            if {$flop_after in $synchronizers || $flop_before in $synchronizers} {
                continue
            }
            set gap [::distance $point [::center $flop_after]]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best [list $index $position $flop_after]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 2022 "no scan chain on $clock takes $name"
    }
    lassign $best index position flop_after
    set scan_in [$flop_after findITerm SCD]
    set scan_net [$scan_in getNet]
    touch $scan_net
    $scan_in disconnect
    $scan_in connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_net
    set enable [[$flop_after findITerm SCE] getNet]
    if {[::eco_load_count $enable] >= 8} {
        set enable_distance Inf
        foreach other [lindex $chains $index] {
            set other_net [[$other findITerm SCE] getNet]
            set gap [::distance $point [::center $other]]
            if {[::eco_load_count $other_net] < 8 && $gap < $enable_distance} {
                set enable $other_net
                set enable_distance $gap
            }
        }
    }
    [$inst findITerm SCE] connect $enable
    touch $enable
    lset chains $index [linsert [lindex $chains $index] $position $inst]
    utl::info FLW 2023 "$name joins scan chain $index ahead of [plain_name $flop_after]"
}
set chains [trace_chains]
utl::info FLW 2024 "scan chains: [join [lmap chain $chains {llength $chain}] { }] flops"

# placement among the locked cells of release 1.0
dict for {name cell} $new_insts {
    set inst [lindex $cell 0]
    $inst setLocation {*}[lmap value [dict get $places $name] {expr {round($value)}}]
    $inst setPlacementStatus PLACED
}

# nets that the change took above the fanout limit of 8, split by position
set split 0
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [::eco_driver $net] eq ""
        || [::eco_load_count $net] <= 8} {
        continue
    }
    foreach term [$net getITerms] {
        touch [$term getNet]
        if {[$term isInputSignal]} {
            foreach other [[$term getInst] getITerms] {
                touch [$other getNet]
            }
        }
    }
    incr split [::eco_split_loads $net eco_fanout_[$net getId]]
}
foreach inst [changed_insts $start_snapshot] {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            touch [$term getNet]
        }
    }
}
utl::info FLW 2041 "$split buffers added where the change took a net above the fanout limit"
global_connect
legalize $start_snapshot
set moved {}
dict for {name cell} $new_insts {
    lappend moved [expr {[::distance [::center [lindex $cell 0]] [dict get $places $name]] / $dbu}]
}
utl::info FLW 2025 [format "%d new cells placed, %.1f um from their first places on average, %.1f um at most" \
    [llength $moved] [expr {[::tcl::mathop::+ 0 {*}$moved] / max(1, [llength $moved])}] \
    [tcl::mathfunc::max 0 {*}$moved]]

# timing repair of the new logic
# Release 1.0's nets are set dont_touch, so that repair buffers only the
# new nets, and for setup and hold its cells too, so that only new cells are
# sized. Both are timed at sign-off's corner wire models.
source flow/corner_rc.tcl
set fixed_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend fixed_nets $net
    }
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set count_before [llength [$block getInsts]]
repair_design
set fixed_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_snapshot [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend fixed_insts $inst
    }
}
if {[catch {repair_timing -setup -setup_margin 0.05 -max_passes 20 -skip_pin_swap -verbose} message]} {
    utl::warn FLW 2037 "setup repair of the change stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 0.05 -skip_pin_swap -verbose} message]} {
    utl::warn FLW 2038 "hold repair of the change stopped: $message"
}
set fixed [concat $fixed_nets $fixed_insts]
foreach object $fixed {
    $object setDoNotTouch 0
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::info FLW 2026 "repair of the change added [expr {[llength [$block getInsts]] - $count_before}] cells"
foreach inst [changed_insts $start_snapshot] {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            touch [$term getNet]
        }
    }
}
legalize $start_snapshot
set added [llength [changed_insts $start_snapshot]]
utl::info FLW 2027 "change placed: $added cells added or changed, $removed removed"
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    orfs_write_db $::env(RESULTS_DIR)/5_0_eco_placed.odb
    exit
}

# routing of the change
# Fillers go back before the router runs. Every net whose pins changed
# loses its wires, as does every net of a cell that is new or moved.
refill
set rerouted [::eco_unroute_changed $before]
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 2028 "change: $rerouted nets routed again"
global_route -end_incremental
route $::env(REPORTS_DIR)/5_eco_change_drc.rpt [changed_insts $start_snapshot]
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_change.odb
utl::info FLW 2031 "change routed in [expr {[clock seconds] - $started}] s"

# release 1.0's ECO rounds, with the routed check of eco/check.tcl
proc ::eco_routed_check {odb} {
    set ::env(ECO_ODB) $odb
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) eco/check.tcl >@ stdout 2>@ stderr
    set summary [open $::env(RESULTS_DIR)/[file rootname $odb].timing]
    set figures [read $summary]
    close $summary
    if {[llength $figures] != 6} {
        utl::error FLW 2032 "unreadable check summary of $odb: $figures"
    }
    return $figures
}
set stage 5_1_eco_change
lassign [::eco_routed_check $stage.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins
if {$setup_slack < 0 || $hold_slack < 0 || $antenna_nets > 0
    || $slew_pins > 0 || $cap_pins > 0 || $fanout_pins > 0} {
    # timing round
    # The constraints stay as read at the start: OpenSTA cannot replace an
    # input delay that has a reference pin.
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set before [::eco_snapshot]
    remove_fillers
    if {$antenna_nets > 0} {
        repair_antennas -ratio_margin 30
    }
    global_route -start_incremental
    utl::info FLW 956 "clock buffers added for fanout: [::split_clock_fanout]"
    ::eco_limits_repair [::eco_limits $stage.odb]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
    repair_timing -hold -hold_margin 0.05 -skip_pin_swap -verbose
    utl::info FLW 963 "delay cells added for hold: [::eco_hold_cells 0.02]"
    utl::info FLW 974 "buffers added for fanout after repair: [::eco_fanout_all]"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    legalize $before
    refill
    utl::info FLW 952 "ECO timing round: [::eco_unroute_changed $before] nets routed again"
    global_route -end_incremental
    route $::env(REPORTS_DIR)/5_eco_drc.rpt [changed_insts $before]
    set stage 5_3_eco
    orfs_write_db $::env(RESULTS_DIR)/$stage.odb
    lassign [::eco_routed_check $stage.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins
}

# antenna and limits rounds on the routed result
for {set round 1} {$round <= 3 && ($antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0
                                  || $fanout_pins > 0)} {incr round} {
    set before [::eco_snapshot]
    global_route -start_incremental
    set edits [::eco_limits_repair [::eco_limits $stage.odb]]
    if {$antenna_nets == 0 && $edits == 0} {
        global_route -end_incremental
        utl::info FLW 976 "ECO round $round: no repair applies, rounds end"
        break
    }
    remove_fillers
    if {$antenna_nets > 0} {
        repair_antennas -ratio_margin 30
    }
    legalize $before
    refill
    utl::info FLW 964 "ECO round $round: [::eco_unroute_changed $before] nets routed again"
    global_route -end_incremental
    route $::env(REPORTS_DIR)/5_eco_round${round}_drc.rpt [changed_insts $before]
    set stage 5_3_eco
    orfs_write_db $::env(RESULTS_DIR)/$stage.odb
    lassign [::eco_routed_check $stage.odb] setup_slack hold_slack antenna_nets slew_pins cap_pins fanout_pins
}
if {$setup_slack < 0 || $hold_slack < 0 || $antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0 || $fanout_pins > 0} {
    utl::warn FLW 954 [format "ECO leaves misses: setup %.3f ns, hold %.3f ns, %d antenna nets,\
        %d slew, %d load, %d fanout" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $antenna_nets \
        $slew_pins $cap_pins $fanout_pins]
}

foreach name $dead_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 2039 "net $name was left empty by the change and has pins again"
    }
    odb::dbNet_destroy $net
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The last routed database already holds its fillers, and the constraints
# stay release 1.0's.
foreach sdc {5_route.sdc 6_1_fill.sdc} {
    file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/$sdc
}
utl::info FLW 2033 "ECO stage done in [expr {[clock seconds] - $started}] s"
