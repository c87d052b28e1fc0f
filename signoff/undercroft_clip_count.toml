include = "signoff/undercroft.common.toml"

# Release 1.3: the clip count added to release 1.2's routed chip (run G8) as a functional ECO. The
# design is the patched copy that make writes (eco/clip_count.mk), with its RTL, bench, model and
# vectors.
design = "build/clip_count/design.json"

# FILES
[vars]
results = "build/clip_count"

[files]
synth = "$results/1_synth.v"
odb = "$results/10_final.odb"
gds = "$results/10_final.gds"

# POWER
# The functional peak of the released configuration, on the patched bench's workload run.
[power]
workload = "test=workload +cases=build/clip_count/source/tests/cases"
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"
mode = "func"

# DECKS
# The kit's main rules, as for the released chip (signoff/undercroft.toml).
[decks]
extra_rules = false

# FROZEN
# The ECO starts from release 1.2's final database as make builds it, and may add cells but not
# move or remove a released one, nor change the pins, the outline or the clock tree. The added
# registers are new sinks of the tree, and the cells removed are the gates, repair buffers and
# antenna diodes of the changed registers' old cones, which drive nothing once the new cones are
# in; eco/clip_count/frozen_except.py writes both lists from the ECO's reports.
[frozen]
start = "build/undercroft/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO: the added registers of the clip count join the clock tree, and the old cones of the read data register drive nothing once the new cones are in, so their cells are removed"
# BEGIN GENERATED EXCEPT
except = []
# END GENERATED EXCEPT

# GOALS
[[goal]]
figure = "cells_moved"
max = 0                              # the released placement stays; new cells take free sites

[[goal]]
figure = "cells_added"
max = 1248                           # twice the change's 624 cells in the patched synthesis
# The change is the 80 new registers and the 544 gates of the changed registers' cones that the ECO
# takes from the patched synthesis (build/clip_count/reports/9_1_eco_cones.txt). The totals of the
# two synthesized netlists are no measure of it, since ABC restructures the whole netlist: the
# patched one has only 65 cells more. The factor of two leaves room for the buffers, delay cells
# and antenna diodes that the layout adds to the new nets.
