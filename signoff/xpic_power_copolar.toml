# Co-polar only: the same stream and settings as the full load, with the co-polar-only bit set
[power]
workload = "test=copolar"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
