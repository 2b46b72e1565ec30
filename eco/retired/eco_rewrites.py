# =============================================================================
# eco_rewrites.py
# Late-source and OR-group rewrites of the ECO edit list
# =============================================================================
# These rewrites served the edit list of final-11 and ran in the build up to
# commit c40f9e3. The edit lists of final-12 have neither shape, so the build
# no longer runs them, and CI does not run their tests (test_eco_rewrites.py
# beside this file, which pytest runs by hand on this folder).

import gzip
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from eco_netlist import (BUFFER, SEQUENTIAL, EcoError, Patch, database_name,  # noqa: E402,F401
                         function_of)


def read_arrivals(path):
    """The frozen layout's arrival at each gate output, as
    eco_arrivals.tcl beside this file writes them: INSTANCE PIN PS."""
    arrivals = {}
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if len(words) != 3:
                    raise EcoError(f"arrivals {path}, line {number}: {line.strip()!r} is not INSTANCE PIN PS")
                arrivals[(words[0], words[1])] = float(words[2])
    except (OSError, ValueError) as error:
        raise EcoError(f"arrivals {path}: {error}")
    if not arrivals:
        raise EcoError(f"arrivals {path}: no arrival")
    return arrivals


def read_delays(liberty_paths):
    """A typical delay of each cell family: the mean, over its arcs and
    sizes, of the rise and fall delay at an input slew of 20 ps and a load of
    1.44 fF (the third entry of each table index)."""
    sums = defaultdict(lambda: [0.0, 0])
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell, table, rows = None, False, []
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                if re.match(r"\s*cell_(rise|fall)\s*\(", line):
                    table, rows = True, []
                    continue
                if table:
                    match = re.match(r'\s*(values\s*\(\s*)?"([^"]*)"', line)
                    if match:
                        rows.append(match.group(2))
                    elif re.match(r"\s*\);", line) or re.match(r"\s*}", line):
                        if len(rows) > 2 and cell:
                            values = [float(value) for value in rows[2].split(",")]
                            if len(values) > 2:
                                sums[cell][0] += values[2]
                                sums[cell][1] += 1
                        table = False
    if not sums:
        raise EcoError("no cell delays read from the Liberty files")
    return {cell: total / count for cell, (total, count) in sums.items()}


