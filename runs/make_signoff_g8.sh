#!/bin/bash
# Writes runs/signoff_g8.txt and runs/worst_paths_g8.txt from run G8's make signoff, release run
# and hand-off logs (under RUN_ROOT: the clone trackR3 and the files g8_*), through
# runs/make_signoff_record.sh.
LOG_PREFIX=g8 exec bash runs/make_signoff_record.sh g8 trackR3 \
    "Run G8 (release 1.2): \`make signoff\` in a clean checkout with an empty build folder, started at" \
    "commit ca663a2 and stopped by hand 16 minutes into the ECO, then moved forward to commit ffd1dee" \
    "(the slew pass after the antenna rounds) and run again from the ECO, then, after the second" \
    "attempt's routing and DRC failures, to commit 0a034b1 (a last routing after an extraction) and" \
    "run again from the ECO, the earlier stages up to date by content hash in the same build folder;" \
    "then \`make handoff HANDOFF_DEPENDS=\` on its database, and the release run on the same database" \
    "in the same clone after the record figures were committed (commit ad03c30)."
