name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,bench_idle_end_ns,76455
xpic,bench_idle_start_ns,46455
xpic,bench_latency_cycles,9
xpic,bench_stream_end_ns,179115
xpic,bench_stream_start_ns,15315
xpic,cell_area_um2,833356
xpic,core_area_um2,3.14252e+06
xpic,die_area_um2,3.22145e+06
xpic,excepted_endpoints,23862
xpic,exceptions,19
xpic,hold_slack_ns,0.071654
xpic,max_delays_ns,97.5
xpic,period_ns,7.5
xpic,power_mw,83.8338
xpic,setup_slack_ns,0.519231
xpic,synth_cells,40610
xpic,timed_endpoints,37710
xpic,wire_length_um,3.093e+06
xpic_monitor,bench_cycles_per_symbol,12
xpic_monitor,bench_idle_end_ns,76455
xpic_monitor,bench_idle_start_ns,46455
xpic_monitor,bench_latency_cycles,9
xpic_monitor,bench_stream_end_ns,181612
xpic_monitor,bench_stream_start_ns,17812.5
xpic_monitor,cell_area_um2,853314
xpic_monitor,core_area_um2,3.14252e+06
xpic_monitor,die_area_um2,3.22145e+06
xpic_monitor,excepted_endpoints,24746
xpic_monitor,exceptions,19
xpic_monitor,hold_slack_ns,0.070864
xpic_monitor,max_delays_ns,97.5
xpic_monitor,period_ns,7.5
xpic_monitor,power_mw,84.1753
xpic_monitor,setup_slack_ns,0.500081
xpic_monitor,synth_cells,41208
xpic_monitor,timed_endpoints,38773
xpic_monitor,wire_length_um,3.18423e+06
