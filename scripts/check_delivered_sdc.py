#!/usr/bin/env python3
"""Worst setup and hold slack of the final netlist against each delivered SDC, in sta, beside sign-off's."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "check_delivered_sdc.tcl")


class CheckError(Exception):
    pass


def signoff_inputs(signoff, mode, corner):
    """Liberty files and parasitics that sign-off timed this mode and corner with."""
    path = os.path.join(signoff, "timing", mode, corner, "sta.tcl")
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    spef = re.search(r'^set ::so::spef "([^"]+)"$', text, re.MULTILINE)
    if not libs or not re.findall(r'"([^"]+)"', libs.group(1)):
        raise CheckError("%s lists no liberty files" % path)
    if not spef:
        raise CheckError("%s names no parasitics" % path)
    return re.findall(r'"([^"]+)"', libs.group(1)), spef.group(1)


# Worst slack over every endpoint, then at the output ports alone
SIDES = ["setup", "hold", "output_setup", "output_hold"]


def signoff_figures(signoff):
    """Sign-off's worst slacks in ps, keyed by (side, mode, corner). The overall ones
    are figures, the output ones items of its slack check."""
    path = os.path.join(signoff, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    except json.JSONDecodeError as error:
        raise CheckError("%s: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise CheckError("%s has no figures" % path)
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns", key)
        if match and isinstance(value, (int, float)):
            found[match.groups()] = value * 1000.0
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    for item in items if isinstance(items, list) else []:
        name, text = item.get("name", ""), item.get("text", "")
        match = re.fullmatch(r"(output_setup|output_hold)/([a-z]+)/([A-Z]+)", name)
        value = re.match(r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\b", text)
        if match and value:
            found[match.groups()] = float(value.group(1)) * 1000.0
    return found


def time_sdc(netlist, libs, spef, sdc, log, threads):
    """Worst setup and hold slack in ps, or a CheckError."""
    environment = dict(os.environ, DLT_LIBERTY="\n".join(libs), DLT_NETLIST=netlist, DLT_SPEF=spef, DLT_SDC=sdc)
    command = ["sta", "-no_splash", "-threads", str(threads), "-exit", SESSION]
    with open(log, "w") as file:
        result = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT)
    with open(log) as file:
        lines = file.read().split("\n")
    # Any warning on a line of the SDC (a name that matches nothing, say) fails it
    where = "%s line " % os.path.basename(sdc)
    faults = [line for line in lines if line.startswith("Error") or line.startswith("Warning") and where in line]
    if result.returncode != 0 or faults:
        shown = faults[:3] or lines[-3:]
        raise CheckError("sta exited %d on %s (%s): %s" % (result.returncode, sdc, log, " | ".join(shown)))
    slacks = {}
    for line in lines:
        match = re.fullmatch(r"(setup|hold|output_setup|output_hold)_slack_ps (-?[0-9.eE+-]+)", line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    for side in SIDES:
        if side not in slacks:
            raise CheckError("no %s slack in %s" % (side, log))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder (report.json, timing/)")
    parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"),
                        help="a delivered SDC and the mode and sign-off corner (SS, FF) it is for")
    parser.add_argument("--work", required=True, help="folder for the timer's logs")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    failures = []
    rows = []
    try:
        figures = signoff_figures(options.signoff)
    except CheckError as error:
        print("FAIL %s" % error)
        return 1
    if not os.path.exists(options.netlist):
        print("FAIL no netlist %s" % options.netlist)
        return 1

    for mode, corner, sdc in options.sdc:
        try:
            libs, spef = signoff_inputs(options.signoff, mode, corner)
            if not os.path.exists(sdc):
                raise CheckError("no delivered SDC %s" % sdc)
            log = os.path.join(options.work, "sta_%s_%s.log" % (mode, corner.lower()))
            slacks = time_sdc(options.netlist, libs, spef, sdc, log, options.threads)
        except CheckError as error:
            failures.append("%s %s: %s" % (mode, corner, error))
            rows += [[mode, corner, side.replace("_", " "), "-", "-", "-"] for side in SIDES]
            continue
        for side in SIDES:
            what = side.replace("_", " ")
            mine = slacks[side]
            theirs = figures.get((side, mode, corner))
            if theirs is None:
                failures.append("%s %s: sign-off has no worst %s slack" % (mode, corner, what))
                rows.append([mode, corner, what, "%.3f" % mine, "-", "-"])
                continue
            difference = mine - theirs
            rows.append([mode, corner, what, "%.3f" % mine, "%.3f" % theirs, "%+.3f" % difference])
            if abs(difference) > options.tolerance_ps:
                failures.append("%s %s: worst %s slack %.3f ps against sign-off's %.3f ps (%+.3f ps)"
                                % (mode, corner, what, mine, theirs, difference))

    header = ["mode", "corner", "worst slack", "delivered ps", "sign-off ps", "difference"]
    widths = [max(len(row[at]) for row in rows + [header]) for at in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if at < 3 else cell.rjust(width)
                        for at, (cell, width) in enumerate(zip(row, widths))).rstrip())
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("delivered SDC: %d failed" % len(failures))
        return 1
    print("delivered SDC: pass, every slack within %g ps of sign-off" % options.tolerance_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
