# Power and IR window: the flush storm over all 512 destinations, one descriptor each
[power]
from_ns = "storm512_start_ns"
to_ns = "storm512_end_ns"
