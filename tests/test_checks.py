# =============================================================================
# test_checks.py
# Each project check seen to fail on a bad input
# =============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCAN_CASE = ROOT / "tests" / "cases" / "scan" / "stitched.v"
SCAN_SHIFT = "--clock clk --clock reg_clk --hold scan_en=1 --hold scan_mode=1 --hold rst_n=1"


def make(target, tmp_path, **variables):
    command = ["make", "--no-print-directory", "-f", "tools/checks.mk", target,
               f"CHECKS_BUILD={tmp_path / 'checks'}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def script(name, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / name), *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, source, name, old, new, count=1):
    text = Path(source).read_text()
    assert text.count(old) == count, f"{old!r} is not in {source} {count} time(s)"
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------
def rtl_sources():
    return json.loads((ROOT / "design.json").read_text())["files"]


def test_four_state_fails_on_an_output_register_without_reset(tmp_path):
    egress = "rtl/reasm_gather_egress.sv"
    broken = edited(tmp_path, ROOT / egress, "reasm_gather_egress.sv",
                    "      out_valid <= 1'b0;\n", "      out_valid <= out_valid;\n")
    sources = [str(broken) if name == egress else name for name in rtl_sources()]
    status, output = make("check-four-state", tmp_path, RTL_SOURCES=" ".join(sources))
    assert status != 0
    assert "FOUR-STATE FAIL" in output and "m_axis_tvalid is x" in output


def test_four_state_fails_without_its_sources(tmp_path):
    sources = rtl_sources() + ["rtl/missing_unit.sv"]
    status, output = make("check-four-state", tmp_path, RTL_SOURCES=" ".join(sources))
    assert status != 0


# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
def scan(tmp_path, netlist, **variables):
    return make("check-scan", tmp_path, SCAN_NETLIST=netlist, SCAN_TOP="scan_example",
                SCAN_CHAINS=2, SCAN_SHIFT=SCAN_SHIFT, **variables)


def test_scan_passes_on_the_stitched_example(tmp_path):
    status, output = scan(tmp_path, SCAN_CASE)
    assert status == 0, output
    assert "SCAN PASS" in output
    table = (tmp_path / "checks" / "scan" / "chains.txt").read_text().splitlines()
    assert table[1].split()[:3] == ["0", "4", "1"]
    assert table[2].split()[:3] == ["1", "3", "1"]


def test_scan_fails_on_a_broken_chain(tmp_path):
    broken = edited(tmp_path, SCAN_CASE, "broken.v", ".SI(n_d1), .QN(n_d2)", ".SI(n_d2), .QN(n_d2)")
    status, output = scan(tmp_path, broken)
    assert status != 0
    assert "SCAN FAIL: chain 1: ends at net" in output


def test_scan_fails_on_a_fork(tmp_path):
    forked = edited(tmp_path, SCAN_CASE, "forked.v", "  // Synchronizer stage",
                    "  SDFHx1_ASAP7_75t_R extra (.CLK(clk), .D(n_d1), .SE(scan_en), .SI(n_d1), .QN(n_x));\n"
                    "  // Synchronizer stage")
    status, output = scan(tmp_path, forked)
    assert status != 0
    assert "SCAN FAIL: chain 1: forks at net" in output


def test_scan_fails_on_a_flop_off_the_chains(tmp_path):
    loose = edited(tmp_path, SCAN_CASE, "loose.v", "  // Synchronizer stage",
                   "  SDFHx1_ASAP7_75t_R extra (.CLK(clk), .D(n_d1), .SE(scan_en), .SI(n_x), .QN(n_x));\n"
                   "  // Synchronizer stage")
    status, output = scan(tmp_path, loose)
    assert status != 0
    assert "1 scan flip-flops are on no chain" in output


def test_scan_fails_when_a_flop_takes_its_data_input(tmp_path):
    # The structure is intact, so only the simulation can see this: d1 takes
    # d0's inverted output through its D pin, which flips the chain's parity
    stuck = edited(tmp_path, SCAN_CASE, "stuck.v", ".D(n_d0_func), .SE(scan_en)", ".D(n_d0_func), .SE(1'b0)")
    status, output = scan(tmp_path, stuck)
    assert status != 0
    assert "SCAN FAIL chain 1: traced 3 flip-flops inverted, simulated 3 not inverted" in output
    assert "SCAN PASS" not in output.splitlines()


def test_scan_fails_when_a_clock_gate_blocks_the_shift(tmp_path):
    gated = edited(tmp_path, SCAN_CASE, "gated.v", ".ENA(n_d2), .SE(scan_en)", ".ENA(n_d2), .SE(1'b0)")
    status, output = scan(tmp_path, gated)
    assert status != 0
    assert "SCAN FAIL chain 0" in output
    assert "SCAN PASS" not in output.splitlines()


def test_scan_fails_on_a_chain_length_other_than_expected(tmp_path):
    expect = tmp_path / "expect.txt"
    expect.write_text("0 4 1\n1 4 1\n")
    status, output = scan(tmp_path, SCAN_CASE, SCAN_EXPECT=expect)
    assert status != 0
    assert "chain 1: 3 flip-flops traced, 4 expected" in output


def test_scan_fails_on_an_inversion_other_than_expected(tmp_path):
    expect = tmp_path / "expect.txt"
    expect.write_text("0 4 0\n1 3 1\n")
    status, output = scan(tmp_path, SCAN_CASE, SCAN_EXPECT=expect)
    assert status != 0
    assert "chain 0: traced inverted, expected not inverted" in output


def test_scan_fails_on_the_wrong_number_of_chains(tmp_path):
    status, output = make("check-scan", tmp_path, SCAN_NETLIST=SCAN_CASE, SCAN_TOP="scan_example",
                          SCAN_CHAINS=16, SCAN_SHIFT=SCAN_SHIFT)
    assert status != 0
    assert "2 scan ports where 16 chains are required" in output


def test_scan_fails_without_a_netlist(tmp_path):
    status, output = scan(tmp_path, tmp_path / "missing.v")
    assert status != 0
    assert "SCAN FAIL" in output


def test_scan_fails_on_an_unreadable_line(tmp_path):
    garbled = edited(tmp_path, SCAN_CASE, "garbled.v", "  wire n_sync;\n", "  wire n_sync;\n  ?? not verilog\n")
    status, output = scan(tmp_path, garbled)
    assert status != 0
    assert "SCAN FAIL: unexpected character" in output


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
def small_def(masters):
    lines = [f"COMPONENTS {len(masters)} ;"]
    lines += [f"    - cell{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def test_slvt_passes_at_the_limit(tmp_path):
    path = tmp_path / "at_limit.def"
    masters = ["INVx1_ASAP7_75t_SL"] * 28 + ["INVx1_ASAP7_75t_R"] * 72 + ["TAPCELL_ASAP7_75t_L"] * 50
    path.write_text(small_def(masters + ["fakeram7_256x256"]))
    status, output = script("check_slvt.py", "--def", str(path))
    assert status == 0, output
    assert "SLVT PASS: 28.00% of 100 cells" in output


def test_slvt_fails_over_the_limit(tmp_path):
    # Taps would bring the share under the limit: they are not counted
    path = tmp_path / "over.def"
    masters = ["NAND2xp5_ASAP7_75t_SL"] * 29 + ["INVx1_ASAP7_75t_L"] * 71 + ["TAPCELL_ASAP7_75t_L"] * 50
    path.write_text(small_def(masters))
    status, output = script("check_slvt.py", "--def", str(path))
    assert status != 0
    assert "SLVT FAIL: 29.00% of 100 cells, over 28%" in output


def test_slvt_fails_on_a_truncated_def(tmp_path):
    path = tmp_path / "truncated.def"
    path.write_text(small_def(["INVx1_ASAP7_75t_R"] * 3).replace("COMPONENTS 3 ;", "COMPONENTS 4 ;"))
    status, output = script("check_slvt.py", "--def", str(path))
    assert status != 0
    assert "declares 4 components and lists 3" in output


def test_slvt_fails_without_a_def(tmp_path):
    status, output = script("check_slvt.py", "--def", str(tmp_path / "missing.def"))
    assert status != 0


# -----------------------------------------------------------------------------
# Clock-path slew
# -----------------------------------------------------------------------------
CLOCKS_SDC = """create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
"""


def clock_slew(tmp_path, sdc_text, netlist=SCAN_CASE):
    sdc = tmp_path / "mode.sdc"
    sdc.write_text(CLOCKS_SDC + sdc_text)
    library = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    arguments = ["--sdc", str(sdc), "--netlist", str(netlist), "--top", "scan_example",
                 "--corner", "slow=none", "--out", str(tmp_path / "slew")]
    for vt in ("RVT", "LVT", "SLVT"):
        arguments += ["--liberty", f"slow={library}/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"]
    return script("check_clock_slew.py", *arguments)


def test_clock_slew_fails_over_a_clock_path_limit(tmp_path):
    # The clk pins see about 21 ps; reg_clk pins about 14 ps under the looser limit
    status, output = clock_slew(tmp_path, "set_max_transition 15 -clock_path [get_clocks clk]\n"
                                          "set_max_transition 60 -clock_path [all_clocks]\n")
    assert status != 0
    assert "CLOCK SLEW FAIL slow mode: c0/CLK slew 21.5 ps, limit 15 ps" in output
    assert "lockup0/CLK" not in output
    assert "6 pins over their limit" in output


def test_clock_slew_passes_under_the_limit(tmp_path):
    status, output = clock_slew(tmp_path, "set_max_transition 25 \\\n  -clock_path [all_clocks]\n")
    assert status == 0, output
    assert "11 clock-tree pins, worst margin 3.5 ps at" in output


def test_clock_slew_fails_without_the_layout(tmp_path):
    status, output = clock_slew(tmp_path, "set_max_transition 25 -clock_path [all_clocks]\n",
                                netlist=tmp_path / "missing.v")
    assert status != 0
    assert "missing" in output


def test_clock_slew_fails_on_a_limit_it_cannot_read(tmp_path):
    status, output = clock_slew(tmp_path, "set_max_transition $limit -clock_path [all_clocks]\n")
    assert status != 0
    assert "mode.sdc:4: cannot read" in output


def test_clock_slew_fails_without_a_limit(tmp_path):
    status, output = clock_slew(tmp_path, "# set_max_transition 60 -clock_path [all_clocks]\n"
                                          "set_max_transition 120 [current_design]\n")
    assert status != 0
    assert "CLOCK SLEW FAIL: no clock-path slew limit" in output


def test_clock_slew_fails_without_its_constraints(tmp_path):
    status, output = script("check_clock_slew.py", "--sdc", str(tmp_path / "missing.sdc"))
    assert status != 0


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
