# SRAM clock schedule of release 1.2 (specification, section Clock tree
# (release 1.2)), sourced after the tree is built and before the timing
# repair (lowpower/cts.tcl)
#
# The tree builder balances each SRAM clock pin against the flip-flops with
# a chain of latency-balancing buffers of its own (delaybuf_*, buf_16
# cells, 6 to 12 of them in front of each SRAM in run lp4), which clocks the
# SRAM as late as its read registers or later. The SRAM address, enable and
# write data have about 5 ns to spare, while the read data needs the cycle
# from the SRAM clock to the registers, so the SRAM is better clocked early.
# For each SRAM, the buffers that serve only that SRAM are walked from its
# clock pins towards the root, and the pins are moved to the highest net of
# that chain at which they are clocked at most EARLY_TARGET before the
# earliest of their read registers. The buffers left without loads are
# removed. Buffers that also serve other sinks stay.
#
# Hold of the read data at the registers needs the SRAM clock less than the
# kit's shortest clock-to-read-data time (1.84 ns, fast corner) before the
# registers; the target of 1.0 ns leaves 0.84 ns for the routed tree.
namespace eval sram_clock {
    variable early_target 1.0
    variable log {}
}

proc sram_clock::say {text} {
    variable log
    lappend log $text
    utl::info FLW 980 $text
}

# the timer's pin for an instance terminal; names are looked up in a table
# of the timer's cells, since hierarchical names hold brackets that a
# pattern would read as a character class, and without the escapes that the
# database keeps in them
proc sram_clock::index_cells {} {
    variable cells
    set cells [dict create]
    foreach cell [get_cells -hierarchical *] {
        dict set cells [string map {\\ ""} [get_full_name $cell]] $cell
    }
}

proc sram_clock::sta_pin {inst_name port} {
    variable cells
    set key [string map {\\ ""} $inst_name]
    if {![dict exists $cells $key]} {
        error "sram_clock: the timer has no cell $inst_name"
    }
    foreach pin [get_pins -quiet -of_objects [dict get $cells $key]] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "sram_clock: no pin $inst_name/$port"
}

# clock arrival, rise, at the slow corner's wire models
proc sram_clock::pin_arrival {inst_name port} {
    set value [get_property [sta_pin $inst_name $port] arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "sram_clock: no clock arrival at $inst_name/$port"
    }
    return $value
}

proc sram_clock::is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# loads of a net, as instance terminals
proc sram_clock::loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc sram_clock::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sram_clock::input_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

proc sram_clock::schedule {} {
    variable early_target
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    index_cells
    set instances [$block getInsts]
    set srams {}
    foreach inst $instances {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
    if {[llength $srams] != 8} {
        error "sram_clock: [llength $srams] SRAMs found, 8 expected"
    }

    set removed 0
    set moved 0
    foreach sram $srams {
        set name [$sram getName]
        set clock_pins {}
        foreach port {A_CLK B_CLK} {
            set iterm [$sram findITerm $port]
            if {$iterm ne "NULL" && $iterm ne ""} {
                lappend clock_pins $iterm
            }
        }
        # read registers: the read_data flip-flops beside the SRAM
        set prefix "[file dirname $name]/read_data"
        set reader_arrival 1e9
        set readers 0
        foreach other $instances {
            set other_name [$other getName]
            if {[string first $prefix $other_name] != 0} continue
            if {[$other findITerm CLK] eq "NULL"} continue
            incr readers
            set value [pin_arrival $other_name CLK]
            if {$value < $reader_arrival} {
                set reader_arrival $value
            }
        }
        if {$readers == 0} {
            error "sram_clock: no read_data registers beside $name"
        }

        # the SRAM's clock pins share one net per port group; handle each net
        set nets {}
        foreach iterm $clock_pins {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "sram_clock: $name/[[$iterm getMTerm] getName] is not connected"
            }
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
        foreach net $nets {
            set pins {}
            foreach iterm $clock_pins {
                if {[$iterm getNet] eq $net} {
                    lappend pins $iterm
                }
            }
            # walk up the tree's buffers in front of these pins, up to a clock
            # gate or the port; own[i] is 1 where the buffer below tap i
            # serves these pins alone
            set chain {}
            set taps [list $net]
            set own {}
            set current $net
            set alone 1
            set below_loads [llength $pins]
            while {1} {
                set loads [loads $current]
                if {[llength $loads] != $below_loads} {
                    set alone 0
                }
                set driver [driver $current]
                if {$driver eq ""} break
                set buffer [$driver getInst]
                if {![is_buffer $buffer]} break
                set input [input_of $buffer]
                if {$input eq ""} break
                set upper [$input getNet]
                if {$upper eq "NULL"} break
                lappend chain $buffer
                lappend own $alone
                lappend taps $upper
                set current $upper
                set below_loads 1
            }
            set port_names [lmap iterm $pins {[$iterm getMTerm] getName}]
            set pin_arrival [pin_arrival $name [lindex $port_names 0]]
            if {[llength $chain] == 0} {
                say [format "%s %s: no buffer in front, clocked at %.3f ns, read registers at %.3f ns" \
                    $name $port_names $pin_arrival $reader_arrival]
                continue
            }
            # the highest tap whose driver output is no more than the target
            # early, within the kit's fanout limit of 8 once the buffers that
            # only these pins load are gone
            set chosen 0
            for {set index 1} {$index < [llength $taps]} {incr index} {
                set tap [lindex $taps $index]
                set tap_driver [driver $tap]
                if {$tap_driver eq ""} break
                set value [pin_arrival [[$tap_driver getInst] getName] [[$tap_driver getMTerm] getName]]
                if {$reader_arrival - $value > $early_target} break
                set fanout [expr {[llength [loads $tap]] + [llength $pins] - [lindex $own [expr {$index - 1}]]}]
                if {$fanout > 8} continue
                set chosen $index
            }
            if {$chosen == 0} {
                say [format "%s %s: %d buffers in front kept, clocked at %.3f ns, read registers at %.3f ns" \
                    $name $port_names [llength $chain] $pin_arrival $reader_arrival]
                continue
            }
            set target [lindex $taps $chosen]
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $target
            }
            incr moved [llength $pins]
            # buffers below the tap left without loads go, from the bottom up,
            # with their output nets
            set gone 0
            for {set index 0} {$index < $chosen} {incr index} {
                set out_net [lindex $taps $index]
                if {[llength [loads $out_net]] != 0} break
                set buffer [lindex $chain $index]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $out_net
                incr removed
                incr gone
            }
            estimate_parasitics -placement
            set new_arrival [pin_arrival $name [lindex $port_names 0]]
            say [format "%s %s: moved above %d of %d buffers, %d removed, clocked at %.3f ns (was %.3f), read registers at %.3f ns, early by %.3f ns" \
                $name $port_names $chosen [llength $chain] $gone $new_arrival $pin_arrival $reader_arrival \
                [expr {$reader_arrival - $new_arrival}]]
        }
    }
    say "SRAM clock pins moved: $moved, balancing buffers removed: $removed"
    return $removed
}
