#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py
# Functional ECO edits from two synthesized netlists
# =============================================================================

import argparse
import gzip
import pathlib
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF|fake)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$")
LIMIT_DEFAULT = 150


class EcoError(Exception):
    pass


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
def read_directions(lef_paths):
    """Pin directions of every cell and macro in the LEF files."""
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise EcoError("no pin directions read from the LEF files")
    return directions


def function_of(cell):
    match = DRIVE.match(cell)
    return match.group(1) if match else cell


def register_name(name):
    """A register's name without the suffix of its inferred type."""
    return name.split("$_")[0]


def database_name(name):
    """The database escapes the brackets of an escaped Verilog name."""
    return name.replace("[", "\\[").replace("]", "\\]")


# -----------------------------------------------------------------------------
# Netlist graph
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, path, directions, label):
        try:
            self.module = read_netlist(path)
        except (OSError, NetlistError) as error:
            raise EcoError(f"{label} netlist {path}: {error}")
        self.label = label
        self.directions = directions
        self.instances = {inst.name: inst for inst in self.module.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = dict(self.module.aliases)
        for name, port in self.module.ports.items():
            for bit in port.bits(name):
                if port.direction == "input":
                    self.driver[bit] = ("port", bit)
        for inst in self.module.instances:
            pins = directions.get(inst.cell)
            if pins is None:
                raise EcoError(f"{label}: cell {inst.cell} of {inst.name} is in no LEF")
            inst.pins = self.pin_bits(inst, pins)
            for pin, nets in inst.pins.items():
                if pin not in pins:
                    raise EcoError(f"{label}: {inst.cell} has no pin {pin}")
                for net in nets:
                    net = self.resolve(net)
                    if pins[pin] == "OUTPUT":
                        self.driver[net] = (inst.name, pin)
                    else:
                        self.loads[net].append((inst.name, pin))
        self.registers = {}
        for inst in self.module.instances:
            if SEQUENTIAL.match(inst.cell):
                key = inst.name if inst.cell.startswith("fake") else register_name(inst.name)
                if key in self.registers:
                    raise EcoError(f"{label}: two registers named {key}")
                self.registers[key] = inst
        self.value_of = {}

    # Bus pins of macros, one entry a bit, as the LEF names them
    @staticmethod
    def pin_bits(inst, pins):
        bits = {}
        for pin, nets in inst.pins.items():
            if pin in pins or len(nets) <= 1 and f"{pin}[0]" not in pins:
                bits[pin] = nets
                continue
            width = len(nets)
            for index, net in enumerate(nets):
                bits[f"{pin}[{width - 1 - index}]"] = [net]
        return bits

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def input_pins(self, inst):
        pins = self.directions[inst.cell]
        return sorted(pin for pin in inst.pins if pins[pin] != "OUTPUT")

    def load_count(self, net):
        """Loads of a net, through buffers."""
        count = 0
        for inst_name, pin in self.loads.get(self.resolve(net), []):
            inst = self.instances[inst_name]
            if BUFFER.match(inst.cell):
                for output, nets in inst.pins.items():
                    if self.directions[inst.cell][output] == "OUTPUT" and nets:
                        count += self.load_count(nets[0])
            else:
                count += 1
        for name, port in self.module.ports.items():
            if port.direction == "output" and self.resolve(net) in port.bits(name):
                count += 1
        return count

    def through_buffers(self, net):
        net = self.resolve(net)
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            inst = self.instances[driver[0]]
            if not BUFFER.match(inst.cell):
                return net
            net = self.resolve(inst.pins["A"][0])
        raise EcoError(f"{self.label}: buffer chain without end at {net}")


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------
# Every net gets the values that it takes over WIDTH random patterns, with the
# same pattern at each port, constant and register or macro output of the same
# name in every netlist. Nets with equal values and equal supports are taken
# as equal; a net whose values differ surely computes another function.
WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Blocks of patterns and their bias: a one with probability 1/2, or with
# probability 2**-depth (ones False) or 1 - 2**-depth (ones True)
BIASES = [(1, False), (1, False), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True)]
BLOCK = WIDTH // len(BIASES)


