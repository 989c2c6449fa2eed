# gatesyn script for xpic: gatesyn tools/synth.tcl FILELIST NETLIST STAGES THREADS [LMS_LANES]
lassign $argv file_list netlist stages threads lms_lanes

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# libraries, slow corner, SRAM last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Scan flops, latches and tristate cells stay out of the mapping: every flop must have a scan twin for the
# swap after the floorplan, and sg13g2_slgcp_1 is only taken where the RTL instantiates it.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $handle
# the RTL's own LMS_LANES unless one is given
set parameters [expr {$lms_lanes eq "" ? {} : [list -parameter LMS_LANES=$lms_lanes]}]
read_rtl -top xpic {*}$parameters {*}$files
link_design xpic
read_sdc -read_dir /opt/signoff constraints/xpic_func.sdc

synthesize -stages $stages
write_netlist $netlist

report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
