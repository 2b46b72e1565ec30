#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan and scan targets of the placed or routed block
# ==============================================================================
"""Holds a placed or routed DEF, the chain report and the flow's settings to
the floorplan and scan targets: outline and die area, keep-out, pin sides, macro
orientation, routing layers, scan flip-flops and chains, the SLVT share and
the starting utilisation.
Exits 1 on any miss."""

import argparse
import glob
import os
import re
import sys

MACRO_ORIENTS = {"N", "S", "FN", "FS"}
PIN_EDGE_EAST = {"FN", "S"}
NOT_CELL_AREA = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNCHRONIZER = re.compile(r"^(.*)\.(meta|q)\$")
OUTLINE_SLACK = 0.01
CHANNEL = 4.0
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.10
SLVT_SHARE = 28.0


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path, settings=None):
    """Plain 'export NAME = VALUE' lines of the flow's make files, with includes."""
    settings = {} if settings is None else settings
    base = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for line in open(path):
        line = line.split("#")[0].strip()
        included = re.match(r"include\s+\$\(PROJECT_DIR\)/(\S+)", line)
        if included:
            read_settings(os.path.join(base, included.group(1)), settings)
            continue
        setting = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if setting:
            settings[setting.group(1)] = setting.group(2).strip()
    return settings


def read_lef_sizes(platform):
    sizes, classes = {}, {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


ROUTE_START = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)(?: (\d+))?")
ROUTE_POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)")


def read_wires(kind, section, units):
    """Bounding box of each routed segment: special wires by their width,
    plain wires by their centre line."""
    wires = []
    for statement in re.split(r"(?=\b(?:ROUTED|NEW|FIXED|COVER)\b)", section):
        start = ROUTE_START.match(statement)
        if not start:
            continue
        layer = start.group(1)
        width = float(start.group(2)) / units if start.group(2) and kind == "SPECIALNETS" else 0.0
        body = statement[start.end():].split(" RECT ")[0].split(";")[0]
        points = []
        for point in ROUTE_POINT.findall(body):
            if not points and "*" in point:
                break
            x = points[-1][0] if point[0] == "*" else float(point[0]) / units
            y = points[-1][1] if point[1] == "*" else float(point[1]) / units
            points.append((x, y))
        if not points:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        wires.append((kind, layer, min(xs) - width / 2, min(ys) - width / 2,
                      max(xs) + width / 2, max(ys) + width / 2))
    return wires


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [],
              "wires": [], "chains": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units, y / units + 0.27))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        design["components"][words[1].replace("\\", "")] = (words[2], location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        boxes = []
        if place:
            px, py = float(place.group(1)), float(place.group(2))
            for layer, x0, y0, x1, y1 in layers:
                boxes.append((layer, (px + float(x0)) / units, (py + float(y0)) / units,
                              (px + float(x1)) / units, (py + float(y1)) / units))
        design["pins"][name.group(1)] = (use.group(1) if use else "SIGNAL", boxes)

    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (found.group(1).split(";") if found else []):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not box or "COMPONENT" in statement or "SOFT" in statement:
            continue
        layer = re.search(r"- LAYER (\w+)", statement)
        design["blockages"].append((layer.group(1) if layer else "PLACEMENT",
                                    *(float(v) / units for v in box.groups())))

    for kind in ("SPECIALNETS", "NETS"):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (kind, kind), text, re.M | re.S)
        if found:
            design["wires"].extend(read_wires(kind, found.group(1), units))

    found = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    for statement in (found.group(1).split(";") if found else []):
        if re.match(r"\s*- ", statement):
            ordered = re.search(r"\+ ORDERED(.*)", statement, re.S)
            design["chains"].append(len(re.findall(r"\(", ordered.group(1))) if ordered else 0)
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(location, size):
    x, y, orient = location
    return (x, y, x + size[0], y + size[1])


