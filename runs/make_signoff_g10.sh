#!/bin/bash
# Writes runs/signoff_g10.txt and runs/worst_paths_g10.txt from run G10's make signoff (under RUN_ROOT:
# the checkout main and the files g10_*), through runs/make_signoff_record.sh.
LOG_PREFIX=g10 exec bash runs/make_signoff_record.sh g10 main \
    "Run G10 (release 1.4): \`make signoff\` in the working checkout with an empty build folder, from" \
    "synthesis, on the RTL whose sequencer start waits for the frame under way (the flow to the ECO" \
    "started at commit 1e14c39, make signoff at commit 79e6c9a with the fix stage's clock steps; the RTL," \
    "flow and constraints are the same at the commit of this record)."
