# Floorplan checks after the power grid
source $::env(XPIC_FLOW)/checks.tcl
check_macros
check_supplies -floorplanning