def core_and_keepout(design, settings):
    margin = float(settings["REASM_CORE_MARGIN"])
    side = float(settings["REASM_KEEPOUT"])
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    keepout = (core[2] - side, core[3] - side, x1, y1)
    return core, keepout


def cell_areas(design, sizes, classes):
    cells = macros = 0.0
    for master, _ in design["components"].values():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros += width * height
        elif not NOT_CELL_AREA.match(master):
            cells += width * height
    return cells, macros


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_outline(floorplan, placed, settings, sizes, classes, misses):
    core, keepout = core_and_keepout(floorplan, settings)
    side = float(settings["REASM_KEEPOUT"])
    width, height = core[2] - core[0], core[3] - core[1]
    free = width * height - side * side
    die = floorplan["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    fixed = [float(value) for value in settings["REASM_CORE_SIZE"].split()]
    limit = float(settings["REASM_DIE_AREA_MAX"])
    cells, macros = cell_areas(floorplan, sizes, classes)
    start = 100.0 * (cells + macros) / free
    cells, macros = cell_areas(placed, sizes, classes)
    now = 100.0 * (cells + macros) / free
    aspect = width / height
    print(f"outline: core {width:.3f} x {height:.3f} um, die {die_area:.0f} um2, aspect {aspect:.2f}")
    print(f"utilisation: {start:.2f}% at the floorplan, {now:.2f}% placed")
    target = float(settings["REASM_UTILISATION"])
    tolerance = float(settings["REASM_UTILISATION_TOLERANCE"])
    if abs(start - target) > tolerance:
        misses.append(f"utilisation {start:.2f}% at the floorplan, not within {tolerance:g} points of {target:g}%")
    if abs(width - fixed[0]) > OUTLINE_SLACK or abs(height - fixed[1]) > OUTLINE_SLACK:
        misses.append(f"core {width:.3f} x {height:.3f} um, not the fixed {fixed[0]:.3f} x {fixed[1]:.3f} um")
    if die_area > limit:
        misses.append(f"die area {die_area:.0f} um2 over {limit:.0f} um2")
    if not 0.75 <= aspect <= 1.33:
        misses.append(f"outline aspect {aspect:.2f} is not near square")


def check_keepout(design, settings, sizes, misses):
    _, keepout = core_and_keepout(design, settings)
    for name, (master, location) in design["components"].items():
        if location and overlaps(macro_box(location, sizes[master]), keepout):
            misses.append(f"keep-out holds {name} ({master})")
    for row in design["rows"]:
        if overlaps(row, keepout):
            misses.append(f"keep-out holds a row at y {row[1]:.2f}")
    for kind, layer, *box in design["wires"]:
        if layer in ("M1", "M2", "M3", "M4", "M5") and overlaps(box, keepout):
            misses.append(f"keep-out holds a {kind.lower()} wire on {layer}")
    for name, (use, boxes) in design["pins"].items():
        for layer, *box in boxes:
            low = layer in ("M1", "M2", "M3", "M4", "M5")
            if (low or use not in ("POWER", "GROUND")) and overlaps(box, keepout):
                misses.append(f"keep-out holds pin {name} on {layer}")
    covered = {b[0] for b in design["blockages"] if b[1] <= keepout[0] + 0.001 and b[2] <= keepout[1] + 0.001
               and b[3] >= keepout[2] - 0.001 and b[4] >= keepout[3] - 0.001}
    for layer in ("PLACEMENT", "M1", "M2", "M3", "M4", "M5"):
        if layer not in covered:
            misses.append(f"keep-out has no {layer.lower()} blockage")


def check_pins(design, settings, sizes, misses):
    core, keepout = core_and_keepout(design, settings)
    die = design["die"]
    row = sizes["fakeram7_256x256"][1]
    band = (core[1] + row, core[3] - row)
    sides = [(r"^s_axis_", "west"), (r"^m_axis_", "east"),
             (r"^(reg_|scan_|clk$|rst_n$)", "south")]
    counts = {"west": 0, "east": 0, "south": 0}
    for name, (use, boxes) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in sides if re.match(pattern, name)), None)
        if side is None:
            misses.append(f"pin {name} belongs to no interface")
            continue
        if not boxes:
            misses.append(f"pin {name} is not placed")
            continue
        _, x0, y0, x1, y1 = boxes[0]
        if side == "west":
            good = x0 <= die[0] + 0.01 and band[0] <= y0 and y1 <= band[1]
        elif side == "east":
            good = x1 >= die[2] - 0.01 and y1 <= keepout[1]
        else:
            good = y0 <= die[1] + 0.01
        counts[side] += 1
        if not good:
            misses.append(f"pin {name} is not on the {side} edge where the plan puts it")
    print("pins: {west} west, {east} east, {south} south".format(**counts))


