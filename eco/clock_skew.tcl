# clock latency and skew of a routed database at both corners
# The extracted parasitics that eco/check.tcl wrote beside the database
# are read for their own corners.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set stem [file rootname $::env(ECO_ODB)]
foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/$stem.$corner.spef
    if {![file readable $spef]} {
        utl::error FLW 2040 "no $spef: run eco/check.tcl on $::env(ECO_ODB) first"
    }
    read_spef -corner $corner $spef
}
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -setup -scenes $corner -digits 3
    report_clock_skew -hold -scenes $corner -digits 3
}
