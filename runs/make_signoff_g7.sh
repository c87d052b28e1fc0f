#!/bin/bash
# Writes runs/signoff_g7.txt and runs/worst_paths_g7.txt from run G7's make signoff, release run
# and hand-off logs (under RUN_ROOT: the clone trackR1 and the files r1_*), through
# runs/make_signoff_record.sh.
LOG_PREFIX=r1 exec bash runs/make_signoff_record.sh g7 trackR1 \
    "Run G7 (release 1.1): \`make signoff\` in a clean checkout with an empty build folder, started at" \
    "commit df959e4 and moved forward before the stages that the later commits touch (837c82c before" \
    "the final stage, 0973ae0 and then 0ac5fe1 before the ECO, whose first attempt was stopped by" \
    "hand, 253e43b before the sign-off command); then, side by side on its database, \`signoff run" \
    "signoff/undercroft.toml --release -j 8\` at commit 0903f57 (the record figures committed) and" \
    "\`make handoff HANDOFF_DEPENDS=\`."
