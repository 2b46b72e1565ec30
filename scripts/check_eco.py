#!/usr/bin/env python3
# =============================================================================
# check_eco.py
# ECO limits against the frozen routed layout
# =============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_OUTPUTS = {"Y", "GCLK"}


class CheckError(Exception):
    pass


@dataclass
class Layout:
    components: dict = field(default_factory=dict)   # name -> (master, status, x, y, orientation)
    nets: dict = field(default_factory=dict)         # name -> (use, [(inst, pin)])


def read_def(path):
    layout = Layout()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if len(words) < 3:
                    raise CheckError(f"{path}: component line not understood: {line.strip()}")
                status, x, y, orientation = (match.groups() if match else ("UNPLACED", 0, 0, "N"))
                layout.components[words[1]] = (words[2], status, int(x), int(y), orientation)
            elif section == "NETS":
                if words[0] == "-":
                    current = [words[1], None, [], True]
                    layout.nets[words[1]] = current
                    words = words[2:]
                if current is None or not current[3]:
                    if words[-1] == ";":
                        current = None
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        current[2].append((words[index + 1], words[index + 2]))
                        index += 4
                        continue
                    if word == "+":
                        if index + 2 < len(words) and words[index + 1] == "USE":
                            current[1] = words[index + 2]
                        current[3] = False
                        break
                    if word == ";":
                        current[3] = False
                        break
                    index += 1
                if words[-1] == ";":
                    current = None
    if not layout.components or not layout.nets:
        raise CheckError(f"{path}: no COMPONENTS or NETS section read")
    return layout


def read_chains(path):
    lengths = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                if len(words) != 5:
                    raise CheckError(f"{path}: chain line not understood: {line.strip()}")
                lengths.append(int(words[4]))
    if not lengths:
        raise CheckError(f"{path}: no chain read")
    return lengths


def is_macro(master):
    return master.startswith("fake")


def clock_cells(layout):
    """Cells that drive a clock net, and the clock nets."""
    cells = {}
    nets = {}
    for name, (use, pins, _open) in ((n, (v[1], v[2], v[3])) for n, v in layout.nets.items()):
        if use != "CLOCK":
            continue
        nets[name] = sorted(pins)
        for inst, pin in pins:
            if inst != "PIN" and pin in CLOCK_OUTPUTS and inst in layout.components:
                master, status, x, y, orientation = layout.components[inst]
                cells[inst] = (master, x, y, orientation)
    return cells, nets


