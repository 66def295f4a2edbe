# pins of release 1.3: release 1.0's edges, order and layers, at positions
# drawn from the outline (specification, section Floorplan (release 1.3))
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# datapath band between the SRAM rows
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu)}]
set north_row_end [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    } else {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
        set north_row_end [expr {max($north_row_end, [$box xMax] / double($dbu))}]
    }
}

# release 1.0's order
# lowpower/release_pins.tcl holds release 1.0's pin placement, written from
# its routed database. Only the edge, the order along it and the layer are
# taken; each edge is told by the extreme coordinate of its pins.
set placements {}
set in [open lowpower/release_pins.tcl]
foreach line [split [read $in] \n] {
    if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}$} $line -> name layer x y]} {
        lappend placements [list $name $layer $x $y]
    } elseif {$line ne "" && ![string match "#*" $line]} {
        utl::error FLW 961 "unparsed line in lowpower/release_pins.tcl: $line"
    }
}
close $in
set low_x [tcl::mathfunc::min {*}[lmap placement $placements {lindex $placement 2}]]
set high_x [tcl::mathfunc::max {*}[lmap placement $placements {lindex $placement 2}]]
set high_y [tcl::mathfunc::max {*}[lmap placement $placements {lindex $placement 3}]]
set edges {west {} east {} north {}}
foreach placement $placements {
    lassign $placement name layer x y
    if {$x == $low_x} {
        dict lappend edges west $placement
    } elseif {$x == $high_x} {
        dict lappend edges east $placement
    } elseif {$y == $high_y} {
        dict lappend edges north $placement
    } else {
        utl::error FLW 962 "$name is on none of release 1.0's west, east and north edges"
    }
}
dict set edges west [lsort -real -index 3 [dict get $edges west]]
dict set edges east [lsort -real -index 3 [dict get $edges east]]
dict set edges north [lsort -real -index 2 [dict get $edges north]]

set ports [lsort [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
set listed [lsort [lmap placement $placements {lindex $placement 0}]]
if {$ports ne $listed} {
    utl::error FLW 963 "the block's signal ports differ from release 1.0's pins"
}

# positions
# Release 1.0's west order puts sample bits 0 to 95, which the south row
# holds, below the control pins and bits 96 to 181, which the north row
# holds, above them. They are packed two Metal3 tracks apart from the band's
# south and north ends, 20 um inside, beside the channel slices that
# capture them. The control pins between them stand ten tracks
# apart with clk on the band's center line, the clock root. The results are
# centered on the band's center line, five tracks apart, and the north pins
# are spread evenly from 20 um east of the north row to 20 um inside the east
# edge. Each center is put on its layer's track grid.
proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set west [dict get $edges west]
set names [lmap placement $west {lindex $placement 0}]
set first_control [lsearch -regexp $names {^(mp_gate|rst_n|clk)$}]
set clock_index [lsearch -exact $names clk]
set last_control [lindex [lsearch -all -regexp $names {^(mp_gate|rst_n|clk)$}] end]
set middle [expr {($band_bottom + $band_top) / 2}]
set index 0
foreach placement $west {
    lassign $placement name layer
    if {$index < $first_control} {
        set y [expr {$band_bottom + 20.0 + $index * 0.84}]
    } elseif {$index <= $last_control} {
        set y [expr {$middle + ($index - $clock_index) * 4.2}]
    } else {
        set y [expr {$band_top - 20.0 - ([llength $west] - 1 - $index) * 0.84}]
    }
    place_pin -pin_name $name -layer $layer -location [list 0 [on_track $y 0.42]] -force_to_die_boundary
    incr index
}

set east [dict get $edges east]
set index 0
foreach placement $east {
    lassign $placement name layer
    set y [expr {$middle + ($index - ([llength $east] - 1) / 2.0) * 2.1}]
    place_pin -pin_name $name -layer $layer -location [list $die_right [on_track $y 0.42]] -force_to_die_boundary
    incr index
}

set north [dict get $edges north]
set span_west [expr {$north_row_end + 20.0}]
set north_pitch [expr {($die_right - 20.0 - $span_west) / [llength $north]}]
set index 0
foreach placement $north {
    lassign $placement name layer
    set x [on_track [expr {$span_west + ($index + 0.5) * $north_pitch}] 0.48]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -force_to_die_boundary
    incr index
}
utl::info FLW 964 [format "pins: %d west (%d, %d control, %d), %d east about %.2f um, %d north at %.2f um from %.2f um" \
    [llength $west] $first_control [expr {$last_control - $first_control + 1}] [expr {[llength $west] - 1 - $last_control}] \
    [llength $east] $middle [llength $north] $north_pitch $span_west]