class RewritePatch(Patch):
    """The edit list's builder with the two rewrites."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.arrival_cache = {}
        self.delays = {}
        self.timed = {}

    # A late source on an OR gate whose one load is the B1 pin of a new
    # AND-OR gate (A1A2A3 + B1B2) is moved past both gates:
    #   AO(A, OR(late, rest), B2) = AO21(late, B2, AO(A, OR(rest), B2))
    # so the late net reaches the register through one gate. This costs one
    # cell, or none where one input is left beside the late one.
    # The late source for a register: of the new OR gates that reach the
    # register's data pin through new cells and moved frozen nets, the input
    # with the latest arrival (source_arrival)
    def edit_graph(self):
        """New cells' masters and pins, and the moved frozen nets, of the
        edit list as it stands."""
        masters, pins, moves = {}, defaultdict(dict), defaultdict(list)
        for line in self.lines:
            words = line.split()
            if words[0] == "cell":
                masters[words[1]] = words[2]
            elif words[0] == "pin" and words[1] in masters:
                pins[words[1]][words[2]] = words[3]
            elif words[0] == "move":
                moves[words[2]].append(words[1])
        return masters, pins, moves

    def register_target(self, register):
        target = self.frozen.registers.get(register)
        if target is None:
            raise EcoError(f"late source: no register {register} in the frozen netlist")
        return target.name

    def reaches(self, net, target, graph, seen):
        """A new net reaches the register's D through new cells or moved nets."""
        masters, pins, moves = graph
        if net in seen:
            return False
        seen.add(net)
        for words in (line.split() for line in self.lines):
            if words[0] == "pin" and words[3] == net and words[2] == "D" and \
                    words[1] == database_name(target):
                return True
        for cell, used in pins.items():
            if net in used.values() and self.reaches(f"new:eco_net_{cell[len('eco_'):]}", target, graph, seen):
                return True
        for frozen in moves.get(net, []):
            inst_name, pin = frozen[len("inst:"):].rsplit("/", 1)
            placed = self.layout.instances.get(inst_name.replace("\\", ""))
            if placed and any(load == (target, "D") for load in
                              self.layout_loads(self.layout.resolve(placed.pins[pin][0]))):
                return True
        return False

    def late_into(self, register):
        target = self.register_target(register)
        graph = self.edit_graph()
        masters, pins, moves = graph
        reaches = lambda net, seen: self.reaches(net, target, graph, seen)  # noqa: E731

        candidates = []
        for name, master in masters.items():
            if not re.match(r"^OR[2-5]x", master):
                continue
            if not reaches(f"new:eco_net_{name[len('eco_'):]}", set()):
                continue
            for source in pins[name].values():
                arrival = self.source_arrival(source, masters, pins)
                if arrival is not None:
                    candidates.append((arrival, source))
        if not candidates:
            raise EcoError(f"late source: no new OR gate with a timed input reaches {register}")
        return max(candidates)[1]

    def source_arrival(self, source, masters, pins, seen=None):
        """Arrival at a source of the edit list: a frozen net's from
        layout_arrival, a new gate's output as the latest of its inputs plus
        the typical delay of its family (read_delays); None for a tie or a
        port."""
        if source.startswith("inst:"):
            inst_name, pin = source[len("inst:"):].rsplit("/", 1)
            placed = self.layout.instances.get(inst_name.replace("\\", ""))
            return self.layout_arrival(placed.pins[pin][0]) if placed else None
        if not source.startswith("new:eco_net_"):
            return None
        cell = f"eco_{source[len('new:eco_net_'):]}"
        if cell not in masters:
            return None
        seen = set() if seen is None else seen
        if cell in seen:
            raise EcoError(f"late source: the new gate {cell} is on a loop")
        seen.add(cell)
        family = function_of(masters[cell])
        if family not in self.delays:
            raise EcoError(f"late source: no delay for the cell {masters[cell]} of {cell}")
        inputs = [self.source_arrival(each, masters, pins, seen) for each in pins[cell].values()]
        seen.discard(cell)
        return self.delays[family] + max((each for each in inputs if each is not None), default=0.0)

    def layout_loads(self, net):
        """Load pins of a layout net, through buffers."""
        found = []
        for inst_name, pin in self.layout.loads.get(net, []):
            inst = self.layout.instances[inst_name]
            if BUFFER.match(inst.cell):
                found += self.layout_loads(self.layout.resolve(inst.pins["Y"][0]))
            else:
                found.append((inst_name, pin))
        return found

    def layout_arrival(self, net):
        """Arrival at a layout net: the frozen layout's own timing where
        --arrivals gives it for the net's driver, else the latest sum of
        typical cell delays (read_delays) on a path from a register, port
        or macro."""
        driver = self.layout.driver.get(self.layout.resolve(net))
        if driver is not None and driver[0] != "port" and \
                (driver[0].replace("\\", ""), driver[1]) in self.timed:
            return self.timed[(driver[0].replace("\\", ""), driver[1])]
        arrival = self.arrival_cache
        start = self.layout.resolve(net)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in arrival:
                stack.pop()
                continue
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "port" or SEQUENTIAL.match(self.layout.instances[driver[0]].cell):
                arrival[net] = 0.0
                stack.pop()
                continue
            inst = self.layout.instances[driver[0]]
            inputs = [self.layout.resolve(nets[0]) for pin, nets in inst.pins.items()
                      if nets and self.layout.directions[inst.cell][pin] != "OUTPUT"]
            waiting = [each for each in inputs if each not in arrival]
            if waiting:
                stack += waiting
                continue
            family = function_of(inst.cell)
            if family not in self.delays:
                raise EcoError(f"late source: no delay for the cell {inst.cell} of {inst.name}")
            arrival[net] = self.delays[family] + max((arrival[each] for each in inputs), default=0.0)
            stack.pop()
        return arrival[start]

    def factor_late(self, late):
        lines = self.lines
        pins = defaultdict(dict)
        masters = {}
        for line in lines:
            words = line.split()
            if words[0] == "cell":
                masters[words[1]] = words[2]
            elif words[0] == "pin" and words[1] in masters:
                pins[words[1]][words[2]] = words[3]
        for name, master in masters.items():
            match = re.match(r"^OR([2-5])x\w+?_ASAP7_75t_(\w+)$", master)
            if not match or late not in pins[name].values():
                continue
            output = f"new:eco_net_{name[len('eco_'):]}"
            loads = [(cell, pin) for cell, used in pins.items() for pin, source in used.items() if source == output]
            if len(loads) != 1 or loads[0][1] != "B1" or "B2" not in pins[loads[0][0]] or \
                    not re.match(r"^AO(21|22|32|33)x", masters[loads[0][0]]) or \
                    sum(1 for line in lines if output in line.split()[2:]) != 1:
                continue
            gate = loads[0][0]
            rest = [source for pin, source in sorted(pins[name].items()) if source != late]
            # The smallest OR of the remaining inputs that the kit has (OR2
            # comes in x2 and up)
            or_master = next((f"OR{len(rest)}x{drive}_ASAP7_75t_{match.group(2)}" for drive in ("1", "2")
                              if f"OR{len(rest)}x{drive}_ASAP7_75t_{match.group(2)}" in self.layout.directions),
                             None) if len(rest) > 1 else None
            if or_master is None and len(rest) != 1:
                continue
            gate_net = f"new:eco_net_{gate[len('eco_'):]}"
            edited = []
            if or_master is None:
                # One input is left: it goes to B1 itself, and the OR gate's
                # cell and net become the AO21, so no cell is added
                factor, factor_net = name, f"eco_net_{name[len('eco_'):]}"
                for line in lines:
                    words = line.split()
                    if words[0] in ("cell", "pin") and words[1] == name or line == f"net {factor_net} {name} Y":
                        continue
                    if words[0] == "pin" and words[1] == gate and words[2] == "B1":
                        edited.append(f"pin {gate} B1 {rest[0]}")
                        continue
                    edited.append(" ".join(f"new:{factor_net}" if word == gate_net else word for word in words))
            else:
                number = len(self.new_cells) + 1
                factor, factor_net = f"eco_{number}", f"eco_net_{number}"
                for line in lines:
                    words = line.split()
                    if words[0] == "cell" and words[1] == name:
                        edited.append(f"cell {name} {or_master}")
                    elif words[0] == "pin" and words[1] == name:
                        continue
                    else:
                        edited.append(" ".join(f"new:{factor_net}" if word == gate_net else word for word in words))
                edited += [f"pin {name} {pin} {source}" for pin, source in zip("ABCD", rest)]
            edited += [f"cell {factor} AO21x1_ASAP7_75t_{match.group(2)}",
                       f"net {factor_net} {factor} Y",
                       f"pin {factor} A1 {late}",
                       f"pin {factor} A2 {pins[gate]['B2']}",
                       f"pin {factor} B {gate_net}"]
            self.lines = edited
            if factor != name:
                self.new_cells[f"factor:{late}"] = factor
            self.served[factor] = f"late {late}"
            return 1
        raise EcoError(f"late source {late} is on no OR gate that feeds an AND-OR gate's B1 alone")

    # An OR group of a new OR-AND gate (OA331 is (A1+A2+A3)(B1+B2+B3)C1)
    # that reaches the register and takes a new OR gate of one load on one of
    # its pins is rebuilt by arrival: its terms, gathered through the new OR
    # gates below it, go latest first onto the group's own pins, and the rest
    # onto one OR gate on the group's last pin, which takes the cell of the
    # one-load OR gate. An OR gate with other loads stays for them. The group
    # is the one with the latest term of those that reach the register. No
    # cell is added; an OR gate that is left without a load goes.
    def rebalance_group(self, register):
        target = self.register_target(register)
        graph = self.edit_graph()
        masters, pins, moves = graph
        outputs = {f"new:eco_net_{name[len('eco_'):]}": name for name in masters}
        uses = defaultdict(int)
        for line in self.lines:
            for word in line.split()[2:]:
                if word in outputs:
                    uses[word] += 1

        def is_or(source):
            return source in outputs and re.match(r"^OR[2-5]x", masters[outputs[source]])

        def terms(source):
            if not is_or(source):
                return [source]
            return [term for pin, each in sorted(pins[outputs[source]].items()) for term in terms(each)]

        def freed(source):
            """One-load OR gates on a group pin, and those below them."""
            if not is_or(source) or uses[source] != 1:
                return []
            return [outputs[source]] + [cell for each in pins[outputs[source]].values() for cell in freed(each)]

        candidates, seen = [], []
        for gate, master in masters.items():
            shape = re.match(r"^OA(\d+)x", master)
            if not shape or not self.reaches(f"new:eco_net_{gate[len('eco_'):]}", target, graph, set()):
                continue
            seen.append(gate)
            for group in "ABCD"[:len(shape.group(1))]:
                group_pins = sorted(pin for pin in pins[gate] if pin[0] == group)
                cells = [cell for pin in group_pins for cell in freed(pins[gate][pin])]
                if len(group_pins) < 2 or not cells:
                    continue
                gathered = []
                for pin in group_pins:
                    gathered += [term for term in terms(pins[gate][pin]) if term not in gathered]
                arrivals = {term: self.source_arrival(term, masters, pins) for term in gathered}
                if any(arrival is None for arrival in arrivals.values()):
                    seen[-1] += f" (group {group}: a term without arrival)"
                    continue
                candidates.append((max(arrivals.values()), gate, group, group_pins, cells, gathered, arrivals))
        if not candidates:
            # An earlier round's edit list may lack the gate: main() fails
            # only if the last round's does
            return {"register": register, "missing": f"no new OR-AND gate that reaches {register} takes a "
                                                      f"one-load OR gate (gates that reach it: {', '.join(seen) or 'none'})"}
        _, gate, group, group_pins, cells, gathered, arrivals = max(candidates)
        order = sorted(gathered, key=lambda term: -arrivals[term])
        direct, rest = order[:len(group_pins) - 1], order[len(group_pins) - 1:]
        if len(rest) > 5:
            raise EcoError(f"OR group of {gate}: {len(rest)} terms left for one OR gate")
        reused = cells[0]
        vt = re.match(r"^OR\dx\w+?_ASAP7_75t_(\w+)$", masters[reused]).group(1)
        edited = [line for line in self.lines
                  if not (line.split()[0] in ("cell", "pin") and line.split()[1] in cells[1:])
                  and not (line.split()[0] == "net" and line.split()[2] in cells[1:])
                  and not (line.split()[0] == "pin" and line.split()[1] in (gate, reused)
                           and (line.split()[1] == reused or line.split()[2] in group_pins))]
        if len(rest) == 1:
            # One term left: no OR gate is needed
            edited = [line for line in edited if not (line.split()[0] in ("cell", "net") and
                                                       (line.split()[1] == reused or line.split()[2] == reused))]
            cells, sources = cells, direct + rest
        else:
            edited = [f"cell {reused} OR{len(rest)}x{'2' if len(rest) == 2 else '1'}_ASAP7_75t_{vt}"
                      if line.split()[0] == "cell" and line.split()[1] == reused else line for line in edited]
            edited += [f"pin {reused} {pin} {term}" for pin, term in zip("ABCDE", rest)]
            cells, sources = cells[1:], direct + [f"new:eco_net_{reused[len('eco_'):]}"]
        edited += [f"pin {gate} {pin} {source}" for pin, source in zip(group_pins, sources)]
        self.lines = edited
        for key in [key for key, name in self.new_cells.items() if name in cells]:
            del self.new_cells[key]
        self.served[reused] = f"OR group of {gate}"
        return {"register": register, "gate": gate, "group": group, "direct": direct, "rest": rest, "removed": cells}

