#!/usr/bin/env python3
# =============================================================================
# ci_steps.py
# Run the continuous-integration steps and summarise them
# =============================================================================

import pathlib
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
logs = root / "build" / "ci"
logs.mkdir(parents=True, exist_ok=True)

# Steps in order; a later step may need an earlier one's result
steps = [
    ("model",       "make model-test"),
    ("function",    "make function"),
    ("synthesis",   "make synth"),
    ("placement",   "make place"),
    ("floorplan",   "make check-floorplan"),
    ("early",       "make early"),
    ("equivalence", "make equivalence"),
]

passed = []
failed = []
for name, command in steps:
    log = logs / f"{name}.log"
    start = time.time()
    with log.open("w") as out:
        result = subprocess.run(command, shell=True, cwd=root, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict}  {name:12s} {seconds:7.0f} s  {command}", flush=True)
    if result.returncode == 0:
        passed.append(name)
    else:
        failed.append(name)
        tail = log.read_text(errors="replace").splitlines()[-40:]
        print("\n".join("    " + line for line in tail), flush=True)

print(f"ci: {len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
