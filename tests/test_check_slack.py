# =============================================================================
# test_check_slack.py
# Final-stage slack check on deliberately bad inputs
# =============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_slack  # noqa: E402

TIMING = """\
worst setup slack, slow        6.0 ps
worst setup slack, fast      210.4 ps
total negative slack           0.0 ps
worst hold slack, fast        10.1 ps
worst hold slack, slow        35.2 ps
"""

# hold-2's final stage
LATE = TIMING.replace("slow        6.0 ps", "slow       -7.4 ps").replace("slack           0.0 ps", "slack          -9.0 ps")

PENDING = """\
# Open items
eco-cells     158 cells added against the specification's 150
reasm:drc     tool: a row of the sign-off command's own
"""


def run(tmp_path, timing, pending, rows=None):
    (tmp_path / "timing.txt").write_text(timing)
    (tmp_path / "pending").write_text(pending)
    prefix = ["--rows", rows] if rows else []
    return check_slack.main(["--timing", str(tmp_path / "timing.txt"), "--pending", str(tmp_path / "pending")] + prefix)


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------
def test_met_slack_passes(tmp_path, capsys):
    assert run(tmp_path, TIMING, PENDING) == 0
    assert "slack check: PASS" in capsys.readouterr().out


def test_negative_slack_not_listed_fails(tmp_path, capsys):
    assert run(tmp_path, LATE, PENDING) == 1
    output = capsys.readouterr().out
    assert "MISS: setup at the slow corner is -7.4 ps, and no final-setup-slow row lists it" in output


def test_negative_slack_listed_passes(tmp_path, capsys):
    pending = PENDING + "final-setup-slow  -7.4 ps after the clock-order stitch; cause under study\n"
    assert run(tmp_path, LATE, pending) == 0
    assert "listed as final-setup-slow (-7.4 ps)" in capsys.readouterr().out


def test_slack_worse_than_listed_fails(tmp_path, capsys):
    pending = PENDING + "final-setup-slow  -3.1 ps, final-6's figure\n"
    assert run(tmp_path, LATE, pending) == 1
    assert "worse than the -3.1 ps of final-setup-slow" in capsys.readouterr().out


def test_listed_hold_miss_at_the_other_corner_fails(tmp_path, capsys):
    timing = TIMING.replace("fast        10.1 ps", "fast       -29.7 ps")
    pending = PENDING + "final-hold-slow  -29.7 ps, listed at the wrong corner\n"
    assert run(tmp_path, timing, pending) == 1
    output = capsys.readouterr().out
    assert "hold at the fast corner is -29.7 ps, and no final-hold-fast row lists it" in output
    assert "final-hold-slow lists -29.7 ps, but hold at the slow corner is met" in output


def test_row_of_a_met_slack_fails(tmp_path, capsys):
    pending = PENDING + "final-hold-fast  -2.0 ps, since mended\n"
    assert run(tmp_path, TIMING, pending) == 1
    assert "remove the row" in capsys.readouterr().out


# -----------------------------------------------------------------------------
# Strict reading
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("row", [
    "final-setup-slow  about -7 ps",
    "final-setup-slow  -7.4",
    "final-setup-slow  -7.4 ns",
    "final-setup-slow  7.4 ps",
    "final-setup-slow",
    "final-setup-typical  -7.4 ps",
])
def test_unparsed_row_fails(tmp_path, capsys, row):
    assert run(tmp_path, LATE, PENDING + row + "\n") == 1
    assert "SLACK FAIL" in capsys.readouterr().out


def test_row_listed_twice_fails(tmp_path, capsys):
    row = "final-setup-slow  -7.4 ps\n"
    assert run(tmp_path, LATE, PENDING + row + row) == 1
    assert "listed twice" in capsys.readouterr().out


@pytest.mark.parametrize("timing", [
    TIMING.replace("worst hold slack, slow        35.2 ps\n", ""),
    TIMING.replace("210.4 ps", "INF ps"),
    TIMING + "worst hold slack, typical     12.0 ps\n",
    TIMING + "worst hold slack, fast        10.1 ps\n",
    "",
])
def test_unparsed_report_fails(tmp_path, capsys, timing):
    assert run(tmp_path, timing, PENDING) == 1
    assert "SLACK FAIL" in capsys.readouterr().out


def test_missing_report_fails(tmp_path, capsys):
    (tmp_path / "pending").write_text(PENDING)
    assert check_slack.main(["--timing", str(tmp_path / "none.txt"), "--pending", str(tmp_path / "pending")]) == 1
    assert "SLACK FAIL" in capsys.readouterr().out


def test_project_pending_list_reads():
    text = (ROOT / "signoff" / "pending").read_text()
    assert isinstance(check_slack.read_pending(text), dict)


# -----------------------------------------------------------------------------
# The ECN revision's rows
# -----------------------------------------------------------------------------
def test_eco_miss_not_listed_fails(tmp_path, capsys):
    pending = PENDING + "final-setup-slow  -7.4 ps, a row of the frozen design's\n"
    assert run(tmp_path, LATE, pending, rows="eco-final") == 1
    assert "no eco-final-setup-slow row lists it" in capsys.readouterr().out


def test_eco_miss_listed_passes(tmp_path, capsys):
    pending = PENDING + "eco-final-setup-slow  -7.4 ps at the event code\n"
    assert run(tmp_path, LATE, pending, rows="eco-final") == 0
    assert "listed as eco-final-setup-slow" in capsys.readouterr().out


def test_eco_row_leaves_the_frozen_check_alone(tmp_path, capsys):
    pending = PENDING + "eco-final-setup-slow  -7.4 ps at the event code\n"
    assert run(tmp_path, LATE, pending) == 1
    assert "no final-setup-slow row lists it" in capsys.readouterr().out
