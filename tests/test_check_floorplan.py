# =============================================================================
# test_check_floorplan.py
# Floorplan and scan check on deliberately bad inputs
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

import check_floorplan  # noqa: E402

LEF = """\
MACRO fakeram7_256x256
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END fakeram7_256x256
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_L
"""

CONFIG = """\
export REASM_CORE_SIZE   = 80.000 80.000
export REASM_DIE_AREA_MAX = 9000
export REASM_KEEPOUT     = 10.0
export REASM_CORE_MARGIN = 2.0
export MAX_ROUTING_LAYER = M7
REASM_UTILISATION = 62
REASM_UTILISATION_TOLERANCE = 0.5
"""

# A 100 um die: a buffer inside the north-east keep-out, an M3 wire across
# it, a signal wire on M8, an ingress pin on the south edge and a macro
# turned R90
BAD_DEF = """\
VERSION 5.8 ;
DESIGN reasm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 asap7sc7p5t 2000 50000 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_macro fakeram7_256x256 + FIXED ( 10000 10000 ) E ;
    - u_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_L + PLACED ( 32000 50000 ) N ;
    - u_stray BUFx2_ASAP7_75t_L + PLACED ( 95000 95000 ) N ;
END COMPONENTS
PINS 1 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 50000 0 ) N ;
END PINS
NETS 2 ;
    - crossing ( u_flop_a QN ) ( u_stray A ) + ROUTED M3 ( 90000 80000 ) ( * 99000 ) ;
    - high ( u_flop_b QN ) ( u_flop_a SI ) + ROUTED M7 ( 32000 50000 ) ( * 60000 ) M7_M8
      NEW M8 ( 32000 60000 ) ( 30000 * ) ;
END NETS
END DESIGN
"""

GOOD_CHAINS = "".join(
    f"chain {c} scan_in[{c}] scan_out[{c}] 2\n"
    f"flop 0 chain{c}_a clk 0\nflop 1 chain{c}_b clk 1\nout scan_out[{c}] 1\nend\n"
    for c in range(16))


def write_inputs(folder, chains):
    platform = folder / "platform"
    (platform / "lef").mkdir(parents=True)
    (platform / "lef" / "cells.lef").write_text(LEF)
    (folder / "config.mk").write_text(CONFIG)
    (folder / "reasm.def").write_text(BAD_DEF)
    (folder / "chains.txt").write_text(chains)
    return ["--placed", str(folder / "reasm.def"), "--floorplan", str(folder / "reasm.def"),
            "--config", str(folder / "config.mk"), "--platform", str(platform),
            "--chains", str(folder / "chains.txt")]


def misses(output):
    return [line[len("MISS: "):] for line in output.splitlines() if line.startswith("MISS: ")]


def test_bad_layout_fails(tmp_path, capsys):
    chains = "chain 0 scan_in[0] scan_out[0] 2\nflop 0 u_flop_a clk 0\nflop 1 u_flop_b clk 1\nout scan_out[0] 1\nend\n"
    assert check_floorplan.main(write_inputs(tmp_path, chains)) == 1
    found = misses(capsys.readouterr().out)
    assert any("keep-out holds u_stray" in miss for miss in found)
    assert any("keep-out holds a nets wire on M3" in miss for miss in found)
    assert any("signal wire lies on M8" in miss for miss in found)
    assert any("pin s_axis_tvalid is not on the west edge" in miss for miss in found)
    assert any("macro u_macro is turned E" in miss for miss in found)
    assert any("1 scan chains, not 16" in miss for miss in found)
    assert any("not the fixed 80.000 x 80.000 um" in miss for miss in found)
    assert any("die area 10000 um2 over 9000 um2" in miss for miss in found)
    assert any("utilisation 2.20% at the floorplan, not within 0.5 points of 62%" in miss for miss in found)


def test_fixed_outline_passes(tmp_path):
    write_inputs(tmp_path, GOOD_CHAINS)
    settings = check_floorplan.read_settings(str(tmp_path / "config.mk"))
    settings["REASM_CORE_SIZE"] = "96.000 96.000"
    settings["REASM_DIE_AREA_MAX"] = "10000"
    settings["REASM_UTILISATION"] = "2.2"
    sizes, classes = check_floorplan.read_lef_sizes(str(tmp_path / "platform"))
    design = check_floorplan.read_def(str(tmp_path / "reasm.def"))
    found = []
    check_floorplan.check_outline(design, design, settings, sizes, classes, found)
    assert found == []


def test_good_chains_pass():
    chains = check_floorplan.read_chains_text(GOOD_CHAINS)
    names = {name for chain in chains for name in chain["flops"]}
    found = []
    check_floorplan.check_chains(chains, names, set(), found)
    assert found == []


def test_bad_chains_fail():
    # Unbalanced, a clock change without a lockup latch, a flop twice and a
    # synchronizer stage in a chain
    text = GOOD_CHAINS.replace("flop 1 chain3_b clk 1\n", "flop 1 chain3_b clk 1\nflop 2 chain3_c clk 0\n")
    text = text.replace("flop 0 chain5_a clk 0", "flop 0 chain5_a reg_clk 0")
    text = text.replace("flop 1 chain7_b clk 1", "flop 1 chain6_b clk 1")
    text = text.replace("flop 0 chain9_a clk 0", "flop 0 u_sync.meta$ clk 0")
    chains = check_floorplan.read_chains_text(text)
    names = {f"chain{c}_{k}" for c in range(16) for k in "ab"}
    found = []
    check_floorplan.check_chains(chains, names, {"u_sync.meta$"}, found)
    assert any("not within 10%" in miss for miss in found)
    assert any("without a lockup latch" in miss for miss in found)
    assert any("stand in two places" in miss for miss in found)
    assert any("in no chain" in miss for miss in found)
    assert any("synchronizer stage u_sync.meta$" in miss for miss in found)


def outline_misses(folder, utilisation, tolerance="0.5"):
    settings = check_floorplan.read_settings(str(folder / "config.mk"))
    settings.update(REASM_CORE_SIZE="96.000 96.000", REASM_DIE_AREA_MAX="10000",
                    REASM_UTILISATION=utilisation, REASM_UTILISATION_TOLERANCE=tolerance)
    sizes, classes = check_floorplan.read_lef_sizes(str(folder / "platform"))
    design = check_floorplan.read_def(str(folder / "reasm.def"))
    found = []
    check_floorplan.check_outline(design, design, settings, sizes, classes, found)
    return found


def test_utilisation_off_target_fails(tmp_path):
    # The test layout starts at 2.20%: 200.67 um2 of cells and macro over
    # a 96 um core less its 10 um keep-out
    write_inputs(tmp_path, GOOD_CHAINS)
    assert outline_misses(tmp_path, "1.6") == ["utilisation 2.20% at the floorplan, not within 0.5 points of 1.6%"]
    assert outline_misses(tmp_path, "2.8") == ["utilisation 2.20% at the floorplan, not within 0.5 points of 2.8%"]
    assert outline_misses(tmp_path, "2.0", tolerance="0.1") != []


def test_utilisation_within_tolerance_passes(tmp_path):
    write_inputs(tmp_path, GOOD_CHAINS)
    assert outline_misses(tmp_path, "1.75") == []
    assert outline_misses(tmp_path, "2.65") == []


def test_utilisation_without_its_tolerance_fails(tmp_path):
    arguments = write_inputs(tmp_path, GOOD_CHAINS)
    (tmp_path / "config.mk").write_text(CONFIG.replace("REASM_UTILISATION_TOLERANCE = 0.5\n", ""))
    with pytest.raises(KeyError):
        check_floorplan.main(arguments)
