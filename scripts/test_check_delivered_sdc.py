"""The delivered SDC cross-check passes a small case against its own slacks and fails each kind of bad input."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "views")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = ["asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
SIDES = ["setup", "hold", "output setup", "output hold"]


def case(name):
    return os.path.join(CASES, name)


def signoff_folder(path, slacks=None, drop=None):
    """A folder laid out as sign-off's output: report.json and the timing script that names
    the liberty files and parasitics of func at TT."""
    timing = path / "timing" / "func" / "TT"
    timing.mkdir(parents=True, exist_ok=True)
    libs = " ".join('"%s"' % os.path.join(LIBRARY, name) for name in LIBS)
    (timing / "sta.tcl").write_text('set ::so::libs [list %s]\nset ::so::spef "%s"\n' % (libs, case("sdc_case.spef")))
    figures, items = {}, []
    for side, value in (slacks or {}).items():
        if side == drop:
            continue
        if side.startswith("output"):
            items.append({"name": "%s/func/TT" % side.replace(" ", "_"), "text": "%.6f ns (at least 0)" % (value / 1000)})
        else:
            figures["%s_slack_func_TT_ns" % side] = value / 1000
    (path / "report.json").write_text(json.dumps({"figures": figures, "checks": {"slack": {"items": items}}}))
    return str(path)


def run_check(signoff, sdc, work):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_delivered_sdc.py"),
               "--netlist", case("sdc_case.v"), "--signoff", signoff, "--work", str(work),
               "--threads", "1", "--sdc", "func", "TT", sdc]
    return subprocess.run(command, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def own_slacks(tmp_path_factory):
    """The small case's slacks as the timer gives them, read off the table of a run
    against a report without figures."""
    path = tmp_path_factory.mktemp("own")
    result = run_check(signoff_folder(path), case("sdc_case.sdc"), path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    slacks = {}
    for line in result.stdout.splitlines():
        for side in SIDES:
            if line.startswith("func  TT") and line[8:].strip().startswith(side + "  "):
                slacks[side] = float(line.split()[-3])
    assert sorted(slacks) == sorted(SIDES), result.stdout
    return slacks


def edited(tmp_path, old, new):
    text = open(case("sdc_case.sdc")).read()
    assert old in text
    path = tmp_path / "sdc_case.sdc"
    path.write_text(text.replace(old, new))
    return str(path)


def test_case_matches_its_own_slacks(tmp_path, own_slacks):
    result = run_check(signoff_folder(tmp_path, own_slacks), case("sdc_case.sdc"), tmp_path / "work")
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failures(result)
    assert "delivered SDC: pass" in result.stdout


def test_changed_port_delay_fails(tmp_path, own_slacks):
    sdc = edited(tmp_path, "-max 150 [get_ports data_out]", "-max 156 [get_ports data_out]")
    result = run_check(signoff_folder(tmp_path, own_slacks), sdc, tmp_path / "work")
    assert result.returncode == 1
    lines = failures(result)
    assert any("worst setup slack" in line and "(-6.000 ps)" in line for line in lines), result.stdout
    assert any("worst output setup slack" in line for line in lines), result.stdout


def test_missing_figure_fails(tmp_path, own_slacks):
    result = run_check(signoff_folder(tmp_path, own_slacks, drop="hold"), case("sdc_case.sdc"), tmp_path / "work")
    assert result.returncode == 1
    assert failures(result) == ["FAIL func TT: sign-off has no worst hold slack"]


def test_name_that_matches_nothing_fails(tmp_path, own_slacks):
    sdc = edited(tmp_path, "set_load 5 [get_ports data_out]", "set_load 5 [get_ports data_outs]")
    result = run_check(signoff_folder(tmp_path, own_slacks), sdc, tmp_path / "work")
    assert result.returncode == 1
    assert any("data_outs" in line for line in failures(result)), result.stdout


def test_helper_call_fails(tmp_path, own_slacks):
    sdc = edited(tmp_path, "set_input_delay -clock core -max 180",
                 "set_input_delay {*}[at_mean_arrival core] -max 180")
    result = run_check(signoff_folder(tmp_path, own_slacks), sdc, tmp_path / "work")
    assert result.returncode == 1
    assert any("sta exited 1" in line for line in failures(result)), result.stdout


def test_missing_sdc_fails(tmp_path, own_slacks):
    result = run_check(signoff_folder(tmp_path, own_slacks), str(tmp_path / "none.sdc"), tmp_path / "work")
    assert result.returncode == 1
    assert any("no delivered SDC" in line for line in failures(result))
