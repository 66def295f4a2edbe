# release 1.0's netlist steps (buffers, tie cells, scan flops), then release
# 1.3's outline in place of release 1.0's
source flow/floorplan.tcl

# outline
# The die is 369 rows high and twice as wide, with the 30.24 um margin of
# eight rows on every side (specification, section Floorplan (release 1.3)).
# The FLW-901 line above gives release 1.0's outline; FLW-960 gives this one.
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite $::env(PLACE_SITE)]] ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set height [expr {369 * $row_height}]
set width [expr {2 * $height}]
set margin [expr {8 * $row_height}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 960 [format "release 1.3 die %.2f x %.2f um (%.0f um2), core margin %.2f um, %.1f%% of the core" \
    $width $height [expr {$width * $height}] $margin \
    [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
