#!/usr/bin/env python3
"""Cuts the small sign-off folder on which scripts/path_excerpts.py is tested out of a whole run's."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts"))

import path_excerpts  # noqa: E402

MODE, CORNER = path_excerpts.GATE_MODE, path_excerpts.GATE_CORNER


def first_paths(text):
    """The first path of each group, as the report prints it."""
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    kept, groups = [], set()
    for block in blocks[1:]:
        group = re.search(r"^Path Group: (.*)$", block, re.M).group(1)
        if group not in groups:
            groups.add(group)
            kept.append(block)
    return "".join(kept)


def write(path, banner, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("# %s\n" % banner)
        handle.write(text.rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of a whole run")
    parser.add_argument("--timer", required=True, help="folder of path_excerpts.py's session at func SS")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", default=os.path.join(HERE, "paths_good"))
    args = parser.parse_args()
    banner = "Cut by tests/cases/make_path_cases.py from run %s" % args.run
    source = os.path.join(args.signoff, "timing", MODE, CORNER)
    target = os.path.join(args.out, "signoff", "timing", MODE, CORNER)

    reports = {}
    for word in ["setup", "hold"]:
        with open(os.path.join(source, word + ".rpt")) as handle:
            reports[word] = first_paths(handle.read())
        write(os.path.join(target, word + ".rpt"), banner, reports[word])

    # Slack lines: the worst of each class and side, and those of the reported endpoints
    facts = path_excerpts.Facts(os.path.join(source, "sta.tsv"))
    constraints = path_excerpts.Constraints(os.path.join(source, "effective.sdc"))
    pin_clocks = {}
    with open(os.path.join(args.timer, "facts.tsv")) as handle:
        timer_facts = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("# ")]
    for fields in timer_facts:
        if fields[0] == "clock_pin":
            pin_clocks[fields[1]] = set(fields[2:])
    classifier = path_excerpts.Classifier(facts, constraints, pin_clocks)
    reported = set()
    for text in reports.values():
        for path in path_excerpts.parse_paths(text, path_excerpts.SIGNOFF_SCALE, "report"):
            reported.add(path.end_pin)
    chosen = set()
    for side in ["max", "min"]:
        worst = {}
        for line in facts.slacks[side]:
            kind = classifier.kind(line)
            if kind not in worst or line["slack"] < worst[kind]["slack"]:
                worst[kind] = line
            if line["end"] in reported or kind == "regional":
                chosen.add((side, line["end"], line["start"]))
        chosen.update((side, line["end"], line["start"]) for line in worst.values())

    pins = {pin for _, end, start in chosen for pin in (end, start)}
    instances = {path_excerpts.instance_of(pin) for pin in pins}
    macro_masters = {facts.masters[name] for name in instances & facts.macros}
    lines, listed = [], set()
    with open(os.path.join(source, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack" and (fields[1], fields[5], fields[6]) in chosen:
                lines.append(line)
            elif kind in ("worst", "end"):
                lines.append(line)
            elif kind == "sink" and path_excerpts.instance_of(fields[2]) in instances:
                lines.append(line)
            elif kind == "cell":
                used = [name for name in fields[3:] if name in instances]
                if used:
                    lines.append("\t".join(fields[:3] + used) + "\n")
            elif kind == "cell_arc" and fields[1] in macro_masters \
                    and any(pin.endswith("/" + fields[4]) for pin in pins):
                lines.append(line)
            elif kind == "macro_pin" and path_excerpts.instance_of(fields[1]) in instances - listed:
                listed.add(path_excerpts.instance_of(fields[1]))
                lines.append(line)
    write(os.path.join(target, "sta.tsv"), banner, "".join(lines))

    # Constraints: derates, bounds and the delays of the ports in use
    with open(os.path.join(source, "effective.sdc")) as handle:
        statements = handle.read().replace("\\\n", "\x00").splitlines()
    kept = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("create_clock", "create_generated_clock", "set_timing_derate", "set_max_delay",
                        "set_false_path"):
            kept.append(statement)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", statement)
            if port and port.group(1) in pins:
                kept.append(statement)
    write(os.path.join(target, "effective.sdc"), banner, "\n".join(kept).replace("\x00", "\\\n"))

    # The session's enable paths and the clocks of the pins in use
    timer = os.path.join(args.out, "timer", "%s_%s" % (MODE, CORNER))
    with open(os.path.join(args.timer, "paths.rpt")) as handle:
        write(os.path.join(timer, "paths.rpt"), banner, handle.read())
    rows = ["\t".join(fields) for fields in timer_facts
            if fields[0] == "enable_driver" or path_excerpts.instance_of(fields[1]) in instances]
    write(os.path.join(timer, "facts.tsv"), banner, "\n".join(rows))


if __name__ == "__main__":
    main()
