"""The four-state reset check passes after reset and fails without one."""

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def xcheck(work, plusargs=""):
    command = ["make", "--no-print-directory", "xcheck", "XCHECK_DIR=" + str(work),
               "XCHECK_PLUSARGS=" + plusargs]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_outputs_known_after_reset(tmp_path):
    code, output = xcheck(tmp_path / "reset")
    assert code == 0, output
    assert "XCHECK PASS" in output


def test_outputs_unknown_without_reset(tmp_path):
    code, output = xcheck(tmp_path / "no_reset", "+no_reset")
    assert code != 0, output
    assert "XCHECK FAIL" in output
