#!/usr/bin/env python3
# =============================================================================
# register_diff.py
# Registers added or removed between two synthesized netlists
# =============================================================================

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def netlist_cells(path):
    registers = {}
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.groups()
            cells[cell] += 1
            if REGISTER_CELL.match(cell):
                # the suffix names the register's inferred type, which an
                # enable or reset of the revision may change
                base = name.lstrip("\\").split("$_")[0]
                registers[base] = cell
    return registers, cells


frozen_registers, frozen_cells = netlist_cells(sys.argv[1])
patched_registers, patched_cells = netlist_cells(sys.argv[2])
if not frozen_registers or not patched_registers:
    sys.exit("register_diff.py: no registers read")

added = sorted(set(patched_registers) - set(frozen_registers))
removed = sorted(set(frozen_registers) - set(patched_registers))

print(f"{'':24}{'frozen':>10}{'patched':>10}{'change':>10}")
for label, frozen, patched in (
    ("cells", sum(frozen_cells.values()), sum(patched_cells.values())),
    ("registers", len(frozen_registers), len(patched_registers)),
):
    print(f"{label:24}{frozen:>10}{patched:>10}{patched - frozen:>+10}")
print()
print(f"added registers: {len(added)}")
for name in added:
    print(f"  + {name}  {patched_registers[name]}")
print(f"removed registers: {len(removed)}")
for name in removed:
    print(f"  - {name}  {frozen_registers[name]}")
print()
print("cell types whose count changed:")
for cell in sorted(set(frozen_cells) | set(patched_cells)):
    change = patched_cells[cell] - frozen_cells[cell]
    if change:
        print(f"  {cell:32}{frozen_cells[cell]:>8}{patched_cells[cell]:>8}{change:>+8}")
