# Tippet-XPIC receiver: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size, as a ceiling: twice the estimate of about 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# port budgets in functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["cfx_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_in", "ring_frame", "ring_out"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan ports, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained throughput and latency from the workload
[[goal]]
figure = "bench_cycles_per_symbol"
max = 12.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 19.0

# outline frozen with the RTL: 2196.48 by 1466.64 um at 53% utilization of the L-shaped core; it never grows
[[goal]]
figure = "die_area_um2"
max = 3221446.0
