# ===========================================================================
# test_eco_checks.py  ECO cell count and scan chain checks
# ===========================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REPORTS = ROOT / "flow" / "reports"
CASES = ROOT / "tests" / "cases" / "eco"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(REPORTS / script), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------------------
# Cells added and moved
# ---------------------------------------------------------------------------

def count(base="base.def", eco="eco.def", limit=5, folder=CASES):
    return run("eco_count.py", "--base", folder / base, "--eco", folder / eco,
               "--lef", CASES / "cells.lef", "--limit", limit)


def test_count_at_limit_passes():
    status, output = count()
    assert status == 0, output
    assert "3 added, 1 removed, 1 resized, 2 moved of 9 base cells" in output


def test_count_over_limit_fails():
    status, output = count(limit=4)
    assert status == 1, output
    assert output.startswith("FAIL  eco count: 5 cells added or moved, limit 4")


def test_count_of_a_truncated_layout_fails(tmp_path):
    text = (CASES / "eco.def").read_text()
    (tmp_path / "eco.def").write_text(text[:text.index("END COMPONENTS")])
    (tmp_path / "base.def").write_text((CASES / "base.def").read_text())
    status, output = count(folder=tmp_path)
    assert status == 1, output
    assert "no complete COMPONENTS section" in output


def test_count_of_a_missing_layout_fails():
    status, output = count(eco="missing.def")
    assert status == 1, output
    assert output.startswith("FAIL")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def chains(path=CASES / "chains.txt", limit=3, netlist=CASES / "chains.v"):
    arguments = [path, "--limit", limit]
    if netlist:
        arguments += ["--netlist", netlist]
    return run("scan_chains.py", *arguments)


def write_chains(tmp_path, old, new):
    text = (CASES / "chains.txt").read_text().replace(old, new)
    path = tmp_path / "chains.txt"
    path.write_text(text)
    return path


def test_chains_pass():
    status, output = chains()
    assert status == 0, output
    assert "stitching matches the netlist" in output


def test_chain_with_an_extra_flop_fails(tmp_path):
    path = write_chains(tmp_path, "chain 0 3 1\nf0\n", "chain 0 4 0\nf0\nextra\n")
    status, output = chains(path, netlist=None)
    assert status == 1, output
    assert "chain 0 holds 4 flops, limit 3" in output


@pytest.mark.parametrize("old, new, message", [
    ("chain 1 2 0", "chain 1 3 1", "lists 2 flops under a head of 3"),
    ("chain 1 2 0", "chain 1 2 1", "marked inverting 1 with 2 flops"),
    ("g1\n", "f1\n", "stands in chains 0 and 1"),
    ("f1\nf2\n", "f2\nf1\n", "f2 takes n_restored where n_f0 leads"),
])
def test_bad_chain_lists_fail(tmp_path, old, new, message):
    status, output = chains(write_chains(tmp_path, old, new))
    assert status == 1, output
    assert message in output


def test_missing_chain_list_fails():
    status, output = chains(CASES / "missing.txt")
    assert status == 1, output
    assert output.startswith("FAIL")
