#!/usr/bin/env python3
# =============================================================================
# design_copy.py
# Point the patched tree's design description at its own files
# =============================================================================

import json
import pathlib
import sys

# Sign-off reads every path from the project's root, so the copy's RTL,
# testbench and model are named under the copy's folder. The plan, the
# constraints and the flow settings are shared with the frozen design.
copy = pathlib.Path(sys.argv[1])
design_file = copy / "design.json"
design = json.loads(design_file.read_text())

design["files"] = [str(copy / name) for name in design["files"]]
design["bench"]["files"] = [str(copy / name) for name in design["bench"]["files"]]
design["model"] = str(copy / design["model"])

for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not pathlib.Path(name).is_file():
        sys.exit(f"design_copy.py: {name} does not exist")

design_file.write_text(json.dumps(design, indent=2) + "\n")
