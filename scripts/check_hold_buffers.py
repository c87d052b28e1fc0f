#!/usr/bin/env python3

import argparse
import collections
import os
import sys

from openroad_check import Report, run_openroad

# LIMITS
HOLD_SHARE = 0.10          # hold cells, below this share of the cell area
SRAM_SHARE = 0.065         # hold cells on SRAM inputs, at most this share

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_cells.tcl")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold cells in a database.")
    parser.add_argument("database")
    parser.add_argument("--work", default="build/checks/hold_buffers")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    report = Report("hold buffer check")
    print("database %s" % arguments.database)
    data, reason = run_openroad(SCRIPT, {"CHECK_ODB": os.path.abspath(arguments.database)},
                                arguments.work, "hold_cells", arguments.timeout)
    if data is None:
        report.unmeasured("hold cells", reason)
        return report.verdict()

    cell_area = data["cell_area"]
    repair = [cell for cell in data["hold"] if cell["kind"] == "repair"]
    flow = [cell for cell in data["hold"] if cell["kind"] == "flow"]
    sram = [cell for cell in data["hold"] if cell["sram"]]
    report.figure("standard cells: %d, %.0f um2 (fill and decap left out)" % (data["cells"], cell_area))
    for label, group in (("hold repair cells (hold<N>)", repair), ("flow delay cells (dly_*)", flow)):
        masters = collections.Counter(cell["master"] for cell in group)
        report.figure("%s: %d, %.0f um2, %s" % (label, len(group), sum(cell["area"] for cell in group),
                      ", ".join("%s %d" % item for item in sorted(masters.items())) or "none"))

    # A final database without any hold<N> cell means the repair's naming has changed, and the
    # hold cells can then no longer be told from the others.
    if not repair or cell_area <= 0:
        report.unmeasured("hold area", "no cell named hold<N> in the database")
        return report.verdict()

    hold_area = sum(cell["area"] for cell in repair + flow)
    report.item("hold area", hold_area < HOLD_SHARE * cell_area,
                "%.0f um2, %.2f%% of the cell area (limit under %.0f%%)"
                % (hold_area, 100 * hold_area / cell_area, 100 * HOLD_SHARE))
    sram_area = sum(cell["area"] for cell in sram)
    report.item("SRAM delay cells", sram_area <= SRAM_SHARE * cell_area,
                "%d cells before %d SRAM input pins, %.0f um2, %.2f%% of the cell area (limit %.1f%%)"
                % (len(sram), data["sram_pins"], sram_area, 100 * sram_area / cell_area, 100 * SRAM_SHARE))
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
