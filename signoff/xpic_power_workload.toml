# Full load: from the first symbols after start-up to the end of the stream, before the drain and
# the tap reads
[power]
workload = "test=workload"
from_ns = 20000
to_ns = 178000