def check(frozen, eco, chains, max_added, max_moved_fraction, chain_spread):
    failures = []
    figures = {}

    def logic(layout):
        return {name: value for name, value in layout.components.items() if not FILL.match(value[0])}

    frozen_cells = logic(frozen)
    eco_cells = logic(eco)
    added = sorted(set(eco_cells) - set(frozen_cells))
    removed = sorted(set(frozen_cells) - set(eco_cells))
    moved = sorted(name for name in set(frozen_cells) & set(eco_cells)
                   if frozen_cells[name][2:] != eco_cells[name][2:])
    resized = sorted(name for name in set(frozen_cells) & set(eco_cells)
                     if frozen_cells[name][0] != eco_cells[name][0])
    limit = max_moved_fraction * len(frozen_cells)
    figures.update(frozen_instances=len(frozen_cells), cells_added=len(added), cells_removed=len(removed),
                   instances_moved=len(moved), cells_resized=len(resized), moved_limit=limit)
    if len(added) > max_added:
        failures.append(f"{len(added)} cells added, over {max_added}")
    if len(moved) >= limit:
        failures.append(f"{len(moved)} instances moved, not under {limit:.0f}")

    # Macros
    frozen_macros = {name: value for name, value in frozen.components.items() if is_macro(value[0])}
    eco_macros = {name: value for name, value in eco.components.items() if is_macro(value[0])}
    if not frozen_macros:
        failures.append("the frozen layout has no macro")
    for name in sorted(set(frozen_macros) | set(eco_macros)):
        if frozen_macros.get(name) != eco_macros.get(name):
            failures.append(f"macro {name} changed: {frozen_macros.get(name)} -> {eco_macros.get(name)}")
    figures["macros"] = len(frozen_macros)

    # Clock tree
    frozen_clock_cells, frozen_clock_nets = clock_cells(frozen)
    eco_clock_cells, eco_clock_nets = clock_cells(eco)
    if not frozen_clock_cells:
        failures.append("the frozen layout has no clock net")
    for name in sorted(set(frozen_clock_cells) | set(eco_clock_cells)):
        if frozen_clock_cells.get(name) != eco_clock_cells.get(name):
            failures.append(f"clock cell {name} changed: {frozen_clock_cells.get(name)} -> {eco_clock_cells.get(name)}")
    for name in sorted(set(frozen_clock_nets) | set(eco_clock_nets)):
        if name not in frozen_clock_nets or name not in eco_clock_nets:
            failures.append(f"clock net {name} added or removed")
            continue
        lost = set(frozen_clock_nets[name]) - set(eco_clock_nets[name])
        if lost:
            failures.append(f"clock net {name} lost sinks: {sorted(lost)[:3]}")
    figures.update(clock_cells=len(frozen_clock_cells), clock_nets=len(frozen_clock_nets))

    # New flip-flops on existing leaves
    leaves = {name for name, pins in frozen_clock_nets.items()
              if any(pin == "CLK" and inst in frozen.components and REGISTER.match(frozen.components[inst][0])
                     for inst, pin in pins)}
    new_flops = [name for name in added if REGISTER.match(eco_cells[name][0])]
    clock_of = {}
    for net, (use, pins, _open) in ((n, (v[1], v[2], v[3])) for n, v in eco.nets.items()):
        for inst, pin in pins:
            if pin == "CLK":
                clock_of[inst] = net
    for name in new_flops:
        net = clock_of.get(name)
        if net is None:
            failures.append(f"new flip-flop {name} has no clock")
        elif net not in leaves:
            failures.append(f"new flip-flop {name} is clocked by {net}, which is no leaf net of the frozen tree")
    figures["new_flops"] = len(new_flops)

    # Chains
    shortest, longest = min(chains), max(chains)
    figures.update(chains=len(chains), chain_min=shortest, chain_max=longest)
    if longest > shortest * (1 + chain_spread):
        failures.append(f"chains of {shortest} to {longest} flip-flops differ by more than {chain_spread:.0%}")
    return figures, failures, {"added": added, "removed": removed, "moved": moved, "new_flops": new_flops}


def main(argv=None):
    parser = argparse.ArgumentParser(description="ECO limits against the frozen routed layout")
    parser.add_argument("--frozen", required=True, help="frozen final DEF")
    parser.add_argument("--eco", required=True, help="ECO final DEF")
    parser.add_argument("--chains", required=True, help="chain report of the ECO layout")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved", type=float, default=0.01, help="fraction of the frozen instances")
    parser.add_argument("--chain-spread", type=float, default=0.10)
    parser.add_argument("--list", help="file for the names of added, removed and moved cells")
    args = parser.parse_args(argv)

    try:
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        chains = read_chains(args.chains)
        figures, failures, names = check(frozen, eco, chains, args.max_added, args.max_moved, args.chain_spread)
    except (OSError, CheckError) as error:
        print(f"ECO CHECK FAIL: {error}")
        return 1

    for key, value in figures.items():
        print(f"{key:20} {value:.0f}" if isinstance(value, float) else f"{key:20} {value}")
    if args.list:
        with open(args.list, "w") as handle:
            for kind, items in names.items():
                for item in items:
                    handle.write(f"{kind} {item}\n")
    for failure in failures:
        print(f"miss: {failure}")
    print("ECO CHECK FAIL" if failures else "ECO CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
