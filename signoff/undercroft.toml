include = "signoff/undercroft.common.toml"

# POWER
# The functional peak is the last scan pulse of a sweep while the previous phase frame is still leaving.
[power]
workload = "test=workload"
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"
mode = "func"
