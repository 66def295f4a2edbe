# timing, limits and antenna check of a routed ECO database, in a session of its own
# This is the routed check of flow/eco_timing.tcl with one change: the load
# of every driver pin is read from the extracted net and compared with the
# pin's Liberty max_capacitance, instead of taking load misses from the
# timer's violator list, which left out a violation in run final3. As
# there, a pin above 95% of its limit counts as a miss, since sign-off's own
# extraction reads loads up to about 1% apart from this one.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# via resistance from the technology LEF, as the sign-off extraction takes it
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $lef

# one corner's copy of the nominal SPEF: only the capacitance unit changes
proc scaled_spef {nominal scaled factor} {
    set in [open $nominal]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT $factor PF"
            set found 1
            break
        }
        puts $out $line
        if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
            break
        }
    }
    if {!$found} {
        close $in
        close $out
        utl::error FLW 1960 "$nominal: no '*C_UNIT 1 PF' line in the header"
    }
    fcopy $in $out
    close $in
    close $out
}

set stem [file rootname $::env(ECO_ODB)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    scaled_spef $::env(RESULTS_DIR)/$stem.spef $::env(RESULTS_DIR)/$stem.$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set fanout [sta::max_fanout_violation_count]

# slew and fanout misses from the timer's list
set limits_report $::env(REPORTS_DIR)/${stem}_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $limits_report
set file [open $limits_report]
set kind ""
set violators {}
foreach line [split [read $file] "\n"] {
    switch -regexp -- $line {
        {^max slew} { set kind slew }
        {^max capacitance} { set kind cap }
        {^max fanout} { set kind fanout }
        {\(VIOLATED\)\s*$} {
            if {$kind eq ""} {
                utl::error FLW 1967 "limit violation outside a section: $line"
            }
            lappend violators [list $kind [lindex $line 0]]
        }
    }
}
close $file

# load limits of every output pin at the slow corner, from its Liberty
set limits [dict create]
foreach path $::env(SLOW_LIB_FILES) {
    set file [open $path]
    set depth 0
    set cell ""
    set pin ""
    set pin_depth 0
    set default ""
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$depth == 1 && [regexp {^default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {$depth == 1 && [regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        } elseif {$cell ne "" && $depth == 2 && [regexp {^(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group pin]} {
            set pin_depth $depth
        } elseif {$pin ne "" && $depth == $pin_depth + 1
                  && [regexp {^direction\s*:\s*"?output"?} $line] && $default ne ""
                  && ![dict exists $limits $cell/$pin]} {
            dict set limits $cell/$pin $default
        } elseif {$pin ne "" && $depth == $pin_depth + 1
                  && [regexp {^max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$depth <= 1} {
            set cell ""
        }
    }
    close $file
}
if {![dict size $limits]} {
    utl::error FLW 1970 "no load limits read from $::env(SLOW_LIB_FILES)"
}

# every driver pin against its limit
set checked 0
set worst_ratio 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
            break
        }
    }
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$driver getMTerm] getName]
    set key $master/$pin_name
    if {![dict exists $limits $key]} {
        regsub {\[\d+\]$} $key {} key
    }
    if {![dict exists $limits $key]} {
        utl::error FLW 1971 "no load limit for $master/$pin_name in the slow Liberty"
    }
    set limit [dict get $limits $key]
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
        utl::error FLW 1977 "no total capacitance in the report of net [$net getName]"
    }
    incr checked
    set pin [string map {\\ {}} [$inst getName]]/$pin_name
    set ratio [expr {$load / $limit}]
    if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_pin $pin
    }
    if {$ratio > 0.95} {
        utl::info FLW 1978 [format "%s (%s) drives %.2f fF, above 95%% of its %.0f fF limit" $pin $master \
            [expr {$load * 1e3}] [expr {$limit * 1e3}]]
        lappend violators [list cap $pin]
    }
}
utl::info FLW 1979 [format "%d driver pins checked against their load limits, highest %.1f%% at %s" \
    $checked [expr {$worst_ratio * 100}] $worst_pin]

set violators [lsort -unique $violators]
set cap [llength [lsearch -all -index 0 $violators cap]]
set file [open $::env(RESULTS_DIR)/$stem.limits w]
foreach violator $violators {
    puts $file $violator
}
close $file
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
set summary [open $::env(RESULTS_DIR)/$stem.timing w]
puts $summary [list $setup $hold $antennas $slew $cap $fanout]
close $summary
utl::info FLW 1955 [format "%s: setup %.3f ns, hold %.3f ns, %d antenna violations, %d slew, %d load, %d fanout" \
    $stem [expr {$setup * 1e9}] [expr {$hold * 1e9}] $antennas $slew $cap $fanout]
