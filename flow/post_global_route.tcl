# Timing on global routes at both corners, before detailed routing
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_xpic_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
