"""Prints the path of least slack of a sign-off timing report, one line: mode, corner, check, slack,
startpoint and endpoint. Used by the run record scripts in runs/."""
import re
import sys

report, mode, corner, check = sys.argv[1:]
best = None
start = end = None
for line in open(report):
    match = re.match(r"^Startpoint: (\S+)", line)
    if match:
        start = match.group(1)
        continue
    match = re.match(r"^Endpoint: (\S+)", line)
    if match:
        end = match.group(1)
        continue
    match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
    if match:
        if start is None or end is None:
            sys.exit(f"{report}: slack line outside a path")
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, start, end)
        start = end = None
if best is None:
    sys.exit(f"{report}: no path parsed")
print(f"{mode:<8} {corner:<16} {check:<5} {best[0]:9.4f}  {best[1]} -> {best[2]}")
