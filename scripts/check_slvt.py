#!/usr/bin/env python3
# =============================================================================
# check_slvt.py
# SLVT share of the standard cells
# =============================================================================
"""Count standard cells by threshold voltage in a DEF or a flat netlist.

The share is taken over the standard cells that hold logic: tap, filler and
decap cells are left out (they have no function and would dilute the share),
and so are the macros. Tie cells, clock-tree and repair buffers count.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import NetlistError, read_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CountError(Exception):
    pass


def def_masters(path):
    """Master of every component in the COMPONENTS section of a DEF."""
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise CountError(f"{path}:{number}: cannot read {line.strip()!r}")
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise CountError(f"{path}:{number}: cannot read {line.strip()!r}")
                masters.append(words[2])
    if declared is None:
        raise CountError(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        raise CountError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="flat structural netlist")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--limit-pct", type=float, default=28.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    try:
        if args.def_file:
            masters = def_masters(args.def_file)
        else:
            masters = [instance.cell for instance in read_netlist(args.netlist, args.top).instances]
    except (OSError, NetlistError, CountError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            macros[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical[VT_NAMES[match.group(1)]] += 1
        else:
            by_vt[VT_NAMES[match.group(1)]] += 1

    counted = sum(by_vt.values())
    if counted == 0:
        print("SLVT FAIL: no standard cell found")
        return 1
    share = 100.0 * by_vt["SLVT"] / counted
    share_with_physical = 100.0 * (by_vt["SLVT"] + physical["SLVT"]) / (counted + sum(physical.values()))

    print(f"{'Vt':<6}{'cells':>9}{'share':>9}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:<6}{by_vt[vt]:>9}{100.0 * by_vt[vt] / counted:>8.2f}%")
    print(f"{'all':<6}{counted:>9}")
    print(f"left out: {sum(physical.values())} tap, filler and decap cells, "
          f"{sum(macros.values())} macros ({len(macros)} kinds)")
    print(f"SLVT share with tap, filler and decap cells counted: {share_with_physical:.2f}%")
    print(f"FIGURE slvt_share_pct {share:.2f}")

    if share > args.limit_pct:
        print(f"SLVT FAIL: {share:.2f}% of {counted} cells, over {args.limit_pct:g}%")
        return 1
    print(f"SLVT PASS: {share:.2f}% of {counted} cells, limit {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
