# Placement checks, and the placed DEF
source $::env(XPIC_FLOW)/checks.tcl
check_macros
check_supplies
check_constrained
write_def $::env(XPIC_PLACE_DEF)

# worst paths at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_xpic_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 400 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
