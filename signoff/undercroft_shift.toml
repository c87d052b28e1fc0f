include = "signoff/undercroft.common.toml"
name = "undercroft-shift"

design = "design.json"

# FILES
# A scratch run's folder can be given with -D results=FOLDER.
[vars]
results = "build/undercroft"

[files]
synth = "$results/1_synth.v"
odb = "$results/10_final.odb"
gds = "$results/10_final.gds"

# POWER
# Every group shifts the toggling pattern of the bench's shift run once its chains are full.
[power]
workload = "test=shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
mode = "shift"
