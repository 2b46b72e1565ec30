# =============================================================================
# test_check_eco.py
# ECO limit check on small layouts
# =============================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_eco  # noqa: E402

CASES = ROOT / "tests" / "cases" / "eco"


def run(capsys, eco, chains, *extra):
    code = check_eco.main(["--frozen", str(CASES / "frozen.def"), "--eco", str(CASES / eco),
                           "--chains", str(CASES / chains), *extra])
    return code, capsys.readouterr().out


def test_good_layout_passes(capsys):
    code, out = run(capsys, "good.def", "chains_good.txt")
    assert code == 0
    assert "cells_added          2" in out
    assert out.strip().endswith("ECO CHECK PASS")


def test_bad_layout_fails_on_every_limit(capsys):
    code, out = run(capsys, "bad.def", "chains_bad.txt", "--max-added", "1")
    assert code == 1
    for text in ("cells added, over 1", "macro ram0 changed", "clock cell clkbuf_0 changed",
                 "clock net eco_clock_net added or removed", "no leaf net of the frozen tree",
                 "differ by more than 10%"):
        assert text in out
    assert out.strip().endswith("ECO CHECK FAIL")


def test_missing_report_fails(capsys):
    code, out = run(capsys, "good.def", "no_such_chains.txt")
    assert code == 1
    assert "ECO CHECK FAIL" in out
