include = "signoff/undercroft.common.toml"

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
# The functional peak is the last scan pulse of a sweep while the previous phase frame is still leaving.
[power]
workload = "test=workload"
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"
mode = "func"

# DECKS
# DRC runs the kit's main rules, as a release does at this size (over 10,000 cells). With the
# extra rules, run G1's DRC took 3 h 15 min (and passed, runs/signoff_g1_drc.txt), and run G3's
# make signoff had still not reported DRC when its working session ended. The command prints this
# setting on every run.
[decks]
extra_rules = false
