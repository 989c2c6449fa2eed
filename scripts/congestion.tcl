# Congestion picture of a global route: XPIC_DEF=... XPIC_CONGESTION=... XPIC_PNG=... openroad -gui scripts/congestion.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(XPIC_DEF)

# gcell edges over their adjusted capacity, from the router's congestion report
if {$::env(XPIC_CONGESTION) eq ""} {
    puts "congestion.tcl: 0 gcells with edges over their adjusted capacity (the route wrote no report)"
} else {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route" $::env(XPIC_CONGESTION)]
    puts "congestion.tcl: [$category getMarkerCount] gcells with edges over their adjusted capacity"
    gui::select_marker_category $category
}

# cells, SRAM outlines, blockages and pins, no wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# the notch's inner corner and the south-west corner of tap_hv, 0.5 um a pixel
save_image -area {1000 480 1560 800} -resolution 0.5 $::env(XPIC_PNG)
exit
