# PNG of an xpic DEF: XPIC_DEF=... XPIC_PNG=... openroad -exit scripts/picture.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(XPIC_DEF)

# signal layers and the TopMetal1 straps, cells without the fill
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 2.5 $::env(XPIC_PNG)
