# clock schedule of release 1.2 at the SRAMs, on a database with its tree
# Each SRAM clock pin must have no latency-balancing buffer (the tree
# builder names them delaybuf_*) on its path from clk, and must be clocked
# at most the setup uncertainty after the registers that take its read
# data, and earlier than them by less than the read hold bound. Usage:
#   ODB=... [SPEF=...] openroad -no_init -no_splash -exit lowpower/clock_check.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0

proc verdict {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} { incr failures }
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL clock_check: no readable database in ODB"
    exit 1
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# clock latency at a pin, from the timer's path report: launch latency
# where the pin starts paths, else the capture latency at an input of the
# same SRAM port
proc latency {pin {capture ""}} {
    sta::redirect_string_begin
    if {$capture eq ""} {
        report_checks -from $pin -path_delay max -format full -digits 4
    } else {
        report_checks -to $capture -path_delay max -format full -digits 4
    }
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $text]
    if {[llength $values] == 0} {
        puts "FAIL clock_check: no clock network delay for [get_full_name $pin]"
        exit 1
    }
    if {$capture eq ""} {
        return [lindex $values 1]
    }
    return [lindex $values end]
}

# delaybuf cells from the pin back to the port
proc balance_buffers {pin} {
    set count 0
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        if {[string match delaybuf* [file tail [get_full_name $inst]]]} { incr count }
        set input [get_pins -quiet -of_objects $inst -filter "direction==input"]
        if {[llength $input] != 1} break
        set net [get_nets -of_objects $input]
    }
    return $count
}

proc pin_of {inst port} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}

# the kit's shortest clock-to-output of the SRAM read data, fast corner
set hold_bound 1.7
set late_bound 0.25
set cells [get_cells -hierarchical *]
set srams 0
foreach inst $cells {
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    incr srams
    set name [get_full_name $inst]
    set prefix "[file dirname $name]/read_data"
    set readers {}
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {[string first $prefix $cell_name] == 0 && [pin_of $cell CLK] ne ""} {
            lappend readers $cell
        }
    }
    if {[llength $readers] == 0} {
        verdict "$name readers" 0 "no read_data registers beside it"
        continue
    }
    set reader_latency 1e9
    foreach reader $readers {
        set value [latency [pin_of $reader CLK]]
        if {$value < $reader_latency} { set reader_latency $value }
    }
    foreach port {A_CLK B_CLK} {
        set pin [pin_of $inst $port]
        if {$pin eq ""} continue
        set buffers [balance_buffers $pin]
        verdict "$name/$port balance buffers" [expr {$buffers == 0}] "$buffers"
        if {$port eq "B_CLK" || [string match *1P* [get_property $inst ref_name]]} {
            set value [latency $pin]
        } else {
            set value [latency $pin [pin_of $inst A_ADDR[0]]]
        }
        set early [expr {$reader_latency - $value}]
        verdict "$name/$port schedule" [expr {$early >= -$late_bound && $early < $hold_bound}] \
            [format "%.3f ns, read registers from %.3f ns, early by %.3f ns" $value $reader_latency $early]
    }
}
verdict "SRAMs found" [expr {$srams == 8}] "$srams"
puts [expr {$failures ? "FAIL clock_check: $failures failures" : "PASS clock_check"}]
exit [expr {$failures ? 1 : 0}]
