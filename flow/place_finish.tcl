# End of placement: setup repair on placement parasitics, checks, report and the placed DEF
source $::env(XPIC_FLOW)/checks.tcl

# Lift the corner keep-out of floorplan.tcl. The notch's own blockage stays, and the macros' halos are
# soft.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && ([$box xMin] > 0 || [$box yMin] > 0)} {
        odb::dbBlockage_destroy $blockage
    }
}

# Long wires of placement are repaired here; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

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
