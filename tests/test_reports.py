# ===========================================================================
# test_reports.py  Report scripts against inputs that must fail
# ===========================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REPORTS = ROOT / "flow" / "reports"
CASES = ROOT / "tests" / "cases" / "reports"
FAKE_TIMER = f"{sys.executable} {CASES / 'fake_timer.py'}"


def run(script, *arguments, timer_output=None, timer_exit=0):
    env = dict(os.environ)
    env.pop("STA_COMMAND", None)
    if timer_output:
        env["FAKE_TIMER_OUTPUT"] = str(CASES / timer_output)
        env["FAKE_TIMER_EXIT"] = str(timer_exit)
    result = subprocess.run([sys.executable, str(REPORTS / script), *map(str, arguments)],
                            capture_output=True, text=True, env=env, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

def test_slvt_share_at_limit_passes():
    status, output = run("slvt_share.py", CASES / "slvt_limit.def")
    assert status == 0, output
    assert "25.00%" in output


@pytest.mark.parametrize("design", ["slvt_heavy.def", "slvt_heavy.v", "truncated.def", "missing.def"])
def test_slvt_share_fails(design):
    status, output = run("slvt_share.py", CASES / design)
    assert status == 1, output
    assert output.startswith("FAIL")


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

def test_utilization_passes():
    status, output = run("utilization.py", "--lef", CASES / "cells.lef",
                         "--floorplan", CASES / "floorplan_good.def", "--final", CASES / "final_good.def")
    assert status == 0, output
    assert "51.3%" in output


@pytest.mark.parametrize("floorplan, final", [
    ("floorplan_sparse.def", None),
    ("floorplan_good.def", "final_moved_core.def"),
    ("truncated.def", None),
    ("missing.def", None),
])
def test_utilization_fails(floorplan, final):
    arguments = ["--lef", CASES / "cells.lef", "--floorplan", CASES / floorplan]
    if final:
        arguments += ["--final", CASES / final]
    status, output = run("utilization.py", *arguments)
    assert status == 1, output
    assert "FAIL" in output


# ---------------------------------------------------------------------------
# Flat loads in the timer
# ---------------------------------------------------------------------------

def flat_inputs(work, top_spef="flat.spef"):
    return ["--sta", FAKE_TIMER, "--work", work,
            "--top-netlist", CASES / "flat_top.v", "--partition-netlist", CASES / "flat_partition.v",
            "--top-spef", CASES / top_spef, "--partition-spef", CASES / "flat.spef"]


def clock_tree(work, timer_output, top_spef="flat.spef"):
    return run("clock_tree.py", *flat_inputs(work, top_spef), "--sdc", CASES / "flat.sdc",
               "--corner", "ss", CASES / "flat.lib", "--corner", "ff", CASES / "flat.lib",
               timer_output=timer_output)


def test_clock_tree_passes(tmp_path):
    status, output = clock_tree(tmp_path, "clock_good.txt")
    assert status == 0, output
    assert "FIGURE clock_skew_ff_ps 70.0" in output


@pytest.mark.parametrize("timer_output", ["clock_skewed.txt", "clock_late.txt", "clock_unclocked.txt",
                                          "clock_black_box.txt", "timing_error.txt"])
def test_clock_tree_fails(tmp_path, timer_output):
    status, output = clock_tree(tmp_path, timer_output)
    assert status == 1, output
    assert "FAIL" in output


def test_clock_tree_fails_without_parasitics(tmp_path):
    status, output = clock_tree(tmp_path, "clock_good.txt", top_spef="missing.spef")
    assert status == 1, output
    assert "no file" in output


def test_clock_tree_fails_without_timer(tmp_path):
    status, output = run("clock_tree.py", *flat_inputs(tmp_path)[2:], "--work", tmp_path,
                         "--sdc", CASES / "flat.sdc", "--corner", "ss", CASES / "flat.lib")
    assert status == 1, output
    assert "no timer command" in output


def flat_timing(work, timer_output, timer_exit=0):
    return run("flat_timing.py", *flat_inputs(work),
               "--mode", "func", CASES / "flat.sdc", "--mode", "shift", CASES / "flat.sdc",
               "--corner", "ss", CASES / "flat.lib", "--corner", "ff", CASES / "flat.lib",
               timer_output=timer_output, timer_exit=timer_exit)


def test_flat_timing_passes(tmp_path):
    status, output = flat_timing(tmp_path, "timing_good.txt")
    assert status == 0, output
    assert output.count("PASS") == 10


@pytest.mark.parametrize("timer_output", ["timing_hold.txt", "timing_untimed.txt", "timing_error.txt",
                                          "timing_garbled.txt", "timing_scan_enable.txt"])
def test_flat_timing_fails(tmp_path, timer_output):
    status, output = flat_timing(tmp_path, timer_output)
    assert status == 1, output
    assert "FAIL" in output


def test_flat_timing_fails_when_the_timer_fails(tmp_path):
    status, output = flat_timing(tmp_path, "timing_good.txt", timer_exit=1)
    assert status == 1, output
    assert "exited with 1" in output


# ---------------------------------------------------------------------------
# Idle power
# ---------------------------------------------------------------------------

def idle_power(work, timer_output, log="workload.log", busy_end="from_busy_end.saif"):
    return run("idle_power.py", *flat_inputs(work), "--sdc", CASES / "flat.sdc", "--libs", CASES / "flat.lib",
               "--log", CASES / log,
               "--saif", "100.0", CASES / "from_busy_start.saif",
               "--saif", "300.0", CASES / busy_end,
               "--saif", "350.0", CASES / "from_idle_start.saif",
               timer_output=timer_output)


def test_idle_power_passes(tmp_path):
    status, output = idle_power(tmp_path, "power_good.txt")
    assert status == 0, output
    assert "FIGURE idle_power_pct 10.00" in output


def test_idle_power_busy_window(tmp_path):
    idle_power(tmp_path, "power_good.txt")
    window = (tmp_path / "busy_window.saif").read_text()
    assert "(DURATION 200000)" in window
    assert "(clk (T0 100000) (T1 100000) (TX 0) (TC 400))" in window


@pytest.mark.parametrize("timer_output", ["power_high.txt", "power_sparse.txt", "power_truncated.txt",
                                          "timing_error.txt"])
def test_idle_power_fails(tmp_path, timer_output):
    status, output = idle_power(tmp_path, timer_output)
    assert status == 1, output
    assert "FAIL" in output


def test_idle_power_fails_without_windows(tmp_path):
    status, output = idle_power(tmp_path, "power_good.txt", log="workload_no_idle.log")
    assert status == 1, output
    assert "idle_start_ns" in output


def test_idle_power_fails_on_unlike_activity(tmp_path):
    status, output = idle_power(tmp_path, "power_good.txt", busy_end="from_busy_end_other.saif")
    assert status == 1, output
    assert "differ" in output


# ---------------------------------------------------------------------------
# GDS vias
# ---------------------------------------------------------------------------

def gds_vias(tmp_path, pad, design_file="vias.def"):
    layout = tmp_path / "vias.gds"
    subprocess.run(["klayout", "-b", "-r", str(CASES / "via_layout.py"), "-rd", f"out={layout}",
                    "-rd", f"pad={pad}"], check=True, capture_output=True)
    result = subprocess.run(["klayout", "-b", "-r", str(REPORTS / "gds_vias.py"), "-rd", "design=chip",
                             "-rd", f"def={CASES / design_file}", "-rd", f"gds={layout}"],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_gds_vias_pass(tmp_path):
    status, output = gds_vias(tmp_path, 12)
    assert status == 0, output
    assert "2 vias of chip" in output


def test_gds_vias_fail_on_other_pad(tmp_path):
    status, output = gds_vias(tmp_path, 48)
    assert status == 1, output
    assert "VIA45_1_2_58_58 on M4" in output


@pytest.mark.parametrize("design_file", ["truncated.def", "missing.def"])
def test_gds_vias_fail_on_bad_def(tmp_path, design_file):
    status, output = gds_vias(tmp_path, 12, design_file)
    assert status == 1, output
    assert output.startswith("FAIL")
