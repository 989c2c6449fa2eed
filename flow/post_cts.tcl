# After the tree: constraints again against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(XPIC_SDC)
estimate_parasitics -placement
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
