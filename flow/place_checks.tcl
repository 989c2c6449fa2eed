# Placement checks, and the placed DEF
source $::env(XPIC_FLOW)/checks.tcl
check_macros
check_supplies
check_constrained
write_def $::env(XPIC_PLACE_DEF)
