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

# least period of each clock to 1 ps, with CRPR, at the sharp edges of the constraints and at the
# model's slow ones
# The model times minimum_period with each input pin in turn at its slowest edge, its max_transition,
# which is the slack of the slew limit of the pin's loads. On the clock pin that edge slows the first
# buffers. On a data input it can meet a register path at a shared gate and raise that path's slew and
# delay, which CRPR can't take back (ring_frame and u_ring.armed share a nand2).
proc slowest_slew {port} {
    with_output_to_variable limits {
        report_check_types -max_slew -net [get_nets -of_objects $port] -verbose -max_count 1000 -digits 5
    }
    set slacks [lmap {line slack} [regexp -all -inline -line {^Slack\s+(-?[0-9.]+)} $limits] {set slack}]
    if {![llength $slacks]} {
        error "no slew limit on the loads of port [get_full_name $port]"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

set crpr_setting [sta::crpr_enabled]
sta::set_crpr_enabled 1
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_property $clock sources]
    puts [format "%s least period %.3f ns with CRPR" $name [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]]

    set slew [slowest_slew $port]
    set_input_transition $slew $port
    puts [format "%s least period %.3f ns with CRPR at clock slew %.3f ns" $name \
        [sta::time_sta_ui [sta::find_clk_min_period $clock 0]] $slew]
    set_input_transition 0 $port
}

# data inputs one at a time
foreach clock [all_clocks] {
    set worst([get_name $clock]) [list 0 0 none]
}
foreach port [all_inputs -no_clocks] {
    set slew [slowest_slew $port]
    set_input_transition $slew $port
    foreach clock [all_clocks] {
        set period [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
        if {$period > [lindex $worst([get_name $clock]) 0]} {
            set worst([get_name $clock]) [list $period $slew [get_full_name $port]]
        }
    }
    set_input_transition 0 $port
}
foreach clock [all_clocks] {
    lassign $worst([get_name $clock]) period slew port
    puts [format "%s least period %.3f ns with CRPR at input slew %.3f ns on %s" [get_name $clock] $period $slew \
        $port]
}
sta::set_crpr_enabled $crpr_setting

write_timing_model -library_name xpic_$::env(XPIC_CORNER) -cell_name xpic $::env(XPIC_VIEW_LIB)
