# =============================================================================
# test_eco_rewrites.py
# The ECO edit script's late-source rewrites on small edit lists
# =============================================================================
# Each rewrite must keep the register's function, add no cell and shorten
# the late net's path. The function is compared by a truth table over every
# input of the edit list, which is small here; in the build the edit script
# proves the whole list with the SAT solver.

import itertools
import pathlib
import sys
from types import SimpleNamespace

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from eco_rewrites import EcoError, RewritePatch as Patch  # noqa: E402

GATES = {
    "INV": lambda p: not p["A"],
    "OR2": lambda p: p["A"] or p["B"],
    "OR3": lambda p: p["A"] or p["B"] or p["C"],
    "OR4": lambda p: p["A"] or p["B"] or p["C"] or p["D"],
    "OR5": lambda p: p["A"] or p["B"] or p["C"] or p["D"] or p["E"],
    "AO21": lambda p: (p["A1"] and p["A2"]) or p["B"],
    "AO32": lambda p: (p["A1"] and p["A2"] and p["A3"]) or (p["B1"] and p["B2"]),
    "OA331": lambda p: (p["A1"] or p["A2"] or p["A3"]) and (p["B1"] or p["B2"] or p["B3"]) and p["C1"],
}
DELAYS = {"INV": 10.0, "OR2": 20.0, "OR3": 25.0, "OR4": 30.0, "OR5": 35.0, "AO21": 20.0, "AO32": 25.0,
          "OA331": 25.0}


def parse(lines):
    masters, pins = {}, {}
    for line in lines:
        words = line.split()
        if words[0] == "cell":
            masters[words[1]] = words[2].split("x")[0]
            pins.setdefault(words[1], {})
        elif words[0] == "pin":
            pins.setdefault(words[1], {})[words[2]] = words[3]
    return masters, pins


def evaluate(lines, register, values):
    """The value at the register's D pin for the frozen inputs' values."""
    masters, pins = parse(lines)

    def net(source):
        if source.startswith("inst:"):
            return values[source]
        cell = f"eco_{source[len('new:eco_net_'):]}"
        return GATES[masters[cell]](
            {pin: net(each) for pin, each in pins[cell].items()})

    return net(pins[register]["D"])


def inputs_of(lines):
    return sorted({word for line in lines for word in line.split()[2:] if word.startswith("inst:")})


def differ(before, after, register="r"):
    """The input values under which the two edit lists differ, if any."""
    names = inputs_of(before + after)
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(before, register, values) != evaluate(after, register, values):
            return values
    return None


def depth(lines, register, source):
    """Gates from a source to the register's D pin, on the longest route."""
    masters, pins = parse(lines)

    def down(net):
        if net == source:
            return 0
        if not net.startswith("new:"):
            return None
        cell = f"eco_{net[len('new:eco_net_'):]}"
        found = [d for d in (down(each) for each in pins[cell].values()) if d is not None]
        return 1 + max(found) if found else None

    return down(pins[register]["D"])


def stub(lines, arrivals):
    """A patch with only what the rewrites read: the edit list, the register,
    the frozen nets' arrivals and the kit's OR cells."""
    patch = Patch.__new__(Patch)
    patch.lines = list(lines)
    patch.frozen = SimpleNamespace(registers={"r": SimpleNamespace(name="r")})
    patch.layout = SimpleNamespace(
        instances={name: SimpleNamespace(pins={"Y": [name]}) for name in arrivals},
        directions={f"OR{n}x{drive}_ASAP7_75t_R": {} for n in range(2, 6) for drive in (1, 2)})
    patch.layout_arrival = lambda net: arrivals[net]
    patch.delays = DELAYS
    masters, _ = parse(lines)
    patch.new_cells = {f"key:{name}": name for name in masters}
    patch.served = {}
    return patch


# u5_state[1]'s shape in eco-16: a late frozen net through an OR4 with
# another load, an OR3, an OA331 and an AO32
GROUP = [
    "cell eco_1 INVx1_ASAP7_75t_R", "net eco_net_1 eco_1 Y", "pin eco_1 A inst:a/Y",
    "cell eco_2 OR4x1_ASAP7_75t_R", "net eco_net_2 eco_2 Y",
    "pin eco_2 A new:eco_net_1", "pin eco_2 B inst:late/Y", "pin eco_2 C inst:c/Y", "pin eco_2 D inst:d/Y",
    "cell eco_3 OR3x1_ASAP7_75t_R", "net eco_net_3 eco_3 Y",
    "pin eco_3 A new:eco_net_2", "pin eco_3 B inst:e/Y", "pin eco_3 C inst:f/Y",
    "cell eco_4 OA331x1_ASAP7_75t_R", "net eco_net_4 eco_4 Y",
    "pin eco_4 A1 inst:g/Y", "pin eco_4 A2 inst:h/Y", "pin eco_4 A3 inst:h/Y",
    "pin eco_4 B1 new:eco_net_3", "pin eco_4 B2 inst:b/Y", "pin eco_4 B3 inst:b/Y", "pin eco_4 C1 inst:k/Y",
    "cell eco_5 AO32x1_ASAP7_75t_R", "net eco_net_5 eco_5 Y",
    "pin eco_5 A1 inst:p/Y", "pin eco_5 A2 inst:q/Y", "pin eco_5 A3 inst:q/Y",
    "pin eco_5 B1 new:eco_net_4", "pin eco_5 B2 inst:s/Y",
    "pin r D new:eco_net_5",
    # the OR4's other load, on another register
    "cell eco_6 INVx1_ASAP7_75t_R", "net eco_net_6 eco_6 Y", "pin eco_6 A new:eco_net_2",
    "pin other D new:eco_net_6",
]
GROUP_ARRIVALS = {"a": 930.0, "late": 1000.0, "c": 970.0, "d": 900.0, "e": 1020.0, "f": 780.0,
                  "g": 600.0, "h": 610.0, "b": 1005.0, "k": 970.0, "p": 990.0, "q": 570.0, "s": 980.0}


