"""The floorplan check passes a clean small layout and fails each broken one."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LAYOUT_CHECKS = "outline,keepout,pins,macros,scan,layers"


def run_check(variant, *options):
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
        "--placed-def", os.path.join(CASES, "floorplan_%s.def" % variant),
        "--floorplan", os.path.join(CASES, "floorplan_cases.tcl"),
        "--config", os.path.join(ROOT, "flow", "config.mk"),
    ] + list(options)
    return subprocess.run(command, capture_output=True, text=True)


def failed_checks(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL")}


def test_clean_layout_passes():
    result = run_check("good", "--only", LAYOUT_CHECKS)
    assert result.returncode == 0, result.stdout
    assert "floorplan check passed" in result.stdout


@pytest.mark.parametrize("variant, check", [
    ("keepout_cell", "keepout"),
    ("keepout_wire", "keepout"),
    ("pin_side", "pins"),
    ("macro_facing", "macros"),
    ("plain_flop", "scan"),
    ("layer", "layers"),
])
def test_broken_layout_fails(variant, check):
    result = run_check(variant, "--only", LAYOUT_CHECKS)
    assert result.returncode == 1, result.stdout
    assert check in failed_checks(result.stdout)


def test_sparse_floorplan_fails_utilization():
    floorplan = os.path.join(CASES, "floorplan_good.def")
    result = run_check("good", "--floorplan-def", floorplan, "--only", "utilization")
    assert result.returncode == 1, result.stdout
    assert failed_checks(result.stdout) == {"utilization"}


def test_unstitched_chains_fail_when_required():
    result = run_check("good", "--only", "scan", "--require-chains")
    assert result.returncode == 1, result.stdout
