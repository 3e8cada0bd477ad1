"""The ECO cell list takes a plain netlist and refuses what the ECO script cannot place."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco")


def run_list(name, tmp_path):
    out = tmp_path / "cells.tcl"
    command = [sys.executable, os.path.join(ROOT, "scripts", "eco_patch_list.py"),
               "--netlist", os.path.join(CASES, name), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True), out


def test_good_netlist(tmp_path):
    result, out = run_list("delta_good.v", tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "cfg_addr_n input 2 11" in text
    assert "{DFFHQNx1_ASAP7_75t_L {u_lost_line.logged$_SDFF_PP0_} {QN {net _0001_} CLK {port clk 0} D {net _0002_}}}" in text
    assert "A {port cfg_addr_n 9}" in text
    assert "Y {port flag_out 0}" in text
    assert "3 cells, 1 flops" in result.stdout


def test_constant_refused(tmp_path):
    result, _ = run_list("delta_constant.v", tmp_path)
    assert result.returncode != 0
    assert "constant" in result.stderr


def test_assign_refused(tmp_path):
    result, _ = run_list("delta_assign.v", tmp_path)
    assert result.returncode != 0
    assert "assign" in result.stderr


def test_bit_outside_port_refused(tmp_path):
    result, _ = run_list("delta_bit_outside.v", tmp_path)
    assert result.returncode != 0
    assert "outside port" in result.stderr
