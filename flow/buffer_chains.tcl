# chains of timing-repair buffers
# Setup repair can string dozens of single-fanout rebuffer cells on one path
# and then fail on it: run clean1's tree step left a chain of 25 buf_1 cells
# (2.5 ns) in the rotation unit. A chain here is a run of at least min_length
# rebuffer cells, each driving only the next. Returns the names of their
# cells, or an empty list.
proc ::buffer_chains {min_length} {
    set block [ord::get_db_block]
    set chained [dict create]
    set names {}
    foreach inst [$block getInsts] {
        if {![::chain_buffer $inst] || [dict exists $chained [$inst getName]]} {
            continue
        }
        # walk back to the first cell of the chain
        set first $inst
        while {1} {
            set previous [::chain_previous $first]
            if {$previous eq "" || $previous eq $inst} {
                break
            }
            set first $previous
        }
        set chain {}
        set cell $first
        while {$cell ne "" && ![dict exists $chained [$cell getName]]} {
            dict set chained [$cell getName] 1
            lappend chain [$cell getName]
            set cell [::chain_next $cell]
        }
        if {[llength $chain] >= $min_length} {
            lappend names {*}$chain
        }
    }
    return $names
}

proc ::chain_buffer {inst} {
    return [expr {[string match *rebuffer* [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# the rebuffer cell that a chain cell alone drives, or ""
proc ::chain_next {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    if {[llength $loads] == 1 && [::chain_buffer [lindex $loads 0]]} {
        return [lindex $loads 0]
    }
    return ""
}

# the rebuffer cell that drives a chain cell and nothing else, or ""
proc ::chain_previous {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            if {[::chain_buffer $driver] && [::chain_next $driver] eq $inst} {
                return $driver
            }
        }
    }
    return ""
}

# remove_buffers takes every buffer, the clock tree's too, when it is given
# no cell, and get_cells finds nothing in a list of names once one of them
# holds escaped brackets. Each cell is therefore looked up on its own, and the
# step stops unless every one was found and removed.
proc ::remove_chain_cells {names} {
    set block [ord::get_db_block]
    set cells {}
    foreach name $names {
        set cell [sta::find_instance [string map {\\ ""} $name]]
        if {$cell eq "" || $cell eq "NULL"} {
            utl::error FLW 977 "rebuffer cell $name not found"
        }
        lappend cells $cell
    }
    if {![llength $cells]} {
        utl::error FLW 978 "no rebuffer cell to remove"
    }
    remove_buffers {*}$cells
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 979 "rebuffer cell $name was not removed"
        }
    }
}
