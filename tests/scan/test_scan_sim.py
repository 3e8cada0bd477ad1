"""The scan shift simulation passes the placed netlist of DLT_BUILD and fails broken ones."""

import csv
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.abspath(os.environ.get("DLT_BUILD", os.path.join(ROOT, "build", "dlt")))
NETLIST = os.path.join(BUILD, "place", "dlt.v")
CHAIN_TABLE = os.path.join(BUILD, "place", "scan_chains.tsv")


@pytest.fixture(scope="module")
def stitched():
    for path in (NETLIST, CHAIN_TABLE):
        assert os.path.isfile(path), "%s is missing: run make place BUILD=%s first" % (path, BUILD)


def scan_sim(work, netlist=NETLIST, chain_table=CHAIN_TABLE):
    command = ["make", "--no-print-directory", "scan-sim", "BUILD=" + BUILD,
               "SCAN_NETLIST=" + str(netlist), "SCAN_CHAIN_TABLE=" + str(chain_table),
               "SCAN_DIR=" + str(work)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_every_chain_shifts(stitched, tmp_path):
    code, output = scan_sim(tmp_path / "sim")
    assert code == 0, output
    assert "SCAN PASS: 16 chains" in output


def test_flop_taken_out_of_a_chain_fails(stitched, tmp_path):
    broken = tmp_path / "broken.v"
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "scan", "break_chain.py"), NETLIST, str(broken)],
                   check=True, capture_output=True)
    code, output = scan_sim(tmp_path / "sim", netlist=broken)
    assert code != 0, output
    assert "SCAN FAIL: 1 of 16 chains wrong" in output


def test_length_one_off_fails(stitched, tmp_path):
    with open(CHAIN_TABLE) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    rows[3]["length"] = str(int(rows[3]["length"]) + 1)
    table = tmp_path / "scan_chains.tsv"
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    code, output = scan_sim(tmp_path / "sim", chain_table=table)
    assert code != 0, output
    assert "SCAN FAIL: 1 of 16 chains wrong" in output
