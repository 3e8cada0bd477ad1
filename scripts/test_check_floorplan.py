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


def test_routed_layout_passes():
    result = run_check("routed_good", "--only", LAYOUT_CHECKS, "--routed")
    assert result.returncode == 0, result.stdout


def test_routed_layout_needs_the_option():
    result = run_check("routed_good", "--only", "keepout")
    assert result.returncode == 1, result.stdout
    assert "no obstruction on M1" in result.stdout


@pytest.mark.parametrize("variant, check", [
    ("routed_keepout_wire", "keepout"),
    ("routed_layer", "layers"),
])
def test_broken_routed_layout_fails(variant, check):
    result = run_check(variant, "--only", LAYOUT_CHECKS, "--routed")
    assert result.returncode == 1, result.stdout
    assert failed_checks(result.stdout) == {check}


def test_sparse_floorplan_fails_utilization():
    floorplan = os.path.join(CASES, "floorplan_good.def")
    result = run_check("good", "--floorplan-def", floorplan, "--only", "utilization")
    assert result.returncode == 1, result.stdout
    assert failed_checks(result.stdout) == {"utilization"}


def test_unstitched_chains_fail_when_required():
    result = run_check("good", "--only", "scan", "--require-chains")
    assert result.returncode == 1, result.stdout


# Stitched chains on a small netlist: chain 0 on clk_core, one flop behind a
# clock gate, chain 1 on clk_cmp, and scan_en through one buffer
FLOPS = {"f0": "clk_core", "f1": "gated", "f2": "clk_cmp", "f3": "clk_cmp"}
CHAINS = [["f0", "f1"], ["f2", "f3"]]


def stitched_def(path, flops=FLOPS, chains=CHAINS, enable_loads=None):
    if enable_loads is None:
        enable_loads = list(flops) + ["g0"]
    components = [(name, "SDFHx1_ASAP7_75t_L") for name in flops]
    components += [("g0", "ICGx1_ASAP7_75t_R"), ("b0", "BUFx4_ASAP7_75t_R")]
    ports = ["clk_core", "clk_cmp", "scan_en"]
    nets = {
        "clk_core": [("PIN", "clk_core"), ("g0", "CLK")],
        "clk_cmp": [("PIN", "clk_cmp")],
        "gated": [("g0", "GCLK")],
        "scan_en": [("PIN", "scan_en"), ("b0", "A")],
        "scan_enable": [("b0", "Y")] + [(name, "SE") for name in enable_loads],
    }
    for name, clock in flops.items():
        nets[clock].append((name, "CLK"))
    for index, members in enumerate(chains):
        ports += ["scan_in[%d]" % index, "scan_out[%d]" % index]
        net = "scan_in_%d" % index
        nets[net] = [("PIN", "scan_in[%d]" % index)]
        for name in members:
            nets[net].append((name, "SI"))
            net = "%s_qn" % name
            nets[net] = [(name, "QN")]
        nets[net].append(("PIN", "scan_out[%d]" % index))
    lines = ["VERSION 5.8 ;", "DESIGN dlt ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", "COMPONENTS %d ;" % len(components)]
    for position, (name, master) in enumerate(components):
        lines.append("    - %s %s + PLACED ( %d 10000 ) N ;" % (name, master, 10000 + 5000 * position))
    lines += ["END COMPONENTS", "PINS %d ;" % len(ports)]
    for port in ports:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL ;" % (port, port))
    lines += ["END PINS", "NETS %d ;" % len(nets)]
    for net, terms in nets.items():
        lines.append("    - %s %s ;" % (net, " ".join("( %s %s )" % term for term in terms)))
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return str(path)


def run_scan_check(path):
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
        "--placed-def", path, "--only", "scan", "--require-chains",
        "--floorplan", os.path.join(CASES, "floorplan_cases.tcl"),
        "--config", os.path.join(ROOT, "flow", "config.mk"),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_stitched_chains_pass(tmp_path):
    result = run_scan_check(stitched_def(tmp_path / "stitched.def"))
    assert result.returncode == 0, result.stdout
    assert "2 chains" in result.stdout


@pytest.mark.parametrize("variant, finding", [
    ("mixed_clocks", "has flops on clk_cmp, clk_core"),
    ("sync_end", "ends on the synchronizer stage"),
    ("broken", "1 scan flops in no chain"),
    ("enable_missing", "not on scan_en, such as g0"),
])
def test_faulty_chains_fail(tmp_path, variant, finding):
    flops, chains, enable_loads = FLOPS, CHAINS, None
    if variant == "mixed_clocks":
        chains = [["f0", "f2"], ["f1", "f3"]]
    elif variant == "sync_end":
        flops = {"f0": "clk_core", "u_sync.stage_1": "gated", "f2": "clk_cmp", "f3": "clk_cmp"}
        chains = [["f0", "u_sync.stage_1"], ["f2", "f3"]]
    elif variant == "broken":
        chains = [["f0"], ["f2", "f3"]]
    elif variant == "enable_missing":
        enable_loads = ("f0", "f1", "f2", "f3")
    result = run_scan_check(stitched_def(tmp_path / "faulty.def", flops, chains, enable_loads))
    assert result.returncode == 1, result.stdout
    assert failed_checks(result.stdout) == {"scan"}
    assert finding in result.stdout, result.stdout


def run_scan_enable(start=None):
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
        "--placed-def", os.path.join(CASES, "scan_enable_wide.def"),
        "--floorplan", os.path.join(CASES, "floorplan_cases.tcl"),
        "--config", os.path.join(ROOT, "flow", "config.mk"),
        "--only", "scan", "--require-chains",
    ]
    if start:
        command += ["--start-def", os.path.join(CASES, "scan_enable_%s.def" % start)]
    return subprocess.run(command, capture_output=True, text=True)


def test_scan_enable_limit_without_start_fails():
    result = run_scan_enable()
    assert result.returncode == 1
    assert "drives 40 pins" in result.stdout


def test_scan_enable_net_inherited_from_start_passes():
    result = run_scan_enable("wide")
    assert result.returncode == 0, result.stdout
    assert "none added" in result.stdout


def test_scan_enable_net_grown_since_start_fails():
    result = run_scan_enable("narrow")
    assert result.returncode == 1
    assert "drives 40 pins" in result.stdout
