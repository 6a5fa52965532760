# Sustained load: the workload's traffic phase, without its set-up,
# training, drain and end checks
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
