# =============================================================================
# test_power_sources.py
# Bump feed points from a small DEF
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

DEF_TEXT = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 21000 0 ) ( 21000 100000 )
      NEW M9 2000 + SHAPE STRIPE ( 61000 0 ) ( 61000 100000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 21000 ) ( 100000 21000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 39000 0 ) ( 39000 100000 )
      NEW M9 2000 + SHAPE STRIPE ( 79000 0 ) ( 79000 100000 ) ;
END SPECIALNETS
"""


def run(tmp_path, text):
    path = tmp_path / "layout.def"
    path.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_sources.py"), str(path)],
                          capture_output=True, text=True, timeout=60)


def test_points_on_straps_under_bumps(tmp_path):
    result = run(tmp_path, DEF_TEXT)
    assert result.returncode == 0, result.stderr
    vdd = [line for line in result.stdout.splitlines() if line.startswith("sources.VDD")][0]
    vss = [line for line in result.stdout.splitlines() if line.startswith("sources.VSS")][0]
    # VDD bumps at x = 20 and 60, y = 20 and 60; VSS bumps at x = 40 and 80, y = 40 and 80
    assert vdd.count('"M9"') == 4 and '["M9", 21.000, 20.000]' in vdd and '["M9", 61.000, 60.000]' in vdd
    assert vss.count('"M9"') == 4 and '["M9", 39.000, 40.000]' in vss and '["M9", 79.000, 80.000]' in vss


def test_fails_without_a_strap_under_any_bump(tmp_path):
    result = run(tmp_path, DEF_TEXT.replace("( 21000 0 ) ( 21000 100000 )", "( 30000 0 ) ( 30000 100000 )")
                                   .replace("( 61000 0 ) ( 61000 100000 )", "( 90000 0 ) ( 90000 100000 )"))
    assert result.returncode != 0
    assert "no bump of VDD" in result.stderr


def test_fails_without_supply_straps(tmp_path):
    result = run(tmp_path, DEF_TEXT.replace("M9", "M7"))
    assert result.returncode != 0
    assert "no M9 strap of VDD" in result.stderr
