#!/usr/bin/env python3
# =============================================================================
# ci_steps.py
# Run the continuous-integration steps and summarise them
# =============================================================================

import os
import pathlib
import subprocess
import sys
import threading
import time

root = pathlib.Path(__file__).resolve().parent.parent
logs = root / "build" / "ci"
logs.mkdir(parents=True, exist_ok=True)

# The layout runs at a fixed 8 threads, the count that the recorded layouts
# were built at, since the router's result depends on it
threads = int(os.environ.get("THREADS", "14"))
flow_threads = 8
function_threads = max(2, threads - flow_threads)

# Two lanes side by side: the RTL checks, and the layout with its checks.
# Within a lane a step may need an earlier one's result, so a lane stops at
# its first failure.
lanes = {
    "function": [
        ("model",       "make model-test"),
        ("function",    f"make function THREADS={function_threads}"),
        ("four-state",  "make check-four-state"),
        ("mutants",     f"make mutants THREADS={function_threads}"),
    ],
    "layout": [
        ("synthesis",   f"make synth FLOW_THREADS={flow_threads}"),
        ("placement",   f"make place FLOW_THREADS={flow_threads}"),
        ("floorplan",   "make check-floorplan"),
        ("early",       f"make early FLOW_THREADS={flow_threads}"),
        ("clock-tree",  f"make cts FLOW_THREADS={flow_threads}"),
        ("routing",     f"make route FLOW_THREADS={flow_threads}"),
        ("final",       f"make final FLOW_THREADS={flow_threads}"),
        ("equivalence", f"make equivalence FLOW_THREADS={flow_threads}"),
        ("layout",      "make check-layout"),
        ("scan",        "make check-scan"),
        ("netlist",     "make check-four-state-netlist FOUR_STATE_NETLIST=build/reasm/final/reasm.v"),
        ("slvt",        "make check-slvt"),
    ],
}

results = []
lock = threading.Lock()


def run_lane(name, steps):
    for step, command in steps:
        log = logs / f"{step}.log"
        start = time.time()
        with log.open("w") as out:
            result = subprocess.run(command, shell=True, cwd=root, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        with lock:
            print(f"{verdict}  {name:8s} {step:12s} {seconds:7.0f} s  {command}", flush=True)
            results.append((step, verdict))
            if result.returncode != 0:
                tail = log.read_text(errors="replace").splitlines()[-40:]
                print("\n".join("    " + line for line in tail), flush=True)
        if result.returncode != 0:
            with lock:
                for skipped, _ in steps[steps.index((step, command)) + 1:]:
                    print(f"SKIP  {name:8s} {skipped:12s} after the failure above", flush=True)
                    results.append((skipped, "SKIP"))
            return


workers = [threading.Thread(target=run_lane, args=(name, steps)) for name, steps in lanes.items()]
for worker in workers:
    worker.start()
for worker in workers:
    worker.join()

passed = [step for step, verdict in results if verdict == "PASS"]
failed = [step for step, verdict in results if verdict != "PASS"]
print(f"ci: {len(passed)} passed, {len(failed)} failed or skipped")
sys.exit(1 if failed else 0)
