include = "signoff/undercroft.common.toml"
name = "undercroft-shift"

# POWER
# Every group shifts the toggling pattern of the bench's shift run once its chains are full.
[power]
workload = "test=shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
mode = "shift"
