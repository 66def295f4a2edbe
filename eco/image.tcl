# layout picture of the ECO: the cells that release 1.0's database lacks are highlighted
set base [odb::dbDatabase_create]
odb::read_db $base $::env(IMAGE_BASE_ODB)
set before [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
    dict set before [$inst getName] 1
}
odb::dbDatabase_destroy $base

read_db $::env(IMAGE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# fill and decap cells come back with the refill, so they are left out
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]] || [string match sg13g2_fill_* $master]
        || [string match sg13g2_decap_* $master]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    incr added
}
puts "image: $added cells highlighted"
set die [[ord::get_db_block] getDieArea]
save_image -resolution 3.0 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] $::env(IMAGE_PNG)
