#!/usr/bin/env python3
# =============================================================================
# cycle_match.py
# Compare two RTL revisions cycle by cycle on one bench run
# =============================================================================
"""Build the bench on two revisions of the RTL and compare their outputs.

The bench folds every output of the block in every clk cycle into the
"output trace signature" line, and the egress beats into the "egress trace
signature" line. Two revisions match when the chosen run prints the same
signatures over the same number of cycles, the same FIGURE lines, and passes
on both. The base is a git revision; the new side is a revision or, by
default, the working tree.

Exit status: 0 when the revisions match, 1 when they differ, 2 when either
side could not be built or run, or printed no signature.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KEYS = (
    re.compile(r"^output trace signature .*$"),
    re.compile(r"^egress trace signature .*$"),
    re.compile(r"^FIGURE .*$"),
)


def export(revision, folder):
    """Write the files of a revision (or the working tree) into folder."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if revision == "WORKTREE":
        for name in ("design.json", "rtl", "macros", "tb"):
            source = ROOT / name
            if source.is_dir():
                shutil.copytree(source, folder / name)
            else:
                shutil.copy2(source, folder / name)
        return
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", revision, "design.json", "rtl", "macros", "tb"],
                             check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)


def build(folder, threads):
    """Build the bench of the exported tree with Verilator."""
    design = json.loads((folder / "design.json").read_text())
    bench = design["bench"]
    sources = list(design["files"]) + sorted(str(p.relative_to(folder)) for p in (folder / "macros").glob("*.sv"))
    sources += sorted(str(p.relative_to(folder)) for p in (folder / "tb" / "cells").glob("*.sv"))
    sources += list(bench["files"])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-j", str(threads), "--build-jobs", str(threads), "-Mdir", "obj", "-o", "bench"] + sources
    log = folder / "build.log"
    with log.open("w") as out:
        result = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode == 0, design


def run(folder, design, plusargs, timeout):
    """Run the bench once from the exported tree's root; return its lines."""
    period = design["clocks"][0]["period_ns"]
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, ["time-out"]
    lines = result.stdout.splitlines()
    (folder / "run.log").write_text(result.stdout + result.stderr)
    # Verilator's closing report follows the bench's last line
    passed = (result.returncode == 0 and any(line.strip() == "BENCH PASS" for line in lines)
              and not any("BENCH FAIL" in line for line in lines))
    return passed, lines


def figures(lines):
    """The compared lines of one run, in order."""
    return [line.strip() for line in lines if any(key.match(line.strip()) for key in KEYS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="git revision of the predecessor")
    parser.add_argument("--new", default="WORKTREE", help="git revision of the restructured RTL (default: working tree)")
    parser.add_argument("--plusargs", default="+test=workload", help="the bench run to compare")
    parser.add_argument("--out", default="build/cycle_match", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each run")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    results = {}
    for side, revision in (("base", args.base), ("new", args.new)):
        folder = out / side
        start = time.time()
        try:
            export(revision, folder)
        except (subprocess.CalledProcessError, FileNotFoundError) as error:
            print(f"cycle-match: cannot export {side} ({revision}): {error}")
            return 2
        built, design = build(folder, args.threads)
        if not built:
            print(f"cycle-match: {side} ({revision}) does not build; see {folder / 'build.log'}")
            return 2
        passed, lines = run(folder, design, args.plusargs, args.timeout)
        compared = figures(lines)
        seconds = time.time() - start
        print(f"{side:4s} {revision}: {'BENCH PASS' if passed else 'no BENCH PASS'}, {seconds:.0f} s")
        for line in compared:
            print(f"     {line}")
        if not passed:
            print(f"cycle-match: the {side} run does not pass; see {folder / 'run.log'}")
            return 2
        if not any(line.startswith("output trace signature") for line in compared):
            print(f"cycle-match: the {side} run prints no output trace signature")
            return 2
        results[side] = compared

    if results["base"] == results["new"]:
        print(f"cycle-match: MATCH on {args.plusargs}, every output in every cycle")
        return 0
    print(f"cycle-match: MISMATCH on {args.plusargs}")
    for base_line, new_line in zip(results["base"], results["new"]):
        if base_line != new_line:
            print(f"  base: {base_line}\n  new:  {new_line}")
    if len(results["base"]) != len(results["new"]):
        print(f"  base printed {len(results['base'])} compared lines, new {len(results['new'])}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
