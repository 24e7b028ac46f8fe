#!/usr/bin/env python3
# Design description of the patched copy
import json
import sys
from pathlib import Path

source, copy_dir, runs_file, out = sys.argv[1:5]
design = json.loads(Path(source).read_text())

# Point the RTL and the testbench at the patched copy
design["files"] = [f"{copy_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy_dir}/{name}" for name in design["bench"]["files"]]

# Take the bench runs of the ECO's testbench
runs = [line.strip() for line in Path(runs_file).read_text().splitlines()]
runs = [line for line in runs if line and not line.startswith("#")]
if not runs:
    sys.exit(f"design_json: no bench runs in {runs_file}")
design["bench"]["plusargs"] = runs

Path(out).write_text(json.dumps(design, indent=1) + "\n")
print(f"design_json: wrote {out} with {len(design['files'])} RTL files and {len(runs)} bench runs")
