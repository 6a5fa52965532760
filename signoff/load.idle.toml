# Idle link: trained and up, the switch ready and holding credits, no data
[power]
workload = "test=idle_link"
from_ns = "idle_window_start_ns"
to_ns = "idle_window_end_ns"
