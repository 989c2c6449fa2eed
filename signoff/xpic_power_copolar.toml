# Co-polar only: the stream after the preload through the ring, before the drain and the tap reads
[power]
workload = "test=copolar"
from_ns = 76000
to_ns = 135000