def check_macros(design, settings, sizes, classes, misses):
    core, keepout = core_and_keepout(design, settings)
    macros = {n: macro_box(loc, sizes[m]) + (loc[2],) for n, (m, loc) in design["components"].items()
              if classes.get(m) == "BLOCK" and loc}
    for name, (x0, y0, x1, y1, orient) in macros.items():
        if orient not in MACRO_ORIENTS:
            misses.append(f"macro {name} is turned {orient}")
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            misses.append(f"macro {name} leaves the core")
        if orient in PIN_EDGE_EAST:
            facing = (x1, y0, x1 + CHANNEL, y1)
        else:
            facing = (x0 - CHANNEL, y0, x0, y1)
        if facing[0] < core[0] or facing[2] > core[2]:
            misses.append(f"macro {name} has its pins against the core's edge")
        for other, box in macros.items():
            if other != name and overlaps(facing, box[:4]):
                misses.append(f"macro {name} has its pins against {other}")
            if other < name and overlaps((x0, y0, x1, y1), box[:4]):
                misses.append(f"macros {name} and {other} overlap")
    print(f"macros: {len(macros)}, orientations {sorted({m[4] for m in macros.values()})}")


def check_layers(design, settings, misses):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != "M7":
        misses.append(f"the flow routes signals up to {top}, not M7")
    level = lambda layer: int(layer[1:]) if re.match(r"M\d+$", layer) else 99
    for name, (use, boxes) in design["pins"].items():
        for layer, *_ in boxes:
            if use in ("POWER", "GROUND") and layer != "M9":
                misses.append(f"supply pin {name} is on {layer}, not M9")
            if use not in ("POWER", "GROUND") and level(layer) > 7:
                misses.append(f"signal pin {name} is on {layer}, above M7")
    for kind, layer, *_ in design["wires"]:
        if kind == "NETS" and level(layer) > 7:
            misses.append(f"a signal wire lies on {layer}, above M7")
            break
    print(f"routing layers: signals up to {top}")


def check_scan(design, chains, misses):
    flops = {n: m for n, (m, _) in design["components"].items() if re.match(r"^(DFF|SDF)", m)}
    stages = {}
    for name in flops:
        found = SYNCHRONIZER.match(name)
        if found:
            stages.setdefault(found.group(1), set()).add(name)
    synchronizers = {n for prefix, names in stages.items()
                     if any(".meta$" in n for n in names) for n in names}
    plain = [n for n, m in flops.items() if not m.startswith("SDF") and n not in synchronizers]
    flops = {n for n, m in flops.items() if m.startswith("SDF")}
    print(f"scan flip-flops: {len(flops)} of {len(flops) + len(plain) + len(synchronizers)}, "
          f"{len(synchronizers)} synchronizer stages kept plain")
    for name in plain[:10]:
        misses.append(f"flip-flop {name} is no scan flip-flop")
    if len(plain) > 10:
        misses.append(f"and {len(plain) - 10} more flip-flops are no scan flip-flops")
    if chains is None:
        chains = [{"flops": [None] * count, "clocks": [], "latches": 0} for count in design["chains"]]
        if not chains:
            print("scan chains: not checked, the layout has none stitched yet and no chain report was given")
            return
    check_chains(chains, set(flops) - synchronizers, synchronizers, misses)


