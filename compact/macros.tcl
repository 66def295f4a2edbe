set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

source flow/netlist.tcl
set modules [module_instances $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]

proc macros_in {modules type master_name} {
    set paths [dict keys [dict filter $modules value $type]]
    set found {}
    foreach inst [instances_under $paths] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# delay line SRAMs by the word bits they hold
# SRAM k keeps sample bits 32k+31 to 32k and carries k as the index of its
# generate block in the delay line.
set delay_srams {}
foreach inst [macros_in $modules delay_line RM_IHPSG13_2P_512x32_c2_bm_bist] {
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 910 "no word index in SRAM [$inst getName]"
    }
    dict set delay_srams $index $inst
}
if {[lsort -integer [dict keys $delay_srams]] ne {0 1 2 3 4 5}} {
    utl::error FLW 911 "delay line SRAMs found: [dict keys $delay_srams]"
}
set gain_table [macros_in $modules calibrate RM_IHPSG13_1P_256x32_c2_bm_bist]
set energy_table [macros_in $modules energy RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $gain_table] != 1 || [llength $energy_table] != 1} {
    utl::error FLW 912 "gain table $gain_table, energy table $energy_table"
}

# delay line rows
# SRAMs 0 to 2 stand along the south core edge from the west, mirrored so
# that their pins face north, and SRAMs 5 to 3 along the north edge, upright
# with their pins facing south. Channel 6, whose bits lie in SRAMs 2 and 3,
# then meets both at the east end of the rows.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel 40.0
foreach index {0 1 2} {
    set x [expr {$core_left + $index * ($sram_width + $channel)}]
    place_macro -macro_name [[dict get $delay_srams $index] getName] -location [list $x $core_bottom] -orientation MX
}
foreach index {5 4 3} column {0 1 2} {
    set x [expr {$core_left + $column * ($sram_width + $channel)}]
    set y [expr {$core_top - $sram_height}]
    place_macro -macro_name [[dict get $delay_srams $index] getName] -location [list $x $y] -orientation R0
}

# tables in the datapath band
# The gain table's center stands at 0.3 of the core width, beside the
# calibration, and the energy table's at 0.7, west of the rows' east end.
# East of the rows the core holds the bus area, the output register and the
# east and north pins, which a table there would crowd. Both tables sit on
# the band's center line with their pins facing south.
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set band_middle [expr {($core_bottom + $core_top) / 2}]
set y [expr {$band_middle - $table_height / 2}]
foreach table [list $gain_table $energy_table] fraction {0.3 0.7} {
    set x [expr {$core_left + $fraction * ($core_right - $core_left) - $table_width / 2}]
    place_macro -macro_name [[lindex $table 0] getName] -location [list $x $y] -orientation R0
}

# keep-outs
# Every SRAM gets a hard halo, wider on its pin edge for the escape routes,
# and the channels between neighbors get soft blockages, so that only
# buffers from legalization land there and the channel mouths stay clear.
# The tables in the band get 24 um on their pin edge: with 12 um, run cp1's
# global route after the timing repair overflowed at both south corners of
# the energy table, where its pin escapes meet the nets that pass under it.
set halo 5.0
foreach inst [concat [dict values $delay_srams] $gain_table $energy_table] {
    set pin_halo [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" ? 24.0 : 12.0}]
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo}]
    set top [expr {[$box yMax] / double($dbu) + $halo}]
    if {[$inst getOrient] eq "MX"} {
        set top [expr {$top - $halo + $pin_halo}]
    } else {
        set bottom [expr {$bottom + $halo - $pin_halo}]
    }
    create_blockage -region [list [expr {max($left, $core_left)}] [expr {max($bottom, $core_bottom)}] \
        [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]]
}
foreach row {{0 1 2} {5 4 3}} {
    foreach west [lrange $row 0 1] east [lrange $row 1 2] {
        set west_box [[dict get $delay_srams $west] getBBox]
        set east_box [[dict get $delay_srams $east] getBBox]
        create_blockage -soft -region [list [expr {[$west_box xMax] / double($dbu) + $halo}] [expr {[$west_box yMin] / double($dbu)}] \
            [expr {[$east_box xMin] / double($dbu) - $halo}] [expr {[$west_box yMax] / double($dbu)}]]
    }
}
