# ===========================================================================
# test_ir_spread.py  Static IR drop report on a hand-solved grid
# ===========================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "reports" / "ir_spread.py"
CASES = ROOT / "tests" / "cases" / "reports"


def run(*arguments, layout="ir_strap.def", bumps=CASES / "ir_bumps.txt"):
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / layout),
               "--lef", str(CASES / "cells.lef"), str(CASES / "ir_block.lef"),
               "--bumps", str(bumps), "--power", str(CASES / "ir_power.tsv"),
               "--block-power", "ir_block", "0.7", *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def signoff_log(folder, volts):
    (folder / "VDD.log").write_text(f"Worstcase IR drop: {volts:.3e} V\n")
    return folder


# ---------------------------------------------------------------------------
# Hand-solved case
# ---------------------------------------------------------------------------

# The block draws 1 mA. The M6 strap from the feed box edge to the crossing is
# 27.2 um / 0.288 um at 0.38 ohm (35.89 ohm), the via two V5 cuts (5.90 ohm),
# and the pin from the crossing to its middle 5 um / 0.12 um at 0.463 ohm
# (19.29 ohm). The cell draws 0.05 mA through 17.2 um of the M1 and M2 rail
# pair, 18 nm wide each (480.04 ohm).
def test_hand_solved_grid():
    status, output = run()
    assert status == 0, output
    assert "spread over pin crossings: worst 5.97% 41.79 mV" in output
    assert "35.89 mV from the bumps to the M6 crossings and 5.90 mV through V5" in output
    assert "pin middles tied as sign-off: worst 8.73% 61.08 mV" in output
    assert "on the rails 24.00 mV" in output
    assert "FIGURE ir_spread_vdd_mv 41.79" in output


def test_agrees_with_signoff(tmp_path):
    status, output = run("--signoff", signoff_log(tmp_path, 0.0611))
    assert status == 0, output
    assert "PASS  ir_spread VDD" in output


def test_within_limit():
    status, output = run("--limit", "6.0")
    assert status == 0, output
    assert "PASS  ir_spread VDD: 5.97%" in output


# ---------------------------------------------------------------------------
# Inputs that must fail
# ---------------------------------------------------------------------------

def test_fails_over_limit():
    status, output = run("--limit", "5.9")
    assert status == 1, output
    assert "FAIL  ir_spread VDD: 5.97%" in output


def test_fails_against_another_signoff_drop(tmp_path):
    status, output = run("--signoff", signoff_log(tmp_path, 0.0482))
    assert status == 1, output
    assert "FAIL  ir_spread VDD" in output


@pytest.mark.parametrize("layout", ["truncated.def", "missing.def"])
def test_fails_on_a_bad_layout(layout):
    status, output = run(layout=layout)
    assert status == 1, output
    assert output.startswith("FAIL")


def test_fails_on_an_unparsed_feed_point(tmp_path):
    bumps = tmp_path / "bumps.txt"
    bumps.write_text("VDD M6 2.000\n")
    status, output = run(bumps=bumps)
    assert status == 1, output
    assert "FAIL" in output and "not 'NET LAYER X Y'" in output


def test_fails_when_the_solve_stops_short():
    status, output = run("--iterations", "1")
    assert status == 1, output
    assert "FAIL" in output and "the solve stopped" in output
