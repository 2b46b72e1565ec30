# =============================================================================
# test_eco_endpoint.py
# Endpoint gates of the ECO edit list on small netlists
# =============================================================================

import pathlib
import shutil
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import eco_proof  # noqa: E402
from eco_netlist import Design, Patch, Simulator, endpoints, verify  # noqa: E402

GATE = {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}
DIRECTIONS = {
    "AND2x2_ASAP7_75t_R": GATE,
    "OR2x2_ASAP7_75t_R": GATE,
    "NAND2x1_ASAP7_75t_R": GATE,
    "NOR2x1_ASAP7_75t_R": GATE,
    "XOR2x2_ASAP7_75t_R": GATE,
    "INVx1_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "DFFHQNx1_ASAP7_75t_R": {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"},
}
TEXTS = {
    ("AND2", "Y"): "(A & B)",
    ("OR2", "Y"): "(A | B)",
    ("NAND2", "Y"): "~(A & B)",
    ("NOR2", "Y"): "~(A | B)",
    ("XOR2", "Y"): "(A ^ B)",
    ("INV", "Y"): "~A",
}
FUNCTIONS = dict(TEXTS)

FROZEN = """\
module top (clk, a, b, c, d, q);
  input clk, a, b, c, d;
  output q;
  wire f, qn;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(f));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(f), .QN(qn));
  INVx1_ASAP7_75t_R g2 (.A(qn), .Y(q));
endmodule
"""

# The register also loads when c and d are both set
WIDER = FROZEN.replace("wire f, qn;", "wire f, qn, e, p;").replace(
    ".D(f)", ".D(p)").replace(
    "  DFFHQNx1", "  AND2x2_ASAP7_75t_R g3 (.A(c), .B(d), .Y(e));\n"
                 "  OR2x2_ASAP7_75t_R g4 (.A(f), .B(e), .Y(p));\n  DFFHQNx1")

# a XOR c is no AND or OR of a AND b with anything
OTHER = FROZEN.replace("wire f, qn;", "wire f, qn, x;").replace(".D(f)", ".D(x)").replace(
    "  DFFHQNx1", "  XOR2x2_ASAP7_75t_R g3 (.A(a), .B(c), .Y(x));\n  DFFHQNx1")


@pytest.fixture
def build(tmp_path, monkeypatch):
    solvers = [name for name in eco_proof.SOLVERS if shutil.which(name)]
    if not solvers:
        pytest.fail(f"no SAT solver installed (tried {', '.join(eco_proof.SOLVERS)})")
    monkeypatch.setenv("ECO_SAT_SOLVER", solvers[0])

    def make(patched_text):
        (tmp_path / "frozen.v").write_text(FROZEN)
        (tmp_path / "patched.v").write_text(patched_text)
        frozen = Design(str(tmp_path / "frozen.v"), DIRECTIONS, "frozen")
        patched = Design(str(tmp_path / "patched.v"), DIRECTIONS, "patched")
        layout = Design(str(tmp_path / "frozen.v"), DIRECTIONS, "layout")
        prover = eco_proof.Prover(TEXTS, Simulator.leaf)
        patch = Patch(frozen, patched, layout, Simulator(FUNCTIONS), set(), "INVx1_ASAP7_75t_R", prover, [])
        return patch, endpoints(frozen)[("r", "D")], endpoints(patched)[("r", "D")]
    return make


def test_wider_load_takes_one_gate_and_a_copy(build):
    patch, frozen_net, patched_net = build(WIDER)
    plan = patch.endpoint_gate(frozen_net, patched_net)
    assert plan is not None
    assert plan[4] in ("f | a", "f | a | b")
    patch.current = "r D"
    source = patch.endpoint_edit(plan)
    patch.lines.append(f"pin r D {source}")
    cells = [line.split()[2] for line in patch.lines if line.startswith("cell ")]
    assert len(cells) <= 3
    missing, differ, undecided, checked = verify(patch.layout, patch.patched, patch.lines, [("r", "D")],
                                                 patch.prover, [])
    assert not (missing or differ or undecided)


def test_function_out_of_reach_gives_no_plan(build):
    patch, frozen_net, patched_net = build(OTHER)
    assert patch.endpoint_gate(frozen_net, patched_net) is None
