# Mode shift joins func: the scan_en tree, then one repair for both modes
#
# The functional constraints hold scan_en low, so no step before this one times the tree that
# placement left on its net. Mode shift leaves scan_en free: repair_design mends the tree's slew and
# load there, and the repair that follows in post_cts.tcl covers the SE pins and the scan paths in
# both modes. Commands go back to func, whose constraints the stage writes out.
source $::env(XPIC_FLOW)/checks.tcl
source $::env(XPIC_FLOW)/modes.tcl
read_modes $::env(XPIC_SDC)
set_mode shift
estimate_parasitics -placement
check_constrained

# scan_en tree
repair_design_helper
detailed_placement
check_placement -verbose
# the kit's fanout limit
check_buffered scan_en 8

set_mode func
estimate_parasitics -placement