def read_functions(liberty_paths):
    """Boolean function of each output pin, by cell family."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        raise EcoError("no cell functions read from the Liberty files")
    return functions


class Simulator:
    def __init__(self, functions, seed=1):
        self.functions = functions
        self.seed = seed
        self.leaves = {}

    def leaf_value(self, key):
        if key not in self.leaves:
            if key[0] == "const":
                self.leaves[key] = MASK if key[1] else 0
            else:
                generator = random.Random(f"{self.seed}:{key!r}")
                self.leaves[key] = self.biased(generator)
        return self.leaves[key]

    # A wide AND or OR of unbiased values is almost always 0 or 1, which
    # hides a change of one of its inputs. Each block of patterns therefore
    # sets the leaves with its own probability of a one.
    @staticmethod
    def biased(generator):
        value = 0
        for block, (depth, ones) in enumerate(BIASES):
            word = generator.getrandbits(BLOCK)
            for _ in range(depth - 1):
                word = word | generator.getrandbits(BLOCK) if ones else word & generator.getrandbits(BLOCK)
            value |= word << (block * BLOCK)
        return value

    @staticmethod
    def leaf(design, net):
        """Key of a net that starts a cone, else the gate that drives it."""
        net = design.resolve(net)
        if net.startswith("const:"):
            return ("const", net.endswith("1")), None
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", design.label, net), None
        if driver[0] == "port":
            return ("port", driver[1]), None
        inst = design.instances[driver[0]]
        if TIE.match(inst.cell):
            return ("const", inst.cell.startswith("TIEHI")), None
        if SEQUENTIAL.match(inst.cell):
            key = inst.name if inst.cell.startswith("fake") else register_name(inst.name)
            return ("state", key, driver[1]), None
        return None, inst

    def value(self, design, net):
        net = design.through_buffers(net)
        cache = design.value_of
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key, inst = self.leaf(design, current)
            if key is not None:
                cache[current] = self.leaf_value(key)
                stack.pop()
                continue
            pins = design.input_pins(inst)
            inputs = {pin: design.through_buffers(inst.pins[pin][0]) if inst.pins[pin] else "const:0"
                      for pin in pins}
            pending = [item for item in inputs.values() if item not in cache]
            if pending:
                if current in pending or len(stack) > 1_000_000:
                    raise EcoError(f"{design.label}: combinational loop near {current}")
                stack.extend(pending)
                continue
            output = design.driver[current][1]
            code = self.functions.get((function_of(inst.cell), output))
            if code is None:
                raise EcoError(f"{design.label}: no function for {inst.cell}/{output}")
            values = {pin: cache[item] for pin, item in inputs.items()}
            cache[current] = eval(code, {}, values) & MASK
            stack.pop()
        return cache[net]

    def support(self, design, net):
        """Keys of the cone's leaves."""
        found = set()
        seen = set()
        stack = [design.through_buffers(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key, inst = self.leaf(design, current)
            if key is not None:
                if key[0] != "const":
                    found.add(key)
                continue
            for pin in design.input_pins(inst):
                if inst.pins[pin]:
                    stack.append(design.through_buffers(inst.pins[pin][0]))
        return frozenset(found)


def endpoints(design):
    """Input pins of registers and macros, and output port bits."""
    points = {}
    for key, inst in design.registers.items():
        for pin in design.input_pins(inst):
            if inst.pins[pin]:
                points[(key, pin)] = inst.pins[pin][0]
    for name, port in design.module.ports.items():
        if port.direction == "output":
            for bit in port.bits(name):
                points[("port", bit)] = bit
    return points


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
class Patch:
    """Builds the edit list that copies the patched fan-in into the layout."""

    def __init__(self, frozen, patched, layout, simulator, scan_masters, inverter):
        self.frozen = frozen
        self.patched = patched
        self.layout = layout
        self.simulator = simulator
        self.scan_masters = scan_masters
        self.inverter = inverter
        self.frozen_by_value = defaultdict(list)
        for net in frozen.driver:
            if net == frozen.through_buffers(net):
                self.frozen_by_value[simulator.value(frozen, net)].append(net)
        self.inverted = 0
        self.claimed = set()
        self.excluded = set()
        self.served = {}
        self.current = None
        self.sources = {}
        self.new_cells = {}
        self.new_flops = {}
        self.lines = []
        self.reused = 0
        self.ties = {}

    # Source of a frozen net in the layout: its driver's pin there
    def layout_source(self, net):
        net = self.frozen.through_buffers(net)
        if net in self.excluded:
            return None
        driver = self.frozen.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return f"port:{driver[1]}"
        inst = self.frozen.instances[driver[0]]
        placed = self.layout.instances.get(inst.name)
        if placed is None:
            return None
        same = (SEQUENTIAL.match(inst.cell) and SEQUENTIAL.match(placed.cell)) or \
            function_of(inst.cell) == function_of(placed.cell)
        if not same or driver[1] not in self.layout.directions[placed.cell] or not placed.pins.get(driver[1]):
            return None
        # Timing repair can turn an inverter's input round, so a pin of the
        # same name may carry the complement: take it only if it simulates equal
        if self.simulator.value(self.layout, placed.pins[driver[1]][0]) != self.simulator.value(self.frozen, net):
            return None
        return f"inst:{database_name(inst.name)}/{driver[1]}"

    def source(self, net, frozen_net=None):
        """The layout source of a patched net, adding cells where none serves.

        frozen_net is the net that the same pin has in the frozen netlist."""
        net = self.patched.through_buffers(net)
        if net in self.sources:
            return self.sources[net]
        found = None
        if frozen_net is not None and \
                self.simulator.value(self.frozen, frozen_net) == self.simulator.value(self.patched, net):
            found = self.layout_source(frozen_net)
            if found:
                self.reused += 1
        found = found or self.frozen_match(net)
        if found:
            self.sources[net] = found
            return found
        if frozen_net is not None:
            found = self.keep_in_place(net, frozen_net)
            if found:
                return found
        driver = self.patched.driver.get(net)
        if driver is None:
            raise EcoError(f"patched net {net} has no driver")
        if driver[0] == "port":
            raise EcoError(f"port {driver[1]} is missing from the layout")
        inst = self.patched.instances[driver[0]]
        if TIE.match(inst.cell):
            return self.tie(inst.cell)
        if SEQUENTIAL.match(inst.cell):
            key = register_name(inst.name)
            if key in self.frozen.registers:
                raise EcoError(f"register {key} is in both netlists, but its output {driver[1]} is not")
            self.add_flop(key, inst)
            result = f"new:{self.new_flops[key]['net']}"
            self.sources[net] = result
            return result
        name = f"eco_{len(self.new_cells) + 1}"
        output = f"eco_net_{len(self.new_cells) + 1}"
        self.new_cells[inst.name] = name
        self.served[name] = self.current
        self.lines.append(f"cell {name} {inst.cell}")
        self.lines.append(f"net {output} {name} {driver[1]}")
        result = f"new:{output}"
        self.sources[net] = result
        for pin in self.patched.input_pins(inst):
            self.lines.append(f"pin {name} {pin} {self.source(inst.pins[pin][0])}")
        return result

    # A frozen gate of the same kind in the same place of the cone, whose only
    # load is the pin being patched, is kept and gets the patched inputs
    def keep_in_place(self, net, frozen_net):
        frozen_net = self.frozen.through_buffers(frozen_net)
        patched_driver = self.patched.driver.get(net)
        frozen_driver = self.frozen.driver.get(frozen_net)
        if not patched_driver or not frozen_driver or "port" in (patched_driver[0], frozen_driver[0]):
            return None
        patched_inst = self.patched.instances[patched_driver[0]]
        frozen_inst = self.frozen.instances[frozen_driver[0]]
        for cell in (patched_inst.cell, frozen_inst.cell):
            if SEQUENTIAL.match(cell) or TIE.match(cell):
                return None
        if function_of(patched_inst.cell) != function_of(frozen_inst.cell) or \
                patched_driver[1] != frozen_driver[1] or frozen_inst.name in self.claimed:
            return None
        placed = self.layout.instances.get(frozen_inst.name)
        if placed is None or function_of(placed.cell) != function_of(frozen_inst.cell):
            return None
        placed_net = self.layout.through_buffers(placed.pins[frozen_driver[1]][0])
        if self.frozen.load_count(frozen_net) != 1 or self.layout.load_count(placed_net) != 1:
            return None

        self.claimed.add(frozen_inst.name)
        name = database_name(frozen_inst.name)
        result = f"inst:{name}/{frozen_driver[1]}"
        self.sources[net] = result
        for patched_pin, frozen_pin in self.pair_inputs(patched_inst, frozen_inst):
            source = self.source(patched_inst.pins[patched_pin][0], frozen_inst.pins[frozen_pin][0])
            self.lines.append(f"pin {name} {frozen_pin} {source}")
        return result

    # Inputs of a symmetric gate pair by value where they can
    def pair_inputs(self, patched_inst, frozen_inst):
        patched_pins = self.patched.input_pins(patched_inst)
        frozen_pins = self.frozen.input_pins(frozen_inst)
        if not SYMMETRIC.match(function_of(patched_inst.cell)):
            return list(zip(patched_pins, frozen_pins))
        pairs = []
        free = list(frozen_pins)
        rest = []
        for pin in patched_pins:
            value = self.simulator.value(self.patched, patched_inst.pins[pin][0])
            match = next((other for other in free
                          if self.simulator.value(self.frozen, frozen_inst.pins[other][0]) == value), None)
            if match:
                pairs.append((pin, match))
                free.remove(match)
            else:
                rest.append(pin)
        return pairs + list(zip(rest, free))

    # A frozen net of the same values and support, or one of the opposite
    # values behind a new inverter
    def frozen_match(self, net):
        value = self.simulator.value(self.patched, net)
        support = None
        for wanted, inverted in ((value, False), (value ^ MASK, True)):
            for candidate in self.frozen_by_value.get(wanted, []):
                found = self.layout_source(candidate)
                if not found:
                    continue
                if support is None:
                    support = self.simulator.support(self.patched, net)
                if self.simulator.support(self.frozen, candidate) != support:
                    continue
                self.reused += 1
                if not inverted:
                    return found
                number = len(self.new_cells) + 1
                name, output = f"eco_{number}", f"eco_net_{number}"
                self.new_cells[f"inverter:{net}"] = name
                self.lines.append(f"cell {name} {self.inverter}")
                self.lines.append(f"net {output} {name} Y")
                self.lines.append(f"pin {name} A {found}")
                self.inverted += 1
                return f"new:{output}"
        return None

    def tie(self, cell):
        if cell not in self.ties:
            name = f"eco_tie_{len(self.ties) + 1}"
            self.ties[cell] = name
            self.lines.append(f"cell {name} {cell}")
            self.lines.append(f"net {name}_net {name} {'H' if cell.startswith('TIEHI') else 'L'}")
            self.new_cells[f"tie:{cell}"] = name
        return f"new:{self.ties[cell]}_net"

    def add_flop(self, key, inst):
        if key in self.new_flops:
            return
        match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$", inst.cell)
        if not match:
            raise EcoError(f"new register {key} is a {inst.cell}, which has no scan twin")
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if master not in self.scan_masters:
            raise EcoError(f"scan twin {master} is in no LEF")
        number = len(self.new_flops) + 1
        name = database_name(inst.name)
        net = f"eco_flop_{number}"
        self.new_flops[key] = {"name": name, "net": net, "inst": inst}
        clock = self.patched.resolve(inst.pins["CLK"][0])
        gate = self.patched.driver.get(clock)
        if gate is None or gate[0] == "port":
            raise EcoError(f"new register {key} is clocked by a port, not by a clock gate")
        gate_inst = self.patched.instances[gate[0]]
        if not gate_inst.cell.startswith("ICG") or gate_inst.name not in self.layout.instances:
            raise EcoError(f"new register {key} is clocked by {gate_inst.name}, which is no clock gate of the layout")
        self.lines.append(f"flop {name} {master} {database_name(gate_inst.name)}")
        self.lines.append(f"net {net} {name} QN")
        self.lines.append(f"pin {name} D {self.source(inst.pins['D'][0])}")

    # A late frozen source on an OR gate whose one load is the B1 pin of a new
    # AND-OR gate (A1A2A3 + B1B2) is moved past both gates:
    #   AO(A, OR(late, rest), B2) = AO21(late, B2, AO(A, OR(rest), B2))
    # so the late net reaches the register through one gate. This costs one
    # cell.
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
            match = re.match(r"^OR([3-5])x\w+?_ASAP7_75t_(\w+)$", master)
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
            or_master = f"OR{len(rest)}x1_ASAP7_75t_{match.group(2)}" if len(rest) > 1 else None
            if or_master is None or or_master not in self.layout.directions:
                continue
            number = len(self.new_cells) + 1
            factor, factor_net = f"eco_{number}", f"eco_net_{number}"
            gate_net = f"new:eco_net_{gate[len('eco_'):]}"
            edited = []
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
            self.new_cells[f"factor:{late}"] = factor
            self.served[factor] = f"late {late}"
            return 1
        raise EcoError(f"late source {late} is on no OR gate that feeds an AND-OR gate's B1 alone")

    def endpoint(self, key, pin, net):
        source = self.source(net)
        if key == "port":
            self.lines.append(f"port {pin} {source}")
            return
        if key in self.new_flops:
            return
        if pin == "CLK":
            raise EcoError(f"the clock of register {key} changes, which the frozen tree can't take")
        inst = self.frozen.registers[key]
        if inst.name not in self.layout.instances:
            raise EcoError(f"register {inst.name} is not in the layout")
        self.lines.append(f"pin {database_name(inst.name)} {pin} {source}")

    def patch_endpoint(self, key, pin, net, frozen_net):
        if key in self.new_flops:
            return
        self.current = f"{key} {pin}"
        self.source(net, frozen_net)
        self.endpoint(key, pin, net)


# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------
# Where the change enters a cone, a frozen net is replaced by the patched
# function at every load: the new logic is built once and the frozen gates
# behind it are kept. A replacement is taken only if, by simulation, it makes
# changed endpoints match the patched netlist and breaks no other one.
class Rewire:
    def __init__(self, frozen, patched, simulator, frozen_points, patched_points, matchable):
        self.frozen = frozen
        self.patched = patched
        self.simulator = simulator
        self.frozen_points = frozen_points
        self.patched_points = patched_points
        self.matchable = matchable
        self.replaced = {}
        self.affected = set()
        self.endpoints_of = defaultdict(list)
        for point, net in frozen_points.items():
            self.endpoints_of[frozen.through_buffers(net)].append(point)

    def fanout(self, nets):
        found = set()
        stack = [self.frozen.through_buffers(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            for inst_name, pin in self.frozen.loads.get(net, []):
                inst = self.frozen.instances[inst_name]
                if SEQUENTIAL.match(inst.cell):
                    continue
                for output, nets_out in inst.pins.items():
                    if self.frozen.directions[inst.cell][output] == "OUTPUT" and nets_out:
                        stack.append(self.frozen.through_buffers(nets_out[0]))
        return found

    def evaluate(self, net, overrides, affected, cache):
        net = self.frozen.through_buffers(net)
        if net in overrides:
            return overrides[net]
        if net not in affected:
            return self.simulator.value(self.frozen, net)
        if net in cache:
            return cache[net]
        driver = self.frozen.driver[net]
        inst = self.frozen.instances[driver[0]]
        values = {pin: self.evaluate(inst.pins[pin][0], overrides, affected, cache) if inst.pins[pin] else 0
                  for pin in self.frozen.input_pins(inst)}
        code = self.simulator.functions[(function_of(inst.cell), driver[1])]
        cache[net] = eval(code, {}, values) & MASK
        return cache[net]

    def mismatches(self, replaced):
        overrides = {net: self.simulator.value(self.patched, patched_net) for net, patched_net in replaced.items()}
        affected = self.fanout(overrides)
        cache = {}
        result = set()
        for net in affected:
            for point in self.endpoints_of.get(net, []):
                if point not in self.patched_points or (point[1] == "CLK" and point[0] != "port"):
                    continue
                wanted = self.simulator.value(self.patched, self.patched_points[point])
                if self.evaluate(net, overrides, affected, cache) != wanted:
                    result.add(point)
        return result, affected

    def frozen_cone(self, net, limit=4000):
        found = []
        seen = set()
        stack = [self.frozen.through_buffers(net)]
        while stack and len(found) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            key, inst = self.simulator.leaf(self.frozen, current)
            if key is not None:
                continue
            for pin in self.frozen.input_pins(inst):
                if inst.pins[pin]:
                    stack.append(self.frozen.through_buffers(inst.pins[pin][0]))
        return found

    # Patched nets of new function, inputs first
    def new_nets(self, net):
        order = []
        seen = set()

        def visit(current, depth):
            current = self.patched.through_buffers(current)
            if current in seen or depth > 64:
                return
            seen.add(current)
            if self.matchable(current):
                return
            key, inst = self.simulator.leaf(self.patched, current)
            if key is not None:
                return
            for pin in self.patched.input_pins(inst):
                if inst.pins[pin]:
                    visit(inst.pins[pin][0], depth + 1)
            order.append(current)

        visit(net, 0)
        return order

    def run(self, changed, usable, tries=6):
        open_points = set(changed)
        for point in sorted(changed):
            if point not in open_points or point not in self.frozen_points:
                continue
            candidates = self.new_nets(self.patched_points[point])[:tries]
            cone = self.frozen_cone(self.frozen_points[point])
            for patched_net in candidates:
                value = self.simulator.value(self.patched, patched_net)
                ranked = sorted(
                    (bin(self.simulator.value(self.frozen, net) ^ value).count("1"), net) for net in cone
                    if net not in self.replaced and usable(net))
                done = False
                for distance, net in ranked[:3]:
                    if distance == 0:
                        continue
                    trial = dict(self.replaced)
                    trial[net] = patched_net
                    before, _ = self.mismatches(self.replaced) if self.replaced else (set(), None)
                    after, affected = self.mismatches(trial)
                    # Simulation can miss a load outside the change, so a net
                    # is replaced only if every endpoint behind it changes
                    reach = self.fanout_points(net)
                    fixed = {item for item in reach if item in open_points} - after
                    if fixed and not (after - before - open_points) and reach <= set(changed):
                        self.replaced = trial
                        self.affected = affected
                        open_points -= fixed
                        done = True
                        break
                if done:
                    break
        return open_points

    def fanout_points(self, net):
        points = set()
        for current in self.fanout([net]):
            points.update(self.endpoints_of.get(current, []))
        return points


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for an inverted reuse")
    parser.add_argument("--edits", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT_DEFAULT, help="most cells added")
    parser.add_argument("--late", action="append", default=[], help="late frozen source to move past two new gates")
    args = parser.parse_args(argv)

    try:
        directions = read_directions(args.lef)
        frozen = Design(args.frozen, directions, "frozen")
        patched = Design(args.patched, directions, "patched")
        layout = Design(args.layout, directions, "layout")
        simulator = Simulator(read_functions(args.liberty))

        frozen_points = endpoints(frozen)
        patched_points = endpoints(patched)
        changed = []
        for point, net in sorted(patched_points.items()):
            if point[1] == "CLK" and point[0] in frozen.registers:
                continue
            new = simulator.value(patched, net)
            old = frozen_points.get(point)
            if old is None or simulator.value(frozen, old) != new:
                changed.append(point)
        lost = sorted(set(frozen_points) - set(patched_points))

        scan_masters = {cell for cell in directions if cell.startswith("SDFH")}
        patch = Patch(frozen, patched, layout, simulator, scan_masters, args.inverter)
        for key, inst in sorted(patched.registers.items()):
            if key not in frozen.registers:
                patch.current = f"{key} D"
                patch.add_flop(key, inst)
        def matchable(net):
            value = simulator.value(patched, net)
            return value in patch.frozen_by_value or (value ^ MASK) in patch.frozen_by_value

        rewire = Rewire(frozen, patched, simulator, frozen_points, patched_points, matchable)
        remaining = rewire.run(changed, lambda net: patch.layout_source(net) is not None)
        patch.excluded = rewire.affected - set(rewire.replaced)
        for frozen_net, patched_net in sorted(rewire.replaced.items()):
            patch.current = f"replace {frozen_net}"
            source = patch.source(patched_net)
            patch.lines.append(f"move {patch.layout_source(frozen_net)} {source}")
        for point in changed:
            if point in remaining:
                patch.patch_endpoint(point[0], point[1], patched_points[point], frozen_points.get(point))
        factored = sum(patch.factor_late(late) for late in args.late)
    except EcoError as error:
        print(f"eco_netlist.py: {error}", file=sys.stderr)
        return 1

    gates = [name for key, name in patch.new_cells.items()]
    added = len(gates) + len(patch.new_flops)
    with open(args.edits, "w") as edits:
        edits.write("\n".join(patch.lines) + "\n")
    lines = [
        f"changed endpoints        {len(changed)}",
        f"endpoints lost           {len(lost)}",
        f"nets reused              {patch.reused}",
        f"reused through inverters {patch.inverted}",
        f"frozen gates kept        {len(patch.claimed)}",
        f"frozen nets replaced     {len(rewire.replaced)}",
        f"late sources factored    {factored}",
        f"logic cells added        {len(gates)}",
        f"flip-flops added         {len(patch.new_flops)}",
        f"cells added              {added}",
        f"limit                    {args.limit}",
        "",
    ]
    lines += [f"changed {key} {pin}" for key, pin in changed]
    lines += [f"lost    {key} {pin}" for key, pin in lost]
    lines += [f"flop    {key} {flop['inst'].cell}" for key, flop in sorted(patch.new_flops.items())]
    lines += [f"cell    {name} {patch.patched.instances[key].cell if key in patch.patched.instances else key}"
              f" {patch.served.get(name) or ''}" for key, name in patch.new_cells.items()]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))
    if added > args.limit:
        print(f"ECO FAIL: {added} cells added, over the limit of {args.limit}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
