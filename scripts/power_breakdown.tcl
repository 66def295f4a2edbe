# usage: ODB=<routed .odb> CLOCK_TSV=<output .tsv> [CLOCKS="clk hclk"] \
#   openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl

proc fail {message} {
    puts "FAIL power_breakdown: $message"
    exit 1
}

foreach name {ODB CLOCK_TSV} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
if {![file readable $::env(ODB)]} {
    fail "cannot read $::env(ODB)"
}
set clocks {clk hclk}
if {[info exists ::env(CLOCKS)]} {
    set clocks $::env(CLOCKS)
}

read_db $::env(ODB)
set block [ord::get_db_block]

proc sinks {net driver} {
    set result {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc output_of {inst pin_name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin_name} {
            return $iterm
        }
    }
    return ""
}

proc cell_kind {inst master} {
    set name [lindex [split [$inst getName] /] end]
    if {$master eq "sg13g2_slgcp_1"} {return gate}
    if {[string match delaybuf* $name]} {return delay_buffer}
    if {[string match clkload* $name]} {return dummy_load}
    if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {return buffer}
    return ""
}

proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc sink_kind {inst master} {
    if {[[$inst getMaster] getType] eq "BLOCK"} {return macro}
    if {[regexp {^sg13g2_s?d[fl]} $master]} {return flop}
    return other
}

# breadth-first walk from each clock port
set out [open $::env(CLOCK_TSV) w]
puts $out [join {record clock instance master kind level fanout pin driver gate} \t]
set cells 0
set leaves 0
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        fail "no port $clock in $::env(ODB)"
    }
    set net [$bterm getNet]
    set front [list [list $net "" $clock "-" 0]]
    puts $out [join [list cell $clock $clock port root - [llength [sinks $net ""]] - - -] \t]

    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net driver parent gate level
            foreach iterm [sinks $net $driver] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                set kind [cell_kind $inst $master]
                set output ""
                if {$kind eq "gate"} {
                    if {$pin ne "CLK"} {
                        fail "clock net [$net getName] reaches [$inst getName]/$pin"
                    }
                    set output [output_of $inst GCLK]
                } elseif {$kind ne ""} {
                    foreach candidate [$inst getITerms] {
                        if {[$candidate isOutputSignal]} {set output $candidate}
                    }
                }

                if {$kind eq ""} {
                    puts $out [join [list sink $clock [plain $inst] $master [sink_kind $inst $master] $level - $pin $parent $gate] \t]
                    incr leaves
                    continue
                }

                # a dummy load has its output unconnected
                set fanout 0
                set output_net NULL
                if {$output ne ""} {
                    set output_net [$output getNet]
                }
                if {$output_net ne "NULL"} {
                    set fanout [llength [sinks $output_net $output]]
                }
                puts $out [join [list cell $clock [plain $inst] $master $kind $level $fanout $pin $parent $gate] \t]
                incr cells
                if {$output_net ne "NULL" && $fanout} {
                    set next_gate $gate
                    if {$kind eq "gate"} {set next_gate [plain $inst]}
                    lappend next [list $output_net $output [plain $inst] $next_gate [expr {$level + 1}]]
                }
            }
        }
        set front $next
    }
}
close $out

if {!$cells || !$leaves} {
    fail "found $cells clock cells and $leaves clock pins"
}
puts "clock network: $cells cells, $leaves clock pins, written to $::env(CLOCK_TSV)"
