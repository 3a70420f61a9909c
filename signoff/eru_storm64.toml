# Power and IR window: the flush storm over 64 destinations of eight descriptors each
[power]
from_ns = "storm64_start_ns"
to_ns = "storm64_end_ns"
