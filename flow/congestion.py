#!/usr/bin/env python3
# ==============================================================================
# congestion.py
# Horizontal wires across the bank rows at global route
# ==============================================================================
"""Counts the global-route guides that cross upright cut lines on each
horizontal layer, in the south bank row, the middle band and the north bank
row, against the tracks that the band holds."""

import argparse
import re
import sys

HORIZONTAL_PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
BUFFER_MACRO = "fakeram7_256x256"


def read_guides(path):
    guides = []
    with open(path) as text:
        net = None
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in HORIZONTAL_PITCH:
                x0, y0, x1, y1 = (int(v) for v in words[:4])
                guides.append((net, words[4], x0, y0, x1, y1))
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--step", type=float, default=20.0)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    buffer_y = sorted({int(m.group(1)) for m in re.finditer(
        r"^\s*- \S+ %s \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)" % BUFFER_MACRO, text, re.M)})
    if len(buffer_y) < 2:
        print("congestion: no bank rows found in the DEF")
        return 1
    row = int(arguments.row_height * units)
    south = (buffer_y[0], buffer_y[0] + row)
    north = (buffer_y[-1], buffer_y[-1] + row)
    bands = [("south row", south), ("middle band", (south[1], north[0])), ("north row", north)]

    guides = read_guides(arguments.guides)
    step = int(arguments.step * units)
    cuts = list(range(die[0] + step, die[2], step))

    crossing = {}
    for net, layer, x0, y0, x1, y1 in guides:
        first = max(0, -(-(x0 - cuts[0]) // step))
        last = min(len(cuts) - 1, (x1 - 1 - cuts[0]) // step)
        for band, (_, (low, high)) in enumerate(bands):
            if y0 < high and y1 > low:
                for cut in range(first, last + 1):
                    crossing.setdefault((band, layer, cut), set()).add((net, y0))

    print(f"{'band':12s} {'layer':5s} {'tracks':>7s} {'mean':>7s} {'peak':>7s} {'peak %':>7s} {'at x um':>8s}")
    for band, (name, (low, high)) in enumerate(bands):
        for layer, pitch in HORIZONTAL_PITCH.items():
            tracks = (high - low) / units / pitch
            counts = [len(crossing.get((band, layer, cut), ())) for cut in range(len(cuts))]
            peak = max(counts)
            at = cuts[counts.index(peak)] / units
            mean = sum(counts) / len(counts)
            print(f"{name:12s} {layer:5s} {tracks:7.0f} {mean:7.0f} {peak:7d} {100 * peak / tracks:6.1f}% {at:8.1f}")
    print(f"Guides crossing upright cuts every {arguments.step:.0f} um; one per net and global-route cell row.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
