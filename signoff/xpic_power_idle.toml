# Idle: the quiet gap between the two streams, as the testbench marks it
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
