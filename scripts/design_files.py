#!/usr/bin/env python3
# =============================================================================
# design_files.py
# Print the RTL file list of design.json
# =============================================================================

import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
print(" ".join(design["files"]))
