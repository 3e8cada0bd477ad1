"""The views check passes a small consistent set and fails each kind of broken view."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "views")


def case(name):
    return os.path.join(CASES, name)


def run_check(slow="slow.lib", fast="fast.lib", lef=None, def_file=None):
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "check_views.py"),
        "--lef", lef or case("dlt.lef"),
        "--def", def_file or case("dlt.def"),
        "--pair", slow if os.path.isabs(slow) else case(slow),
        fast if os.path.isabs(fast) else case(fast),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def edited(tmp_path, name, old, new):
    text = open(case(name)).read()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return str(path)


def test_consistent_views_pass():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failures(result)
    assert "views: pass" in result.stdout


def test_missing_pin_fails():
    result = run_check(slow="missing_pin.lib")
    assert result.returncode == 1
    assert any("LEF pin data_in[1] is not a Liberty pin" in line for line in failures(result))


def test_fast_slower_than_slow_fails():
    result = run_check(fast="fast_slower.lib")
    assert result.returncode == 1
    lines = failures(result)
    assert len(lines) == 1
    assert "cell_fall clk_core to data_out" in lines[0]


def test_clock_pin_without_clock_fails(tmp_path):
    fast = edited(tmp_path, "fast.lib", "clock : true;\n      capacitance : 4.65;",
                  "capacitance : 4.65;")
    result = run_check(fast=fast)
    assert result.returncode == 1
    assert any("clock pin clk_cmp" in line for line in failures(result))


def test_lef_size_off_the_die_fails(tmp_path):
    def_file = edited(tmp_path, "dlt.def", "( 12500 8640 )", "( 12500 8856 )")
    result = run_check(def_file=def_file)
    assert result.returncode == 1
    assert any("SIZE 12.5 BY 8.64" in line for line in failures(result))


def test_direction_mismatch_fails(tmp_path):
    lef = edited(tmp_path, "dlt.lef", "DIRECTION OUTPUT", "DIRECTION INPUT")
    result = run_check(lef=lef)
    assert result.returncode == 1
    assert any("pin data_out is output in Liberty" in line for line in failures(result))


def test_cut_off_liberty_fails(tmp_path):
    text = open(case("slow.lib")).read()
    path = tmp_path / "cut.lib"
    path.write_text(text[:text.index("pin (data_out)")])
    result = run_check(slow=str(path))
    assert result.returncode == 1
    assert any("file ends inside a group" in line for line in failures(result))


def test_no_clock_arc_fails(tmp_path):
    slow = edited(tmp_path, "slow.lib", 'related_pin : "clk_core";\n        timing_type : rising_edge;',
                  'related_pin : "clk_cmp";\n        timing_type : rising_edge;')
    result = run_check(slow=slow)
    assert result.returncode == 1
    assert any("no clk_core-to-output arc" in line for line in failures(result))


def test_obstruction_over_keepout_fails(tmp_path):
    lef = edited(tmp_path, "dlt.lef", "RECT 0 4 6 6 ;", "RECT 0 4 7 6 ;")
    result = run_check(lef=lef)
    assert result.returncode == 1
    assert any("covers the keep-out" in line for line in failures(result))


def test_missing_keepout_fails(tmp_path):
    def_file = edited(tmp_path, "dlt.def", "    - PLACEMENT RECT ( 6000 4000 ) ( 8000 6000 ) ;\n", "")
    result = run_check(def_file=def_file)
    assert result.returncode == 1
    assert any("no keep-out" in line for line in failures(result))


def test_open_keepout_opens_the_full_obstruction(tmp_path):
    lef = edited(tmp_path, "dlt.lef", "RECT 0 0 12.5 4 ;\n     RECT 0 6 12.5 8.64 ;\n     RECT 0 4 6 6 ;\n     RECT 8 4 12.5 6 ;",
                 "RECT 0 0 12.5 8.64 ;")
    assert run_check(lef=lef).returncode == 1
    opened = tmp_path / "opened.lef"
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "open_keepout.py"), "--lef", lef,
                    "--def", case("dlt.def"), "--out", str(opened)], check=True, capture_output=True)
    result = run_check(lef=str(opened))
    assert result.returncode == 0, result.stdout
