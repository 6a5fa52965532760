# Light load: a quarter of the flit slots carry data
[power]
workload = "test=light_load"
from_ns = "light_window_start_ns"
to_ns = "light_window_end_ns"
