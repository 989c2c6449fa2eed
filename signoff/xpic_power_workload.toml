# Full load: the back-to-back stream as the testbench marks it, with the tap reads made during it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
