name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,bench_idle_end_ns,76455
xpic,bench_idle_start_ns,46455
xpic,bench_latency_cycles,9
xpic,bench_stream_end_ns,181612
xpic,bench_stream_start_ns,17812.5
xpic,cell_area_um2,847809
xpic,core_area_um2,3.14252e+06
xpic,die_area_um2,3.22145e+06
xpic,excepted_endpoints,24746
xpic,exceptions,19
xpic,hold_slack_ns,0.077005
xpic,max_delays_ns,97.5
xpic,period_ns,7.5
xpic,power_mw,83.5314
xpic,setup_slack_ns,0.638517
xpic,synth_cells,41581
xpic,timed_endpoints,38773
xpic,wire_length_um,3.14229e+06
