# =============================================================================
# test_eco_proof.py
# Net equality proofs of the ECO on small netlists
# =============================================================================

import pathlib
import shutil
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import eco_proof  # noqa: E402
from eco_netlist import Design, Simulator, endpoints  # noqa: E402

CASES = ROOT / "tests" / "cases" / "eco_proof"

GATE = {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}
DIRECTIONS = {
    "AND2x2_ASAP7_75t_R": GATE,
    "OR2x2_ASAP7_75t_R": GATE,
    "NAND2x1_ASAP7_75t_R": GATE,
    "INVx1_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
}
TEXTS = {
    ("AND2", "Y"): "(A & B)",
    ("OR2", "Y"): "(A | B)",
    ("NAND2", "Y"): "~(A & B)",
    ("INV", "Y"): "~A",
}


# Each solver that the ECO can use and that is installed; none fails
INSTALLED = [name for name in eco_proof.SOLVERS if shutil.which(name)]


@pytest.fixture(params=INSTALLED or ["none"])
def designs(request, monkeypatch):
    if request.param == "none":
        pytest.fail(f"no SAT solver installed (tried {', '.join(eco_proof.SOLVERS)})")
    monkeypatch.setenv("ECO_SAT_SOLVER", request.param)
    first = Design(str(CASES / "a.v"), DIRECTIONS, "first")
    second = Design(str(CASES / "b.v"), DIRECTIONS, "second")
    return first, second, eco_proof.Prover(TEXTS, Simulator.leaf)


def test_equal_outputs_are_proved(designs):
    first, second, prover = designs
    assert prover.equal(first, "y", second, "y") is True


def test_different_outputs_give_a_counterexample(designs):
    first, second, prover = designs
    example = prover.equal(first, "z", second, "z")
    assert isinstance(example, dict)
    # a AND c against a OR c: the inputs must differ
    assert example[("port", "a")] != example[("port", "c")]


def test_complement_is_proved_where_asked(designs):
    first, second, prover = designs
    assert isinstance(prover.equal(first, "y", second, "y", inverted=True), dict)


def test_batch_finds_the_one_that_differs(designs):
    first, second, prover = designs
    points = endpoints(first)
    pairs = [(prover.literal(first, points[key]), prover.literal(second, points[key])) for key in sorted(points)]
    index, example = prover.differ(pairs)
    assert sorted(points)[index] == ("port", "z")


def test_missing_solver_fails(designs, monkeypatch):
    first, second, prover = designs
    monkeypatch.setenv("ECO_SAT_SOLVER", "no-such-solver")
    with pytest.raises(eco_proof.ProofError):
        prover.equal(first, "z", second, "z")
