#!/bin/bash
# Writes runs/signoff_g9.txt and runs/worst_paths_g9.txt from run G9's make signoff (under RUN_ROOT:
# the checkout main and the files g9_*), through runs/make_signoff_record.sh.
LOG_PREFIX=g9 exec bash runs/make_signoff_record.sh g9 main \
    "Run G9 (release 1.3): \`make signoff\` in the working checkout with an empty build folder, from" \
    "synthesis, on the RTL with the clip count and the four mends (the flow started at commit 990c419;" \
    "the RTL, flow and constraints are the same at the commit of this record)."