def read_chains(path):
    return read_chains_text(open(path).read())


def read_chains_text(text):
    """The chain report: chain, flop, latch, out and end lines."""
    chains = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                           "flops": [], "clocks": [], "latches": 0})
        elif words[0] == "flop":
            chains[-1]["flops"].append(words[2])
            if not chains[-1]["clocks"] or chains[-1]["clocks"][-1][0] != words[3]:
                chains[-1]["clocks"].append((words[3], chains[-1]["latches"]))
        elif words[0] == "latch":
            chains[-1]["latches"] += 1
    return chains


def check_chains(chains, scan_flops, synchronizers, misses):
    lengths = [len(chain["flops"]) for chain in chains]
    mean = sum(lengths) / len(lengths)
    print(f"scan chains: {len(chains)}, {min(lengths)} to {max(lengths)} flip-flops")
    if len(chains) != SCAN_CHAINS:
        misses.append(f"{len(chains)} scan chains, not {SCAN_CHAINS}")
    if max(lengths) > mean * (1 + CHAIN_BALANCE) or min(lengths) < mean * (1 - CHAIN_BALANCE):
        misses.append(f"scan chains of {min(lengths)} to {max(lengths)} flip-flops are not within 10%")
    if not chains[0]["clocks"]:
        return

    # Clocks: one chain may lead with the register port's flip-flops, behind a lockup latch
    mixed = [chain for chain in chains if len(chain["clocks"]) > 1]
    if len(mixed) > 1:
        misses.append(f"{len(mixed)} scan chains mix clocks, where one may")
    for chain in mixed:
        clocks = [clock for clock, _ in chain["clocks"]]
        if clocks != ["reg_clk", "clk"]:
            misses.append(f"scan chain {chain['index']} runs through clocks {' '.join(clocks)}")
        if chain["clocks"][1][1] < 1:
            misses.append(f"scan chain {chain['index']} changes clock without a lockup latch")

    # Every scan flip-flop once, no synchronizer stage
    seen = {}
    for chain in chains:
        for name in chain["flops"]:
            seen[name] = seen.get(name, 0) + 1
    twice = [name for name, count in seen.items() if count > 1]
    missing = sorted(scan_flops - set(seen))
    stages = sorted(set(seen) & synchronizers)
    if twice:
        misses.append(f"{len(twice)} flip-flops stand in two places of the chains, {twice[0]} first")
    if missing:
        misses.append(f"{len(missing)} scan flip-flops are in no chain, {missing[0]} first")
    if stages:
        misses.append(f"synchronizer stage {stages[0]} is in a scan chain")


def check_threshold_voltages(design, misses):
    cells = [m for m, _ in design["components"].values() if m.endswith(tuple("_ASAP7_75t_" + v for v in "L R SL".split()))
             and not NOT_CELL_AREA.match(m)]
    share = 100.0 * sum(1 for m in cells if m.endswith("_SL")) / max(len(cells), 1)
    print(f"SLVT: {share:.1f}% of {len(cells)} cells")
    if share > SLVT_SHARE:
        misses.append(f"SLVT takes {share:.1f}% of the cells, over {SLVT_SHARE:.0f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains", help="chain report of the scan stitching")
    arguments = parser.parse_args(argv)

    settings = read_settings(arguments.config)
    sizes, classes = read_lef_sizes(arguments.platform)
    placed = read_def(arguments.placed)
    floorplan = read_def(arguments.floorplan)

    misses = []
    check_outline(floorplan, placed, settings, sizes, classes, misses)
    check_keepout(placed, settings, sizes, misses)
    check_pins(placed, settings, sizes, misses)
    check_macros(placed, settings, sizes, classes, misses)
    check_layers(placed, settings, misses)
    check_scan(placed, read_chains(arguments.chains) if arguments.chains else None, misses)
    check_threshold_voltages(placed, misses)

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"floorplan check: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
