#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py
# Functional ECO edits from two synthesized netlists
# =============================================================================

import argparse
import ast
import copy
import fnmatch
import gzip
import pathlib
import random
import re
import sys
from collections import defaultdict
from types import SimpleNamespace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402
from eco_proof import Prover, ProofError, function_texts  # noqa: E402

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


# Counterexamples of failed proofs take the first patterns, so that later
# matches see the differences that random values missed.
PATTERNS_MAX = BLOCK


class Simulator:
    def __init__(self, functions, seed=1, patterns=()):
        self.functions = functions
        self.seed = seed
        self.leaves = {}
        self.patterns = list(patterns)[:PATTERNS_MAX]

    def leaf_value(self, key):
        if key not in self.leaves:
            if key[0] == "const":
                self.leaves[key] = MASK if key[1] else 0
            else:
                generator = random.Random(f"{self.seed}:{key!r}")
                value = self.biased(generator)
                for index, pattern in enumerate(self.patterns):
                    if key in pattern:
                        value = value & ~(1 << index) | (pattern[key] << index)
                self.leaves[key] = value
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

    def __init__(self, frozen, patched, layout, simulator, scan_masters, inverter, prover, counterexamples):
        self.frozen = frozen
        self.patched = patched
        self.layout = layout
        self.simulator = simulator
        self.prover = prover
        self.counterexamples = counterexamples
        self.proofs = {}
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
        self.copy_costs = {}

    # Simulation only proposes a match; a match is taken once the solver
    # proves it, and a counterexample joins the patterns of the next round
    def proved(self, design_a, net_a, design_b, net_b, inverted=False):
        key = (design_a.label, design_a.through_buffers(net_a), design_b.label,
               design_b.through_buffers(net_b), inverted)
        if key not in self.proofs:
            result = self.prover.equal(design_a, net_a, design_b, net_b, inverted)
            if isinstance(result, dict):
                self.counterexamples.append(result)
            self.proofs[key] = result is True
        return self.proofs[key]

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
        if self.simulator.value(self.layout, placed.pins[driver[1]][0]) != self.simulator.value(self.frozen, net) or \
                not self.proved(self.layout, placed.pins[driver[1]][0], self.frozen, net):
            return None
        return f"inst:{database_name(inst.name)}/{driver[1]}"

    # A load pin of a frozen net that the layout still has, on the same net
    def pin_usable(self, inst_name, pin, frozen_net):
        inst = self.frozen.instances[inst_name]
        placed = self.layout.instances.get(inst_name)
        if placed is None or not placed.pins.get(pin):
            return False
        same = (SEQUENTIAL.match(inst.cell) and SEQUENTIAL.match(placed.cell)) or \
            function_of(inst.cell) == function_of(placed.cell)
        if not same:
            return False
        layout_net = placed.pins[pin][0]
        return self.simulator.value(self.layout, layout_net) == self.simulator.value(self.frozen, frozen_net) and \
            self.proved(self.layout, layout_net, self.frozen, frozen_net)

    def source(self, net, frozen_net=None):
        """The layout source of a patched net, adding cells where none serves.

        frozen_net is the net that the same pin has in the frozen netlist."""
        if net in CONSTANTS:
            return self.tie("TIEHIx1_ASAP7_75t_R" if net.endswith("1") else "TIELOx1_ASAP7_75t_R")
        net = self.patched.through_buffers(net)
        if net in self.sources:
            return self.sources[net]
        found = None
        if frozen_net is not None and \
                self.simulator.value(self.frozen, frozen_net) == self.simulator.value(self.patched, net) and \
                self.proved(self.frozen, frozen_net, self.patched, net):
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
        self.lines.append(f"cell {name} {self.fast(inst.cell)}")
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
                if not self.proved(self.frozen, candidate, self.patched, net, inverted):
                    continue
                self.reused += 1
                if not inverted:
                    return found
                number = len(self.new_cells) + 1
                name, output = f"eco_{number}", f"eco_net_{number}"
                self.new_cells[f"inverter:{net}"] = name
                self.lines.append(f"cell {name} {self.fast(self.inverter)}")
                self.lines.append(f"net {output} {name} Y")
                self.lines.append(f"pin {name} A {found}")
                self.inverted += 1
                return f"new:{output}"
        return None

    # One new gate of the frozen endpoint net and one other frozen net,
    # where that gives the patched function. Returns the plan, or None.
    TWO_INPUT = (("OR2x2_ASAP7_75t_R", "or", False), ("AND2x2_ASAP7_75t_R", "and", False),
                 ("NOR2x1_ASAP7_75t_R", "or", True), ("NAND2x1_ASAP7_75t_R", "and", True),
                 ("XOR2x2_ASAP7_75t_R", "xor", False), ("XNOR2x2_ASAP7_75t_R", "xor", True))

    def two_input(self, frozen_net, patched_net):
        old = self.simulator.value(self.frozen, frozen_net)
        target = self.simulator.value(self.patched, patched_net)
        if old == target or self.layout_source(frozen_net) is None:
            return None
        support = self.simulator.support(self.patched, patched_net)
        for key in support:
            if key[0] == "state" and key[1] not in self.frozen.registers:
                return None
        for cell, kind, inverted in self.TWO_INPUT:
            if cell not in self.layout.directions:
                continue
            want = target ^ MASK if inverted else target
            if kind == "or" and old & ~want & MASK or kind == "and" and want & ~old & MASK:
                continue
            for net in self.computable(support):
                value = self.simulator.value(self.frozen, net)
                if kind == "or" and (old | value) != want or kind == "and" and (old & value) != want or \
                        kind == "xor" and (old ^ value) != want:
                    continue
                if net == self.frozen.through_buffers(frozen_net) or self.layout_source(net) is None:
                    continue
                literal = self.prover.gate(kind, (self.prover.literal(self.frozen, frozen_net),
                                                  self.prover.literal(self.frozen, net)))
                found = self.prover.differ([(-literal if inverted else literal,
                                             self.prover.literal(self.patched, patched_net))])
                if found is None:
                    return cell, frozen_net, net
                if found != "undecided":
                    self.counterexamples.append(found[1])
        return None

    # One new gate on the frozen endpoint net and one or two other nets,
    # where that gives the patched function: frozen nets as they are, or
    # patched nets copied down to the nets that the frozen netlist has, so
    # the new logic stays off the frozen endpoint's path but for the one
    # gate. The change at such an endpoint is rare on random values, so the
    # candidates are judged on values that the solver draws where the two
    # functions differ and where the patched one is 1 or 0, and ranked by the
    # cells that they add; the first that the solver proves is taken.
    # Returns the plan, or None.
    ENDPOINT_CONE = 20000
    ENDPOINT_TRIES = 3
    ENDPOINT_COSTED = 12
    ENDPOINT_ROUNDS = 16
    ENDPOINT_DRAWS = 240
    ENDPOINT_PAIRS = 150
    # (cell, pins of the frozen net and the others, form) where form gives
    # the gate's function of the frozen net f and the others a, b
    ENDPOINT_CELLS = (("AND2x2_ASAP7_75t_R", "A B", "f & a"), ("OR2x2_ASAP7_75t_R", "A B", "f | a"),
                      ("NAND2x1_ASAP7_75t_R", "A B", "~(f & a)"), ("NOR2x1_ASAP7_75t_R", "A B", "~(f | a)"),
                      ("AND3x1_ASAP7_75t_R", "A B C", "f & a & b"), ("OR3x1_ASAP7_75t_R", "A B C", "f | a | b"),
                      ("OA21x2_ASAP7_75t_R", "B A1 A2", "f & (a | b)"),
                      ("AO21x1_ASAP7_75t_R", "B A1 A2", "f | (a & b)"))

    def copy_estimate(self, net, limit):
        """Cells that a copy of the patched net adds, or None over the limit."""
        needed, seen, stack = 0, set(), [net]
        while stack:
            current = self.patched.through_buffers(stack.pop())
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            if current in self.sources:
                continue
            value = self.simulator.value(self.patched, current)
            if value in self.frozen_by_value:
                continue
            if (value ^ MASK) in self.frozen_by_value:
                needed += 1
            else:
                key, inst = self.simulator.leaf(self.patched, current)
                if key is not None:
                    if key[0] == "state" and key[1] not in self.frozen.registers:
                        return None
                    continue
                needed += 1
                stack += [inst.pins[pin][0] for pin in self.patched.input_pins(inst) if inst.pins[pin]]
            if needed > limit:
                return None
        return needed

    def draws(self, literals, wanted):
        """Leaf values where each of the wanted literals holds, drawn by the
        solver as a random walk: each draw flips a few leaves of the last
        one, so the leaves that the literal doesn't need take both values."""
        clauses, leaves = self.prover.cone_clauses(list(literals) + list(wanted))
        leaves = sorted(leaves)
        generator = random.Random(f"draw:{literals}")
        found = []
        for literal in wanted:
            last = None
            for _ in range(self.ENDPOINT_DRAWS // len(wanted)):
                units = []
                if last is not None:
                    flipped = generator.sample(leaves, min(len(leaves), generator.choice((1, 2, 4, 8, 16))))
                    units = [(-var if var in last else var,) for var in flipped]
                model = self.prover.solve(clauses + [(literal,)] + units)
                if model is None or model == "undecided":
                    if last is None:
                        break
                    continue
                last = model
                found.append(self.prover.counterexample(model, leaves))
        return found

    def local_values(self, design, nets, patterns):
        saved = design.value_of
        design.value_of = {}
        simulator = Simulator(self.simulator.functions, seed=self.simulator.seed, patterns=patterns)
        try:
            return {net: simulator.value(design, net) for net in nets}
        finally:
            design.value_of = saved

    def endpoint_gate(self, frozen_net, patched_net, limit=30):
        frozen_net = self.frozen.through_buffers(frozen_net)
        if self.layout_source(frozen_net) is None:
            return None
        endpoint = self.patched.through_buffers(patched_net)
        old_literal = self.prover.literal(self.frozen, frozen_net)
        new_literal = self.prover.literal(self.patched, endpoint)
        if old_literal == new_literal:
            return None
        xor = self.prover.gate("xor", (old_literal, new_literal))
        patterns = self.draws([old_literal, new_literal],
                              [xor, xor, new_literal, -new_literal, old_literal, -old_literal])
        if not patterns:
            return None
        cone, seen, queue = [], {endpoint}, [endpoint]
        while queue and len(cone) < self.ENDPOINT_CONE:
            current = queue.pop(0)
            key, inst = self.simulator.leaf(self.patched, current)
            if key is not None:
                continue
            for pin in self.patched.input_pins(inst):
                if inst.pins[pin]:
                    item = self.patched.through_buffers(inst.pins[pin][0])
                    if item not in seen and item not in CONSTANTS:
                        seen.add(item)
                        cone.append(item)
                        queue.append(item)
        # Frozen nets of the two functions' leaves alone
        support = self.simulator.support(self.patched, endpoint) | self.simulator.support(self.frozen, frozen_net)
        frozen_nets = list(dict.fromkeys(self.computable(sorted(support)) + [frozen_net]))
        for _ in range(self.ENDPOINT_ROUNDS):
            candidates = self.endpoint_candidates(frozen_net, endpoint, cone, frozen_nets, patterns, limit)
            # The estimate counts a net as free where the frozen netlist has
            # its values, so the leading candidates are costed by a trial copy
            ranked = []
            for candidate in candidates:
                cost, cell, pins, form, others = candidate
                # A frozen net serves only where the layout has it
                if any(design == "frozen" and not self.layout_source(net) for (design, net), _ in others):
                    continue
                exact = self.copy_cost([net for (design, net), _ in others if design == "patched"])
                if exact is None:
                    continue
                ranked.append((exact + sum(sign for _, sign in others), len(ranked), candidate))
                if len(ranked) >= self.ENDPOINT_COSTED:
                    break
            examples = []
            tries = 0
            for exact, _, candidate in sorted(ranked):
                cost, cell, pins, form, others = candidate
                cost = exact
                tries += 1
                if tries > self.ENDPOINT_TRIES:
                    break
                operands = {"f": old_literal}
                for name, ((design, net), sign) in zip("ab", others):
                    literal = self.prover.literal(self.frozen if design == "frozen" else self.patched, net)
                    operands[name] = -literal if sign else literal
                literal = self.prover.expression(ast.parse(form, mode="eval").body, operands)
                found = self.prover.differ([(literal, new_literal)])
                if found is None:
                    return ("endpoint", cell, frozen_net, pins, form, others, cost)
                if found != "undecided":
                    examples.append(found[1])
            if not examples:
                return None
            patterns += examples
        return None

    # Cells that copies of the patched nets add, with the edit list as it
    # stands; the list is put back as it was
    SANDBOX = ("lines", "new_cells", "sources", "served", "new_flops", "claimed", "ties", "counterexamples")

    def copy_cost(self, nets):
        saved = {name: copy.copy(getattr(self, name)) for name in self.SANDBOX}
        counts = (self.reused, self.inverted)
        try:
            for net in nets:
                self.source(net)
            return len(self.new_cells) + len(self.new_flops) - len(saved["new_cells"]) - len(saved["new_flops"])
        except EcoError:
            return None
        finally:
            for name, value in saved.items():
                setattr(self, name, value)
            self.reused, self.inverted = counts

    def endpoint_holds(self, plan, patched_net):
        _, _, frozen_net, _, form, others, _ = plan
        operands = {"f": self.prover.literal(self.frozen, frozen_net)}
        for name, ((design, net), sign) in zip("ab", others):
            literal = self.prover.literal(self.frozen if design == "frozen" else self.patched, net)
            operands[name] = -literal if sign else literal
        literal = self.prover.expression(ast.parse(form, mode="eval").body, operands)
        return self.prover.differ([(literal, self.prover.literal(self.patched, patched_net))]) is None

    def endpoint_candidates(self, frozen_net, endpoint, cone, frozen_nets, patterns, limit):
        values = {("frozen", net): value for net, value in
                  self.local_values(self.frozen, frozen_nets, patterns).items()}
        values.update({("patched", net): value for net, value in
                       self.local_values(self.patched, cone + [endpoint], patterns).items()})
        old, target = values[("frozen", frozen_net)], values[("patched", endpoint)]

        # Cost of each usable net, with either sign
        costs = {}
        for key in values:
            design, net = key
            if design == "frozen":
                if net == frozen_net:
                    continue
                cost = 0
            else:
                if net == endpoint:
                    continue
                if net not in self.copy_costs:
                    self.copy_costs[net] = self.copy_estimate(net, limit)
                cost = self.copy_costs[net]
                if cost is None:
                    continue
            costs[key] = cost

        candidates = []
        for cell, pins, form in self.ENDPOINT_CELLS:
            if cell not in self.layout.directions:
                continue
            inverted = form.startswith("~")
            want = target ^ MASK if inverted else target
            body = form.lstrip("~(").rstrip(")") if inverted else form
            if body.startswith("f & "):
                if want & ~old & MASK:
                    continue
                on1, on0 = want, old & ~want & MASK
            else:
                if old & ~want & MASK:
                    continue
                on1, on0 = want & ~old & MASK, ~want & MASK
            others = body[4:]
            # The other nets' function N must be 1 on on1 and 0 on on0
            if others == "a":
                for key, cost in costs.items():
                    for sign in (False, True):
                        value = values[key] ^ MASK if sign else values[key]
                        if value & on1 == on1 and not value & on0:
                            candidates.append((cost + sign, cell, pins, form, ((key, sign),)))
                continue
            # Two nets: each one of an AND covers on1, each one of an OR is 0 on on0
            conjunction = "&" in others
            useful = []
            for key, cost in costs.items():
                for sign in (False, True):
                    value = values[key] ^ MASK if sign else values[key]
                    if conjunction and value & on1 == on1:
                        useful.append((-bin(~value & on0 & MASK).count("1"), cost + sign, key, sign, value))
                    elif not conjunction and not value & on0 and value & on1:
                        useful.append((-bin(value & on1).count("1"), cost + sign, key, sign, value))
            # The new function comes from the patched nets, so all of them
            # stay in the running, beside the frozen nets that serve best
            useful.sort(key=lambda item: (item[0], item[1]))
            useful = [item for item in useful if item[2][0] == "patched"] + \
                [item for item in useful if item[2][0] == "frozen"][:self.ENDPOINT_PAIRS]
            for i, first in enumerate(useful):
                for second in useful[i + 1:]:
                    if first[2] == second[2]:
                        continue
                    value = first[4] & second[4] if conjunction else first[4] | second[4]
                    if value & on1 == on1 and not value & on0:
                        candidates.append((first[1] + second[1] + 1, cell, pins, form,
                                           ((first[2], first[3]), (second[2], second[3]))))
        candidates.sort(key=lambda item: (item[0], len(item[4])))
        return candidates

    def other_source(self, design, net, sign):
        source = self.layout_source(net) if design == "frozen" else self.source(net)
        if not sign:
            return source
        key = ("complement", design, net)
        if key not in self.sources:
            number = len(self.new_cells) + 1
            name, output = f"eco_{number}", f"eco_net_{number}"
            self.new_cells[f"complement:{design}:{net}"] = name
            self.served[name] = self.current
            self.lines += [f"cell {name} {self.fast(self.inverter)}", f"net {output} {name} Y",
                           f"pin {name} A {source}"]
            self.sources[key] = f"new:{output}"
        return self.sources[key]

    def endpoint_edit(self, plan):
        _, cell, frozen_net, pins, form, others, _ = plan
        key = ("endpoint", cell, frozen_net, others)
        if key not in self.sources:
            inputs = [self.layout_source(frozen_net)] + [self.other_source(design, net, sign)
                                                         for (design, net), sign in others]
            number = len(self.new_cells) + 1
            name, output = f"eco_{number}", f"eco_net_{number}"
            self.new_cells[f"endpoint:{frozen_net}:{others}"] = name
            self.served[name] = self.current
            self.lines += [f"cell {name} {self.fast(cell)}", f"net {output} {name} Y"]
            self.lines += [f"pin {name} {pin} {source}" for pin, source in zip(pins.split(), inputs)]
            self.sources[key] = f"new:{output}"
        return self.sources[key]

    # Frozen nets that are functions of the given leaves alone
    def computable(self, support):
        if not hasattr(self, "leaf_nets"):
            self.leaf_nets = defaultdict(list)
            for net in self.frozen.driver:
                if net == self.frozen.through_buffers(net):
                    key, _ = self.simulator.leaf(self.frozen, net)
                    if key is not None:
                        self.leaf_nets[key].append(net)
        found = set()
        stack = [net for key in support for net in self.leaf_nets.get(key, [])]
        order = []
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            order.append(net)
            for inst_name, _ in self.frozen.loads.get(net, []):
                inst = self.frozen.instances[inst_name]
                if SEQUENTIAL.match(inst.cell) or TIE.match(inst.cell):
                    continue
                inputs = [self.frozen.through_buffers(inst.pins[pin][0]) for pin in self.frozen.input_pins(inst)
                          if inst.pins[pin]]
                if all(item in found or item.startswith("const:") for item in inputs):
                    for output, nets in inst.pins.items():
                        if self.frozen.directions[inst.cell][output] == "OUTPUT" and nets:
                            stack.append(self.frozen.through_buffers(nets[0]))
        return order

    def two_input_edit(self, plan):
        cell, frozen_net, net = plan
        key = ("two", cell, self.frozen.through_buffers(frozen_net), self.frozen.through_buffers(net))
        if key not in self.sources:
            number = len(self.new_cells) + 1
            name, output = f"eco_{number}", f"eco_net_{number}"
            self.new_cells[f"two:{frozen_net}:{net}"] = name
            self.served[name] = self.current
            self.lines += [f"cell {name} {self.fast(cell)}", f"net {output} {name} Y",
                           f"pin {name} A {self.layout_source(frozen_net)}", f"pin {name} B {self.layout_source(net)}"]
            self.sources[key] = f"new:{output}"
        return self.sources[key]

    # New gates sit on paths that the frozen layout timed without them, so
    # they take the fastest threshold voltage of their kind
    def fast(self, cell):
        faster = re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", cell)
        return faster if faster in self.layout.directions else cell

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
# function, at every load or only at the loads whose registers all change, so
# that the new logic is built once and the frozen gates behind it are kept.
# Constants stand in where an input drops out of the patched function. A
# replacement is taken only if, by simulation, it makes changed endpoints
# match the patched netlist and breaks no other one; the proof of the whole
# edit list comes after.
CONSTANTS = ("const:0", "const:1")
RANKED = 6


class Rewire:
    def __init__(self, frozen, patched, simulator, frozen_points, patched_points, matchable, pin_usable,
                 whole=()):
        self.frozen = frozen
        self.patched = patched
        self.simulator = simulator
        self.frozen_points = frozen_points
        self.patched_points = patched_points
        self.matchable = matchable
        self.pin_usable = pin_usable
        self.whole = set(whole)
        self.replaced = {}
        self.pins = {}
        self.affected = set()
        self.endpoints_of = defaultdict(list)
        for point, net in frozen_points.items():
            self.endpoints_of[frozen.through_buffers(net)].append(point)

    def outputs(self, inst_name):
        inst = self.frozen.instances[inst_name]
        return [self.frozen.through_buffers(nets[0]) for output, nets in inst.pins.items()
                if self.frozen.directions[inst.cell][output] == "OUTPUT" and nets]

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
                stack.extend(self.outputs(inst_name))
        return found

    def load_points(self, inst_name, pin):
        """Endpoints that one load pin reaches."""
        inst = self.frozen.instances[inst_name]
        if SEQUENTIAL.match(inst.cell):
            key = inst.name if inst.cell.startswith("fake") else register_name(inst.name)
            return {(key, pin)}
        points = set()
        for current in self.fanout(self.outputs(inst_name)):
            points.update(self.endpoints_of.get(current, []))
        return points

    def evaluate(self, net, overrides, pin_values, affected, cache):
        net = self.frozen.through_buffers(net)
        if net in overrides:
            return overrides[net]
        if net not in affected:
            return self.simulator.value(self.frozen, net)
        if net in cache:
            return cache[net]
        driver = self.frozen.driver[net]
        inst = self.frozen.instances[driver[0]]
        values = {}
        for pin in self.frozen.input_pins(inst):
            if (inst.name, pin) in pin_values:
                values[pin] = pin_values[(inst.name, pin)]
            else:
                values[pin] = self.evaluate(inst.pins[pin][0], overrides, pin_values, affected, cache) \
                    if inst.pins[pin] else 0
        code = self.simulator.functions[(function_of(inst.cell), driver[1])]
        cache[net] = eval(code, {}, values) & MASK
        return cache[net]

    def mismatches(self, replaced, pins):
        value = lambda net: self.simulator.value(self.patched, net)
        overrides = {net: value(patched_net) for net, patched_net in replaced.items()}
        pin_values = {load: value(patched_net) for load, patched_net in pins.items()}
        starts = list(overrides)
        result = set()
        for (inst_name, pin), pin_value in pin_values.items():
            if SEQUENTIAL.match(self.frozen.instances[inst_name].cell):
                point = next(iter(self.load_points(inst_name, pin)))
                if point in self.patched_points and pin_value != value(self.patched_points[point]):
                    result.add(point)
            else:
                starts += self.outputs(inst_name)
        affected = self.fanout(starts)
        cache = {}
        for net in affected:
            for point in self.endpoints_of.get(net, []):
                if point not in self.patched_points or (point[1] == "CLK" and point[0] != "port"):
                    continue
                if point[0] != "port" and (self.frozen.registers[point[0]].name, point[1]) in pin_values:
                    continue
                wanted = value(self.patched_points[point])
                if self.evaluate(net, overrides, pin_values, affected, cache) != wanted:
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

    # Frozen nets that read an input which the patched endpoint no longer
    # reads: the places where a constant can cut it out
    def dropped_inputs(self, point, cone):
        patched_support = self.simulator.support(self.patched, self.patched_points[point])
        dropped = set()
        for net in reversed(cone):
            key, inst = self.simulator.leaf(self.frozen, net)
            if key is not None:
                if key[0] != "const" and key not in patched_support:
                    dropped.add(net)
            elif function_of(inst.cell) == "INV" and self.frozen.through_buffers(inst.pins["A"][0]) in dropped:
                dropped.add(net)
        found = []
        for net in cone:
            key, inst = self.simulator.leaf(self.frozen, net)
            if key is not None or net in dropped:
                continue
            if any(inst.pins[pin] and self.frozen.through_buffers(inst.pins[pin][0]) in dropped
                   for pin in self.frozen.input_pins(inst)):
                found.append(net)
        return found

    def attempt(self, net, patched_net, open_points, changed, together=()):
        """Replace a frozen net at all its loads, or at those that reach
        changed endpoints alone; True if taken. Nets in together are
        replaced at all their loads in the same trial."""
        before, _ = self.mismatches(self.replaced, self.pins) if self.replaced or self.pins else (set(), None)
        reach = self.fanout_points(net)
        for other, _ in together:
            reach |= self.fanout_points(other)
        if reach <= changed:
            trial, trial_pins = dict(self.replaced), dict(self.pins)
            trial[net] = patched_net
            trial.update(dict(together))
        elif together or reach & self.whole:
            return False
        else:
            loads = [load for load in self.frozen.loads.get(net, [])
                     if load not in self.pins and self.load_points(*load) and self.load_points(*load) <= changed
                     and self.pin_usable(load[0], load[1], net)]
            if not loads:
                return False
            reach = set().union(*(self.load_points(*load) for load in loads))
            trial, trial_pins = dict(self.replaced), dict(self.pins)
            trial_pins.update({load: patched_net for load in loads})
        after, affected = self.mismatches(trial, trial_pins)
        fixed = {item for item in reach if item in open_points} - after
        if fixed and not (after - before - open_points):
            self.replaced, self.pins = trial, trial_pins
            self.affected = affected
            open_points -= fixed
            return True
        return False

    def run(self, changed, usable, solved=(), tries=6):
        changed = set(changed)
        open_points = set(changed) - set(solved)
        for point in sorted(changed):
            if point not in open_points or point not in self.frozen_points:
                continue
            cone = self.frozen_cone(self.frozen_points[point])
            done = False
            dropped = [net for net in self.dropped_inputs(point, cone) if net not in self.replaced and usable(net)] \
                if point not in self.whole else []
            # An input that leaves the function may enter it at several gates,
            # which must all take their constant at once
            if 1 < len(dropped) <= 4:
                for number in range(1 << len(dropped)):
                    pairs = [(net, CONSTANTS[(number >> index) & 1]) for index, net in enumerate(dropped)]
                    if self.attempt(*pairs[0], open_points, changed, together=pairs[1:]):
                        done = True
                        break
            for net in dropped if not done else []:
                for constant in CONSTANTS:
                    if self.attempt(net, constant, open_points, changed):
                        done = True
                        break
                if done:
                    break
            if done:
                continue
            candidates = self.new_nets(self.patched_points[point])[:tries]
            for patched_net in candidates:
                value = self.simulator.value(self.patched, patched_net)
                ranked = sorted(
                    (bin(self.simulator.value(self.frozen, net) ^ value).count("1"), net) for net in cone
                    if net not in self.replaced and usable(net))
                for distance, net in ranked[:RANKED]:
                    if distance and self.attempt(net, patched_net, open_points, changed):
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
# Proofs
# -----------------------------------------------------------------------------
PROOF_BATCH = 64
ROUNDS = 8
SCAN_PINS = {"SE", "SI"}


def compared(point):
    key, pin = point
    return pin != "CLK" and pin not in SCAN_PINS and not (key == "port" and pin.startswith("scan_out"))


def prove_points(prover, pairs, counterexamples):
    """Points of (point, design_a, net_a, design_b, net_b) whose nets can
    differ, batch by batch; an undecided batch counts as differing."""
    differ, undecided = [], []
    items = [(point, prover.literal(a, net_a), prover.literal(b, net_b)) for point, a, net_a, b, net_b in pairs]
    items = [item for item in items if item[1] != item[2]]
    for start in range(0, len(items), PROOF_BATCH):
        batch = items[start:start + PROOF_BATCH]
        while batch:
            found = prover.differ([(a, b) for _, a, b in batch])
            if found is None:
                break
            if found == "undecided":
                undecided += [point for point, _, _ in batch]
                break
            index, example = found
            differ.append(batch[index][0])
            counterexamples.append(example)
            batch = batch[:index] + batch[index + 1:]
    return differ, undecided


def changed_points(frozen, patched, frozen_points, patched_points, simulator, prover, counterexamples):
    """Endpoints whose function changes: those that simulate different, and
    those that the solver shows different among the rest."""
    changed, same = [], []
    for point, net in sorted(patched_points.items()):
        if point[1] == "CLK" and point[0] in frozen.registers:
            continue
        old = frozen_points.get(point)
        if old is None or simulator.value(frozen, old) != simulator.value(patched, net):
            changed.append(point)
        else:
            same.append((point, frozen, old, patched, net))
    differ, undecided = prove_points(prover, same, counterexamples)
    return sorted(changed + differ + undecided), len(differ), len(undecided)


# The edits as the layout script applies them: cells, nets, moved loads, pins
def apply_edits(design, lines):
    def plain(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    def net_of(source):
        kind, rest = source.split(":", 1)
        if kind == "new":
            return rest
        if kind == "port":
            return rest
        inst, pin = plain(rest).rsplit("/", 1)
        return design.resolve(design.instances[inst].pins[pin][0])

    def connect(inst, pin, net):
        old = inst.pins.get(pin)
        if old:
            old = design.resolve(old[0])
            design.loads[old] = [item for item in design.loads[old] if item != (inst.name, pin)]
        inst.pins[pin] = [net]
        design.loads[net].append((inst.name, pin))

    new = set()
    for phase in ("cell", "net", "move", "pin"):
        for line in lines:
            words = line.split()
            kind = {"flop": "cell", "port": "pin"}.get(words[0], words[0])
            if kind != phase:
                continue
            if words[0] in ("cell", "flop"):
                name = plain(words[1])
                inst = SimpleNamespace(name=name, cell=words[2], pins={})
                design.instances[name] = inst
                new.add(name)
                if words[0] == "flop":
                    design.registers[register_name(name)] = inst
            elif words[0] == "net":
                inst = design.instances[plain(words[2])]
                inst.pins[words[3]] = [words[1]]
                design.driver[words[1]] = (inst.name, words[3])
            elif words[0] == "move":
                old, net = net_of(words[1]), net_of(words[2])
                for inst_name, pin in list(design.loads.get(old, [])):
                    if inst_name not in new and pin != "SI":
                        connect(design.instances[inst_name], pin, net)
                for name, port in design.module.ports.items():
                    if port.direction == "output":
                        for bit in port.bits(name):
                            if design.resolve(bit) == old:
                                design.alias[bit] = net
            elif words[0] == "pin":
                connect(design.instances[plain(words[1])], words[2], net_of(words[3]))
            elif words[0] == "port":
                design.alias[words[1]] = net_of(words[2])
            else:
                raise EcoError(f"edit line not understood: {line}")
    design.value_of = {}
    return new


def verify(layout, patched, lines, changed, prover, counterexamples):
    """Endpoints of the edited layout that the solver shows different from the
    patched synthesis: every changed endpoint, and every one behind an edit."""
    new = apply_edits(layout, lines)
    layout.label = "eco"
    prover.literal_of.pop("eco", None)
    touched = set(new)
    for line in lines:
        words = line.split()
        if words[0] == "pin":
            touched.add(words[1].replace("\\[", "[").replace("\\]", "]"))
    for line in lines:
        words = line.split()
        if words[0] == "move":
            source = words[2].split(":", 1)[1]
            for inst_name, _ in layout.loads.get(layout.resolve(source), []):
                touched.add(inst_name)
    points = endpoints(layout)
    reached = set()
    stack = list(touched)
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        inst = layout.instances[name]
        if SEQUENTIAL.match(inst.cell) and name not in new:
            reached.add(name)
            continue
        for pin, nets in inst.pins.items():
            if layout.directions[inst.cell].get(pin) == "OUTPUT" and nets:
                for net in [layout.resolve(nets[0])]:
                    for load, _ in layout.loads.get(net, []):
                        stack.append(load)
    patched_points = endpoints(patched)
    wanted = set(changed)
    for point in points:
        inst = layout.registers.get(point[0])
        if point[0] == "port" or (inst is not None and inst.name in seen):
            wanted.add(point)
    pairs, missing = [], []
    for point in sorted(wanted):
        if not compared(point) or point not in patched_points:
            continue
        if point not in points:
            missing.append(point)
            continue
        pairs.append((point, layout, points[point], patched, patched_points[point]))
    differ, undecided = prove_points(prover, pairs, counterexamples)
    return missing, differ, undecided, len(pairs)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def build(args, directions, functions, prover, patterns, changed_cache):
    frozen = Design(args.frozen, directions, "frozen")
    patched = Design(args.patched, directions, "patched")
    layout = Design(args.layout, directions, "layout")
    simulator = Simulator(functions, patterns=patterns)
    counterexamples = []

    frozen_points = endpoints(frozen)
    patched_points = endpoints(patched)
    if "changed" not in changed_cache:
        changed, shown, undecided = changed_points(frozen, patched, frozen_points, patched_points,
                                                   simulator, prover, counterexamples)
        changed_cache.update(changed=changed, shown=shown, undecided=undecided)
        if counterexamples:
            return None, counterexamples
    changed = changed_cache["changed"]
    lost = sorted(set(frozen_points) - set(patched_points))

    scan_masters = {cell for cell in directions if cell.startswith("SDFH")}
    patch = Patch(frozen, patched, layout, simulator, scan_masters, args.inverter, prover, counterexamples)
    for key, inst in sorted(patched.registers.items()):
        if key not in frozen.registers:
            patch.current = f"{key} D"
            patch.add_flop(key, inst)

    def matchable(net):
        value = simulator.value(patched, net)
        return value in patch.frozen_by_value or (value ^ MASK) in patch.frozen_by_value

    # One gate on the endpoint where it serves, then rewiring, then copies
    # Endpoints named by --whole take only whole-net replacements and copies,
    # which keep new gates off the late frozen nets of their paths
    whole = {point for point in changed if any(fnmatch.fnmatchcase(point[0], pattern) for pattern in args.whole)}
    plans, tried = {}, {}
    # Endpoints named by --endpoint take one gate on their frozen data net
    # and a copied patched net first, since their frozen paths leave room
    for point in sorted(changed):
        if point in frozen_points and point[1] != "CLK" and point[0] not in patch.new_flops and \
                any(fnmatch.fnmatchcase(point[0], pattern) for pattern in args.endpoint):
            patch.current = f"{point[0]} {point[1]}"
            # A plan of an earlier round stands if the solver still proves it
            cached = changed_cache.setdefault("endpoint", {})
            plan = cached.get(point)
            if point not in cached or plan and not patch.endpoint_holds(plan, patched_points[point]):
                plan = cached[point] = patch.endpoint_gate(frozen_points[point], patched_points[point])
            if plan:
                plans[point] = plan
            print(f"endpoint {point[0]} {point[1]}: {'one gate' if plan else 'no gate'}", flush=True)
    patch.endpoint_plans = {point: plan for point, plan in plans.items()}
    for point in changed:
        if point in plans:
            continue
        if point in frozen_points and point[1] != "CLK" and point[0] not in patch.new_flops and point not in whole:
            pair = (frozen.through_buffers(frozen_points[point]), patched.through_buffers(patched_points[point]))
            if pair not in tried:
                tried[pair] = patch.two_input(*pair)
            if tried[pair]:
                plans[point] = tried[pair]
    rewire = Rewire(frozen, patched, simulator, frozen_points, patched_points, matchable, patch.pin_usable, whole)
    remaining = rewire.run(changed, lambda net: patch.layout_source(net) is not None, solved=plans)
    patch.excluded = rewire.affected - set(rewire.replaced)
    for point, plan in sorted(plans.items()):
        frozen_nets = [plan[2]] + [net for (design, net), _ in plan[5] if design == "frozen"] \
            if plan[0] == "endpoint" else plan[1:]
        if any(frozen.through_buffers(net) in patch.excluded for net in frozen_nets):
            remaining.add(point)
            continue
        patch.current = f"{point[0]} {point[1]}"
        source = patch.endpoint_edit(plan) if plan[0] == "endpoint" else patch.two_input_edit(plan)
        if point[0] == "port":
            patch.lines.append(f"port {point[1]} {source}")
        else:
            patch.lines.append(f"pin {database_name(frozen.registers[point[0]].name)} {point[1]} {source}")
    for frozen_net, patched_net in sorted(rewire.replaced.items()):
        patch.current = f"replace {frozen_net}"
        source = patch.source(patched_net)
        patch.lines.append(f"move {patch.layout_source(frozen_net)} {source}")
    for (inst_name, pin), patched_net in sorted(rewire.pins.items()):
        patch.current = f"replace {inst_name}/{pin}"
        source = patch.source(patched_net)
        patch.lines.append(f"pin {database_name(inst_name)} {pin} {source}")
    for point in changed:
        if point in remaining:
            patch.patch_endpoint(point[0], point[1], patched_points[point], frozen_points.get(point))
    verdict = verify(layout, patched, patch.lines, changed, prover, counterexamples)
    return (patch, rewire, changed, lost, verdict), counterexamples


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
    parser.add_argument("--endpoint", action="append", default=[],
                        help="registers (with *) that take one gate on their frozen data net and a copied "
                             "patched net first")
    parser.add_argument("--whole", action="append", default=[],
                        help="registers (with *) patched by whole-net replacement and copies alone")
    args = parser.parse_args(argv)

    rounds = []
    try:
        directions = read_directions(args.lef)
        functions = read_functions(args.liberty)
        prover = Prover(function_texts(args.liberty), Simulator.leaf)
        patterns, changed_cache = [], {}
        for number in range(1, ROUNDS + 1):
            result, examples = build(args, directions, functions, prover, patterns, changed_cache)
            if result is None:
                rounds.append(f"round {number}: {len(changed_cache['changed'])} changed endpoints, "
                              f"{changed_cache['shown']} of them shown by the solver alone")
                print(rounds[-1], flush=True)
                patterns += examples
                continue
            patch, rewire, changed, lost, verdict = result
            missing, differ, undecided, checked = verdict
            rounds.append(f"round {number}: {len(patterns)} patterns from proofs, {len(patch.lines)} edits, "
                          f"{checked} endpoints proved, {len(differ)} differ, {len(undecided)} undecided, "
                          f"{len(missing)} missing")
            print(rounds[-1], flush=True)
            if not (missing or differ or undecided):
                break
            if not examples or len(patterns) >= PATTERNS_MAX:
                break
            patterns += examples
    except (EcoError, ProofError) as error:
        print(f"eco_netlist.py: {error}", file=sys.stderr)
        return 1

    gates = [name for key, name in patch.new_cells.items()]
    added = len(gates) + len(patch.new_flops)
    with open(args.edits, "w") as edits:
        edits.write("\n".join(patch.lines) + "\n")
    lines = [
        f"changed endpoints        {len(changed)}",
        f"  shown by the solver    {changed_cache['shown']}",
        f"  undecided              {changed_cache['undecided']}",
        f"endpoints lost           {len(lost)}",
        f"nets reused              {patch.reused}",
        f"reused through inverters {patch.inverted}",
        f"frozen gates kept        {len(patch.claimed)}",
        f"frozen nets replaced     {len(rewire.replaced)}",
        f"endpoint gates           {len(patch.endpoint_plans)}",
        f"logic cells added        {len(gates)}",
        f"flip-flops added         {len(patch.new_flops)}",
        f"cells added              {added}",
        f"limit                    {args.limit}",
        f"solver calls             {prover.calls}",
        "",
    ]
    lines += rounds + [""]
    lines += [f"endpoint {key} {pin} {plan[1]} {plan[4]} with "
              + " ".join(f"{'~' if sign else ''}{design}:{net}" for (design, net), sign in plan[5])
              + f", about {plan[6]} cells" for (key, pin), plan in sorted(patch.endpoint_plans.items())]
    lines += [f"differs {key} {pin}" for key, pin in differ]
    lines += [f"missing {key} {pin}" for key, pin in missing]
    lines += [f"undecided {key} {pin}" for key, pin in undecided]
    lines += [f"changed {key} {pin}" for key, pin in changed]
    lines += [f"lost    {key} {pin}" for key, pin in lost]
    lines += [f"flop    {key} {flop['inst'].cell}" for key, flop in sorted(patch.new_flops.items())]
    lines += [f"cell    {name} {patch.patched.instances[key].cell if key in patch.patched.instances else key}"
              f" {patch.served.get(name) or ''}" for key, name in patch.new_cells.items()]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:14]))
    status = 0
    if missing or differ or undecided:
        print(f"ECO FAIL: {len(differ)} endpoints differ from the patched synthesis, {len(undecided)} undecided, "
              f"{len(missing)} missing, after {len(rounds)} rounds")
        status = 1
    if added > args.limit:
        print(f"ECO FAIL: {added} cells added, over the limit of {args.limit}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
