#!/bin/bash
# Writes runs/signoff_g14.txt and runs/worst_paths_g14.txt from run G14's make signoff (under RUN_ROOT:
# the checkout main and the files g14_*), through runs/make_signoff_record.sh.
LOG_PREFIX=g14 exec bash runs/make_signoff_record.sh g14 main \
    "Run G14 (release 1.5): \`make signoff\` in the working checkout with an empty build folder, from" \
    "synthesis, at commit 4dc7fe8 (the core ring's TopMetal2 rails 5 um apart from eead7fd, the ECO's" \
    "incremental routes from bfd093f); its check-rmw step ran at ef131df, whose bench checks share" \
    "one Verilator build."
