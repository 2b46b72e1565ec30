# =============================================================================
# test_check_drc.py
# Router violation count on deliberately bad reports
# =============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_drc  # noqa: E402

# Violations of a routed buffer moved sideways, of a shape laid over routed
# wires and of a route stopped after its second iteration
VIOLATIONS = """\
violation type: Short
\tsrcs: net:net860 net:net40937
\tbbox = (371.1600, 187.1440) - (371.1780, 187.1550) on Layer M1
violation type: Min Area
\tsrcs: net:net860
\tbbox = (370.2420, 187.3240) - (370.2600, 187.3460) on Layer M1
"""

OTHER_FORMS = """\
violation type: Short
\tsrcs: net:net11377 obstruction:
\tbbox = (150.9480, 150.0000) - (150.9660, 150.1000) on Layer M3
violation type: DeadEnd
\tsrcs: net:_006024_
\tbbox = ( 266.9490, 202.3830 ) - ( 266.9490, 202.3830 ) on Layer M2
violation type: Cut Spacing
\tsrcs: net:u_cellbuf.row_merge\\[1\\]\\[312\\] net:VSS
\tbbox = (132.9280, 7.3920) - (132.9600, 7.4240) on Layer V6
"""


def run(tmp_path, *texts):
    paths = []
    for index, text in enumerate(texts):
        path = tmp_path / f"drc_{index}.rpt"
        path.write_text(text)
        paths.append(str(path))
    return check_drc.main(paths)


def test_clean_reports_pass(tmp_path, capsys):
    assert run(tmp_path, "", "\n") == 0
    assert "router DRC check: PASS" in capsys.readouterr().out


def test_violation_fails(tmp_path, capsys):
    assert run(tmp_path, "", VIOLATIONS) == 1
    output = capsys.readouterr().out
    assert "drc_1.rpt: 2 violations" in output
    assert "router DRC check: FAIL" in output


def test_counts_by_type_and_layer():
    counts = check_drc.read_report(VIOLATIONS + VIOLATIONS.replace("on Layer M1", "on Layer M2"))
    assert counts == {("Short", "M1"): 1, ("Min Area", "M1"): 1, ("Short", "M2"): 1, ("Min Area", "M2"): 1}


def test_other_forms_are_read():
    counts = check_drc.read_report(OTHER_FORMS)
    assert counts == {("Short", "M3"): 1, ("DeadEnd", "M2"): 1, ("Cut Spacing", "V6"): 1}


def test_missing_report_fails(tmp_path, capsys):
    assert check_drc.main([str(tmp_path / "none.rpt")]) == 1
    assert "DRC FAIL" in capsys.readouterr().out


@pytest.mark.parametrize("text", [
    "Number of violations = 3\n",
    VIOLATIONS.replace("violation type: Short", "violation: Short"),
    VIOLATIONS.replace("on Layer M1\n", "\n", 1),
    "\n".join(VIOLATIONS.splitlines()[:2]) + "\n",
    VIOLATIONS.replace("\tsrcs: net:net860\n", ""),
])
def test_unread_report_fails(tmp_path, capsys, text):
    assert run(tmp_path, text) == 1
    assert "DRC FAIL" in capsys.readouterr().out
