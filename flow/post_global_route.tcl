# Both modes on global routes
#
# The stage reads the functional constraints of the tree stage alone, so its repair never saw mode
# shift. Shift joins again here, and hold is repaired once more in both modes before detailed routing.
source $::env(XPIC_FLOW)/checks.tcl
source $::env(XPIC_FLOW)/modes.tcl
read_modes $::env(RESULTS_DIR)/4_cts.sdc
set_mode shift
check_constrained
# the kit's fanout limit
check_buffered scan_en 8

# hold of both modes
estimate_parasitics -global_routing
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
repair_timing_helper -hold
set added [expr {[llength [$block getInsts]] - $cells}]
puts "post_global_route.tcl: $added cells added by the hold repair of both modes"
if {$added} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Timing on global routes at both corners, before detailed routing
set report $::env(REPORTS_DIR)/5_xpic_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# scan_en in mode shift
set shift_scenes [lmap corner $::env(CORNERS) { string cat shift_ $corner }]
report_checks -from [get_ports scan_en] -path_delay min_max -scenes $shift_scenes -format end \
    -group_path_count 5 -digits 3 >> $report
report_checks -from [get_ports scan_en] -path_delay min -scenes $shift_scenes -group_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report

# the stage writes the constraints of the mode of commands
set_mode func