def test_group_rebuilt_by_arrival():
    patch = stub(GROUP, GROUP_ARRIVALS)
    result = patch.rebalance_group("r")
    assert "missing" not in result
    assert result["gate"] == "eco_4" and result["group"] == "B"
    assert result["direct"] == ["inst:e/Y", "inst:b/Y"]
    assert result["rest"] == ["inst:late/Y", "inst:c/Y", "new:eco_net_1", "inst:d/Y", "inst:f/Y"]
    assert result["removed"] == []
    assert differ(GROUP, patch.lines) is None
    masters, pins = parse(patch.lines)
    assert len(masters) == len(parse(GROUP)[0])
    assert masters["eco_3"] == "OR5"
    assert sorted(pins["eco_4"][pin] for pin in ("B1", "B2", "B3")) == \
        sorted(["inst:e/Y", "inst:b/Y", "new:eco_net_3"])
    # the late net passes an OR5, the OA331 and the AO32 instead of four gates
    assert depth(GROUP, "r", "inst:late/Y") == 4
    assert depth(patch.lines, "r", "inst:late/Y") == 3
    # the OR4 keeps its other load's function
    assert differ(GROUP, patch.lines, register="other") is None


def test_group_missing_register_is_reported():
    patch = stub([line for line in GROUP if not line.startswith("pin r D")], GROUP_ARRIVALS)
    assert "missing" in patch.rebalance_group("r")


# The event code's third late source in eco-17: an OR2 into an AO32's B1
FACTOR = [
    "cell eco_1 OR2x2_ASAP7_75t_R", "net eco_net_1 eco_1 Y", "pin eco_1 A inst:x/Y", "pin eco_1 B inst:late/Y",
    "cell eco_2 AO32x1_ASAP7_75t_R", "net eco_net_2 eco_2 Y",
    "pin eco_2 A1 inst:p/Y", "pin eco_2 A2 inst:q/Y", "pin eco_2 A3 inst:t/Y",
    "pin eco_2 B1 new:eco_net_1", "pin eco_2 B2 inst:y/Y",
    "cell eco_3 AO21x1_ASAP7_75t_R", "net eco_net_3 eco_3 Y",
    "pin eco_3 A1 inst:u/Y", "pin eco_3 A2 inst:y/Y", "pin eco_3 B new:eco_net_2",
    "pin r D new:eco_net_3",
]
FACTOR_ARRIVALS = {"x": 610.0, "late": 980.0, "p": 600.0, "q": 650.0, "t": 590.0, "y": 930.0, "u": 700.0}


def test_late_or2_becomes_the_moved_gate():
    patch = stub(FACTOR, FACTOR_ARRIVALS)
    assert patch.late_into("r") == "inst:late/Y"
    assert patch.factor_late("inst:late/Y") == 1
    assert differ(FACTOR, patch.lines) is None
    masters, pins = parse(patch.lines)
    assert len(masters) == len(parse(FACTOR)[0])
    assert masters["eco_1"] == "AO21" and pins["eco_2"]["B1"] == "inst:x/Y"
    assert depth(FACTOR, "r", "inst:late/Y") == 3
    assert depth(patch.lines, "r", "inst:late/Y") == 2
    assert len(patch.new_cells) == 3


def test_late_source_on_no_or_gate_is_refused():
    patch = stub(FACTOR, FACTOR_ARRIVALS)
    with pytest.raises(EcoError):
        patch.factor_late("inst:u/Y")


def test_truth_table_sees_a_wrong_rewrite():
    # The comparison that these tests rest on fails on a rebuilt group that
    # lost a term
    patch = stub(GROUP, GROUP_ARRIVALS)
    patch.rebalance_group("r")
    wrong = [line.replace("inst:d/Y", "inst:c/Y") if line.startswith("pin eco_3 ") else line
             for line in patch.lines]
    assert differ(GROUP, wrong) is not None
