set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

# constant drivers
# Yosys leaves one tie cell per module and constant, and the flow's own repair
# gives every load a cell of its own. Each tie cell gets at most eight loads,
# the fanout limit of the kit.
proc split_tie_nets {master_name max_loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend ties $inst
        }
    }
    set count 0
    foreach tie $ties {
        foreach term [$tie getITerms] {
            if {[$term isOutputSignal]} {
                set output $term
            }
        }
        set loads {}
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [list [[$term getInst] getName] $term]
            }
        }
        set loads [lsort -index 0 $loads]
        # An SRAM's constant pins sit side by side on its bottom edge, where
        # the router has no room to run along the edge between them (place2
        # trial, GRT-0116 on such nets after repair). Each of them gets a tie
        # cell of its own, which the placer puts below its pin.
        set groups {}
        set cells {}
        foreach load $loads {
            if {[[[lindex $load 1] getInst] isBlock]} {
                lappend groups [list $load]
            } else {
                lappend cells $load
            }
        }
        for {set first 0} {$first < [llength $cells]} {incr first $max_loads} {
            lappend groups [lrange $cells $first [expr {$first + $max_loads - 1}]]
        }
        # the first group stays on the original tie cell
        set loads {}
        foreach group [lrange $groups 1 end] {
            lappend loads $group
        }
        for {set first 0} {$first < [llength $loads]} {incr first} {
            set name [$tie getName]_split[incr count]
            set new_tie [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
            foreach load [lindex $loads $first] {
                set term [lindex $load 1]
                $term disconnect
                $term connect $new_net
            }
        }
    }
}
split_tie_nets sg13g2_tiehi 8
split_tie_nets sg13g2_tielo 8

# mux-D scan flops
# The swap goes ahead of the power grid, where scan_replace fails on this kit.
# It makes new instances, which the timing exceptions lose, so the
# constraints are cleared and read again by name. Scan in, scan enable and
# the chains follow after global placement.
scan_replace
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master_name] && $master_name ne "sg13g2_sdfrbpq_1"} {
        utl::error FLW 900 "[$inst getName] is a $master_name, not a sg13g2_sdfrbpq_1"
    }
}

# die size
# The outline is fixed at the figures of the RTL freeze (specification,
# sections Floorplan and RTL freeze), so that a later RTL change does not move
# it. The core is the die less a 30.24 um margin (eight rows) all round.
set width 2933.28
set height 1466.64
set margin 30.24
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
utl::info FLW 901 [format "synthesized cell area %.0f um2, macro area %.0f um2, die %.2f x %.2f um, %.1f%% of the core" \
    $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
