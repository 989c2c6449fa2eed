# Timing model of the routed block at one corner, with only that corner's libraries loaded

foreach lib $::env(XPIC_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(XPIC_ODB)
read_spef $::env(XPIC_SPEF)

# constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(XPIC_VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_min_period

write_timing_model -library_name xpic_$::env(XPIC_CORNER) -cell_name xpic $::env(XPIC_VIEW_LIB)
