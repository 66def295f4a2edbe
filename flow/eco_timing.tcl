# timing, limits and antenna check of a routed database, in a session of its own
# Extraction drops the router's patches from the database in memory, so it
# runs here and not in the session that writes the routed database.
# The routed wires are extracted once with the kit's rules at nominal and
# written in two copies at sign-off's corner model: the slow corner at 1.12
# times the nominal capacitance, the fast one at 0.88. Each copy is read
# for its own corner, so that the ECO works to the same parasitics as the
# sign-off timing (run full1 missed setup there by 0.30 ns more than the
# nominal extraction showed).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 4_cts.sdc
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The platform's wire models give each via a tenth of the kit's resistance,
# which the database keeps. Extraction takes the technology LEF's values.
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
proc ::eco_scaled_spef {nominal scaled factor} {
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
        utl::error FLW 960 "$nominal: no '*C_UNIT 1 PF' line in the header"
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
    ::eco_scaled_spef $::env(RESULTS_DIR)/$stem.spef $::env(RESULTS_DIR)/$stem.$corner.spef $factor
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
set cap [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
# pins over a limit, one line each: kind (slew, cap, fanout) and pin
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
                utl::error FLW 967 "limit violation outside a section: $line"
            }
            lappend violators [list $kind [lindex $line 0]]
        }
    }
}
close $file

# SRAM outputs near their load limit
# The violator list left out two SRAM outputs at 64.7 and 64.8 fF against
# their 64 fF limit (run final3), and sign-off's own extraction, which reads
# such a pin up to about 1% apart from this one, failed one of them. Every
# SRAM output above 95% of the limit at the slow corner is listed as well.
set sram_load_limit 0.064
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [[$term getNet] getName]
        sta::redirect_string_begin
        report_net -corner slow -digits 5 $net
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
            utl::error FLW 977 "no total capacitance in the report of net $net"
        }
        if {$load > 0.95 * $sram_load_limit} {
            set pin [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]
            utl::info FLW 978 [format "%s drives %.2f fF, above 95%% of its %.0f fF limit" $pin [expr {$load * 1e3}] [expr {$sram_load_limit * 1e3}]]
            lappend violators [list cap $pin]
        }
    }
}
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
utl::info FLW 955 [format "%s: setup %.3f ns, hold %.3f ns, %d antenna violations, %d slew, %d load, %d fanout" \
    $stem [expr {$setup * 1e9}] [expr {$hold * 1e9}] $antennas $slew $cap $fanout]
