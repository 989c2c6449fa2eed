# xpic, scan shift: both clocks at 40 ns, scan_en free, every port at half the period

# Stop at a pattern that matches no port, so that a renamed port can't drop its constraint unseen.
proc port_list {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports $pattern]
        if {![llength $matched]} {
            error "xpic_shift.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# clocks
set period 40.0
create_clock -name clk -period $period [port_list clk]
create_clock -name ring_clk -period $period [port_list ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# test_mode is high while the tester holds the resets from the pins
set_case_analysis 1 [port_list test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set half [expr {0.5 * $period}]

# samples, decisions and coefficient stream
set core_inputs [port_list smp_valid smp_h_i* smp_h_q* smp_v_i* smp_v_q* cfx_ready]
set core_outputs [port_list dec_valid dec_h_* dec_v_* cfx_valid cfx_last cfx_data*]
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# register ring
set_input_delay {*}$ring -max $half [port_list ring_in ring_frame]
set_input_delay {*}$ring -min 0.0 [port_list ring_in ring_frame]
set_output_delay {*}$ring -max $half [port_list ring_out]
set_output_delay {*}$ring -min 0.0 [port_list ring_out]

# test and scan: chains 0 to 6 on clk, chain 7 on ring_clk
set core_scan_in [port_list test_mode scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] \
    scan_in\[4\] scan_in\[5\] scan_in\[6\]]
set core_scan_out [port_list scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] \
    scan_out\[5\] scan_out\[6\]]
set_input_delay {*}$core -max $half $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $half $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max $half [port_list scan_in\[7\]]
set_input_delay {*}$ring -min 0.0 [port_list scan_in\[7\]]
set_output_delay {*}$ring -max $half [port_list scan_out\[7\]]
set_output_delay {*}$ring -min 0.0 [port_list scan_out\[7\]]

# scan enable
# The tester moves scan_en between shift and capture, so it is timed against both clocks that capture
# it. The bounds and hold cuts between the clocks below keep each flop to its own clock's budget.
set scan_enable [port_list scan_en]
set_input_delay {*}$core -max $half $scan_enable
set_input_delay {*}$core -min 0.0 $scan_enable
set_input_delay {*}$ring -max $half -add_delay $scan_enable
set_input_delay {*}$ring -min 0.0 -add_delay $scan_enable

# resets
set_input_delay {*}$core -max $half [port_list rst_n]
set_input_delay {*}$core -min 0.0 [port_list rst_n]
set_input_delay {*}$ring -max $half [port_list ring_rst_n]
set_input_delay {*}$ring -min 0.0 [port_list ring_rst_n]
# rst_n is asserted asynchronously: its reach is bounded to one period
set_max_delay -ignore_clock_latency $period -from [port_list rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [port_list rst_n]
# ring_rst_n is asserted asynchronously: its reach is bounded to one period
set_max_delay -ignore_clock_latency $period -from [port_list ring_rst_n]
# ring_rst_n has no hold relation to ring_clk
set_false_path -hold -from [port_list ring_rst_n]

# clock crossing
# clk and ring_clk stay asynchronous in shift, and no chain crosses between them: each direction is
# bounded to one period instead of being timed to an edge.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
# the ring to core direction, bounded the same way
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same for the ring to core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
