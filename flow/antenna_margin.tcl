# antenna repair at global route, with margin
# The flow's own repair reaches zero at global route, but detailed routes run
# longer, and 12 nets broke the rule after the first detailed route. The
# decap cells leave no room for diodes after detailed routing, so the
# margin is taken here.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
