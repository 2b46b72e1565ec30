#!/usr/bin/env python3
# =============================================================================
# eco_verify.py
# ECO netlist against the patched synthesis, by simulation
# =============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_netlist import (WIDTH, Design, EcoError, Simulator, endpoints,  # noqa: E402
                         read_directions, read_functions)

# Pins that scan stitching alone changes
SCAN_PINS = {"SE", "SI"}


def compare(layout, patched, simulator):
    """Endpoints whose simulated function differs, and those missing."""
    layout_points = endpoints(layout)
    patched_points = endpoints(patched)
    missing, differ = [], []
    for point, net in sorted(patched_points.items()):
        key, pin = point
        if pin == "CLK" or pin in SCAN_PINS or key == "port" and pin.startswith("scan_out"):
            continue
        if point not in layout_points:
            missing.append(point)
        elif simulator.value(layout, layout_points[point]) != simulator.value(patched, net):
            differ.append(point)
    return missing, differ, len(patched_points)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the ECO layout")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--seed", type=int, action="append", default=[],
                        help="random draw of the register and port values; each is run")
    args = parser.parse_args(argv)

    failed = False
    try:
        directions = read_directions(args.lef)
        functions = read_functions(args.liberty)
        for seed in args.seed or [1]:
            layout = Design(args.layout, directions, "layout")
            patched = Design(args.patched, directions, "patched")
            missing, differ, total = compare(layout, patched, Simulator(functions, seed=seed))
            print(f"seed {seed}: {total} endpoints, {WIDTH} patterns, {len(missing)} missing, {len(differ)} differ")
            for key, pin in missing[:20]:
                print(f"  missing {key} {pin}")
            for key, pin in differ[:20]:
                print(f"  differs {key} {pin}")
            failed |= bool(missing or differ)
    except EcoError as error:
        print(f"ECO VERIFY FAIL: {error}")
        return 1
    print("ECO VERIFY FAIL" if failed else "ECO VERIFY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
