# worst setup slack into each unit of a synthesized netlist, slow corner,
# no wires, ideal clocks
# The reset synchronizer's output drives every reset pin unbuffered in the
# synthesized netlist (about 5,800 loads), which the flow buffers later, so
# paths from it are left out. Units whose endpoints all have more than
# LIMIT ns of slack print as '> LIMIT'. Usage:
#   NETLIST=.../1_2_yosys.v [LIMIT=3.0] sta -no_init -exit scripts/synth_slack.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![info exists ::env(PDK_ROOT)]} {
    set ::env(PDK_ROOT) /opt/pdk
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {![info exists ::env(NETLIST)] || ![file readable $::env(NETLIST)]} {
    puts "FAIL synth_slack: no readable netlist in NETLIST"
    exit 1
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 3.0}]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design corsica_bpm
read_sdc $root/constraints/func.sdc
set reset_cells [get_cells -quiet core_reset/*]
if {[llength $reset_cells] == 0} {
    puts "FAIL synth_slack: no reset synchronizer cells (core_reset/*)"
    exit 1
}
set_false_path -from $reset_cells

set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin /] 0]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
puts "netlist: $::env(NETLIST)"
puts "endpoints below $limit ns: [llength $paths]"
set units {input_capture averager samples calibration rotation time_of_flight lookup control bridge slave}
foreach unit [lsort [dict keys $worst]] {
    if {$unit ni $units} {
        lappend units $unit
    }
}
foreach unit $units {
    if {[dict exists $worst $unit]} {
        puts [format "%-16s %8.3f" $unit [dict get $worst $unit]]
    } else {
        puts [format "%-16s %8s" $unit "> $limit"]
    }
}
