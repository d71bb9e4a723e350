# ===========================================================================
# test_check_floorplan.py  Floorplan check on a good and bad layout
# ===========================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"


def run_check(def_name, tmp_path=None, chains=None):
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"),
               "--level", "partition",
               "--def", str(CASES / def_name) if tmp_path is None else str(tmp_path / def_name),
               "--lef", str(CASES / "cells.lef"),
               "--chains", str(chains or CASES / "chains.txt"),
               "--settings", str(CASES / "settings.tcl")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_layout_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


def test_bank_turned_the_wrong_way_fails():
    result = run_check("bad_orientation.def")
    assert result.returncode == 1
    assert "FAIL  bank pairs" in result.stdout


def test_truncated_layout_fails(tmp_path):
    text = (CASES / "good.def").read_text()
    (tmp_path / "truncated.def").write_text(text[:text.index("END COMPONENTS")])
    result = run_check("truncated.def", tmp_path)
    assert result.returncode == 2
    assert "FAIL  input" in result.stdout


def test_long_chain_fails(tmp_path):
    names = [f"flop_{index}" for index in range(33)]
    lines = [f"chain {index} 3 1" for index in range(9)]
    body = []
    for index in range(9):
        body.append(lines[index])
        body += names[3 * index:3 * index + 3]
    body.append("chain 9 991 1")
    body += [names[27 + index % 6] for index in range(991)]
    chains = tmp_path / "chains.txt"
    chains.write_text("\n".join(body) + "\n")
    result = run_check("good.def", chains=chains)
    assert result.returncode == 1
    assert "FAIL  chain length" in result.stdout


@pytest.mark.parametrize("missing", ["--chains", "--settings"])
def test_missing_input_fails(missing):
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "--level", "partition",
               "--def", str(CASES / "good.def"), "--lef", str(CASES / "cells.lef"),
               "--chains", str(CASES / "chains.txt"), "--settings", str(CASES / "settings.tcl")]
    at = command.index(missing)
    command[at + 1] = str(CASES / "absent.txt")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
