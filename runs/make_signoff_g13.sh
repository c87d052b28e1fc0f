#!/bin/bash
# Writes runs/signoff_g13.txt and runs/worst_paths_g13.txt from run G13's make signoff (under RUN_ROOT:
# the checkout main and the files g13_*), through runs/make_signoff_record.sh.
LOG_PREFIX=g13 exec bash runs/make_signoff_record.sh g13 main \
    "Run G13 (release 1.5): \`make signoff\` in the working checkout with an empty build folder, from" \
    "synthesis, with the core ring's TopMetal2 rails 5 um apart (flow from commit eead7fd to the" \
    "detailed route, from commit bfd093f for the ECO and after; the bench of the commit that added" \
    "scripts/check_bench.py)."
