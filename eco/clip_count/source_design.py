"""Writes the design description that sign-off reads for the patched copy: its paths named from the
project's root, where sign-off runs the bench, and each bench run pointed at the copy's vectors."""
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
output = Path(sys.argv[2])
prefix = source.as_posix().rstrip("/") + "/"
design = json.loads((source / "design.json").read_text())

design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [args + " +cases=" + prefix + "tests/cases" for args in bench["plusargs"]]
design["model"] = prefix + design["model"]

output.write_text(json.dumps(design, indent=2) + "\n")
