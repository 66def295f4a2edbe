# layout picture of release 1.2 with the clock gates and their subtrees highlighted
read_db $::env(IMAGE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# gates in group 0, the buffers below them in group 1
set gates 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    incr gates
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            set load [$term getInst]
            if {[$term isOutputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
                continue
            }
            gui::highlight_inst [$load getName] 1
            incr buffers
            lappend pending [[$load findITerm X] getNet]
        }
    }
}
puts "image: $gates clock gates and $buffers buffers below them highlighted"
set die [[ord::get_db_block] getDieArea]
save_image -resolution 3.0 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] $::env(IMAGE_PNG)
