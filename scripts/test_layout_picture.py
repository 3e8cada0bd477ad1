"""The layout picture is drawn from a small routed layout and refused for each broken one."""

import os
import struct
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# The script needs KLayout's Python module, which the flow's interpreter has.
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def draw(def_path, *options):
    command = [PYTHON, os.path.join(ROOT, "scripts", "layout_picture.py"), "--def", def_path] + list(options)
    return subprocess.run(command, capture_output=True, text=True)


def png_size(path):
    with open(path, "rb") as handle:
        header = handle.read(24)
    assert header[:8] == b"\x89PNG\r\n\x1a\n"
    return struct.unpack(">II", header[16:24])


def test_small_layout_is_drawn(tmp_path):
    floorplan = tmp_path / "layout.png"
    routed = tmp_path / "layout_routed.png"
    result = draw(os.path.join(CASES, "picture_good.def"), "--out", str(floorplan),
                  "--routed", str(routed), "--width", "1000")
    assert result.returncode == 0, result.stderr
    assert "2 macros, 6 clock gates" in result.stdout
    assert "2 trunk buffers on 3 nets, 1 pad buffers" in result.stdout
    for path in (floorplan, routed):
        width, height = png_size(path)
        assert width == 1000 and height > 500


@pytest.mark.parametrize("variant, message", [
    ("no_macro", "no macro"),
    ("missing_gate", "clock gate instance missing: u_clock_control.u_gate_read.u_icg"),
    ("no_keepout", "no keep-out"),
    ("unrouted_trunk", "clock trunk nets without routed wires: clock_trunk_west_clock"),
])
def test_broken_layout_is_refused(tmp_path, variant, message):
    picture = tmp_path / "layout.png"
    result = draw(os.path.join(CASES, "picture_%s.def" % variant), "--out", str(picture))
    assert result.returncode == 1, result.stdout
    assert message in result.stderr
    assert not picture.exists()


def test_missing_def_is_refused(tmp_path):
    result = draw(str(tmp_path / "missing.def"), "--out", str(tmp_path / "layout.png"))
    assert result.returncode == 1
    assert "not found" in result.stderr
