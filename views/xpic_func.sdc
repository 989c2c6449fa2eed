# xpic, functional mode; the flow reads this file too

# Stop at a pattern that matches no port, so that a renamed port can't drop its constraint unseen.
proc port_list {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports $pattern]
        if {![llength $matched]} {
            error "xpic_func.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# clocks
set core_period 7.5
set ring_period 50.0
create_clock -name clk -period $core_period [port_list clk]
create_clock -name ring_clk -period $ring_period [port_list ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# test_mode is low in use; it only lets the tester hold the resets from the pins
set_case_analysis 0 [port_list test_mode]
# scan_en is low in use; its moves are timed in mode shift
set_case_analysis 0 [port_list scan_en]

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

# samples
set samples [port_list smp_valid smp_h_i* smp_h_q* smp_v_i* smp_v_q*]
set_input_delay {*}$core -max 2.7 $samples
set_input_delay {*}$core -min 0.0 $samples

# decisions
set decisions [port_list dec_valid dec_h_* dec_v_*]
set_output_delay {*}$core -max 3.75 $decisions
set_output_delay {*}$core -min 0.0 $decisions

# coefficient stream
set_input_delay {*}$core -max 3.4 [port_list cfx_ready]
set_input_delay {*}$core -min 0.0 [port_list cfx_ready]
set coefficients [port_list cfx_valid cfx_last cfx_data*]
set_output_delay {*}$core -max 3.4 $coefficients
set_output_delay {*}$core -min 0.0 $coefficients

# register ring
set_input_delay {*}$ring -max 20.0 [port_list ring_in ring_frame]
set_input_delay {*}$ring -min 0.0 [port_list ring_in ring_frame]
set_output_delay {*}$ring -max 20.0 [port_list ring_out]
set_output_delay {*}$ring -min 0.0 [port_list ring_out]

# test and scan at half the period: chains 0 to 6 on clk, chain 7 on ring_clk
set half_core [expr {0.5 * $core_period}]
set half_ring [expr {0.5 * $ring_period}]
set core_inputs [port_list test_mode scan_en scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] \
    scan_in\[4\] scan_in\[5\] scan_in\[6\]]
set core_outputs [port_list scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] \
    scan_out\[5\] scan_out\[6\]]
set_input_delay {*}$core -max $half_core $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $half_core $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max $half_ring [port_list scan_in\[7\]]
set_input_delay {*}$ring -min 0.0 [port_list scan_in\[7\]]
set_output_delay {*}$ring -max $half_ring [port_list scan_out\[7\]]
set_output_delay {*}$ring -min 0.0 [port_list scan_out\[7\]]

# resets
set_input_delay {*}$core -max $half_core [port_list rst_n]
set_input_delay {*}$core -min 0.0 [port_list rst_n]
set_input_delay {*}$ring -max $half_ring [port_list ring_rst_n]
set_input_delay {*}$ring -min 0.0 [port_list ring_rst_n]
# rst_n is asserted asynchronously and released through a synchronizer on clk: its reach is bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [port_list rst_n]
# rst_n has no hold relation to clk, since its release is synchronized
set_false_path -hold -from [port_list rst_n]
# ring_rst_n is asserted asynchronously and released through a synchronizer on ring_clk: bounded to one ring period
set_max_delay -ignore_clock_latency $ring_period -from [port_list ring_rst_n]
# ring_rst_n has no hold relation to ring_clk, since its release is synchronized
set_false_path -hold -from [port_list ring_rst_n]

# clock crossing
# clk and ring_clk are asynchronous. Every path between them ends on a two-stage synchronizer or on a
# word that the handshake holds still, so each direction is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# the ring to core direction, bounded the same way
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same for the ring to core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
