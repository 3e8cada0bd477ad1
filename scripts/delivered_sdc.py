#!/usr/bin/env python3
"""Writes the delivered SDC of one mode and corner from a timer session's facts (delivered_sdc.tcl)."""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Commands whose comment in the project's SDC must come along
EXCEPTIONS = {
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_clock_groups", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_disable_timing", "set_sense", "set_clock_sense", "create_generated_clock",
}
PORT_DELAYS = {"set_input_delay", "set_output_delay"}
VALUED_OPTIONS = {"-clock", "-reference_pin"}
PLAIN_WORD = re.compile(r"^[-+\w.*?/:]+$")
CORNER_NAMES = {"SS": "slow", "FF": "fast", "TT": "typical"}


class SdcError(Exception):
    pass


# Timer facts

def read_facts(path):
    facts = {"calls": [], "references": {}, "ports": {}}
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise SdcError("cannot read %s: %s" % (path, error.strerror))
    ended = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        where = "%s:%d" % (path, number)
        if ended:
            raise SdcError("%s: text after the end record" % where)
        if kind in ("source", "mode", "corner", "layout") and len(fields) == 2:
            facts[kind] = fields[1]
        elif kind == "call" and len(fields) >= 3:
            words = []
            for field in fields[3:]:
                if field[:2] not in ("s=", "o=", "r="):
                    raise SdcError("%s: word '%s' has no kind" % (where, field))
                words.append((field[0], field[2:]))
            facts["calls"].append((int(fields[1]), fields[2], words))
        elif kind == "reference" and len(fields) == 5:
            facts["references"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == "port" and len(fields) == 5:
            facts["ports"][fields[1]] = (fields[2], fields[3] == "1", fields[4] == "1")
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise SdcError("%s: cannot parse '%s'" % (where, line))
    if not ended:
        raise SdcError("%s: no end record, the timer session stopped early" % path)
    for key in ("source", "mode", "corner", "layout"):
        if key not in facts:
            raise SdcError("%s: no %s record" % (path, key))
    if not facts["calls"]:
        raise SdcError("%s: no constraint was recorded" % path)
    if not facts["ports"]:
        raise SdcError("%s: no port was recorded" % path)
    return facts


def timer_settings(path):
    """Ports that the timer holds a driver, load, input or output delay for."""
    kinds = {"set_driving_cell": "driver", "set_input_transition": "driver", "set_load": "load",
             "set_input_delay": "input", "set_output_delay": "output"}
    found = {kind: set() for kind in set(kinds.values())}
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise SdcError("cannot read %s: %s" % (path, error.strerror))
    if "current_design" not in text:
        raise SdcError("%s is not an SDC written by the timer" % path)
    for line in text.replace("\\\n", " ").split("\n"):
        words = line.split()
        if not words or words[0] not in kinds:
            continue
        names = re.findall(r"get_ports \{([^}]*)\}", line) + re.findall(r"get_ports ([^\s{}\]]+)\]", line)
        if not names:
            raise SdcError("%s: no port in '%s'" % (path, line.strip()))
        for group in names:
            found[kinds[words[0]]].update(group.split())
    return found


# The project's comments

class Block:
    def __init__(self, start, end, lines, guarded):
        self.start = start
        self.end = end
        self.lines = lines
        self.guarded = guarded

    def label(self):
        first = self.lines[0]
        return first if "." not in first and len(first) <= 60 else None

    def explanation(self):
        return self.lines[1:] if self.label() else self.lines


def comment_blocks(path):
    """Comment blocks of an SDC, each marked when the code under it is guarded by
    an environment variable of the flow."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise SdcError("cannot read %s: %s" % (path, error.strerror))
    blocks, current = [], None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("#"):
            if current is None:
                current = [number, number, []]
            current[1] = number
            current[2].append(text.lstrip("#").strip())
            continue
        if current is not None:
            following = next((later.strip() for later in lines[number - 1:] if later.strip()), "")
            guarded = following.startswith("if") and "::env(" in following
            blocks.append(Block(current[0], current[1], current[2], guarded))
            current = None
    if current is not None:
        blocks.append(Block(current[0], current[1], current[2], False))
    return blocks, lines


def governing(blocks, line):
    above = [block for block in blocks if block.end < line]
    return above[-1] if above else None


# Formatting

def number(value):
    text = "%.3f" % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def tcl_word(kind, text):
    if kind == "o":
        return text
    if PLAIN_WORD.match(text):
        return text
    if "\\" in text or text.count("{") != text.count("}"):
        raise SdcError("cannot quote the word '%s'" % text)
    return "{%s}" % text


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def resolve_port_delay(command, words, references):
    """Port delays against a reference pin become plain numbers from the clock edge,
    one line for -max and one for -min."""
    reference = None
    value_at = None
    sides = []
    kept = []
    skip = False
    for at, (kind, text) in enumerate(words):
        if skip:
            skip = False
            continue
        if kind == "s" and text == "-reference_pin":
            if at + 1 >= len(words) or words[at + 1][0] != "r":
                raise SdcError("%s: -reference_pin without a resolved register" % command)
            reference = words[at + 1][1]
            skip = True
            continue
        if kind == "s" and text in VALUED_OPTIONS:
            kept.append((kind, text))
            kept.append(words[at + 1])
            skip = True
            continue
        if kind == "s" and text in ("-max", "-min"):
            sides.append(text)
        if kind == "s" and value_at is None and is_number(text):
            value_at = len(kept)
        kept.append((kind, text))
    if reference is None:
        return [words]
    if reference not in references:
        raise SdcError("%s: no arrival was measured for clock %s" % (command, reference))
    if value_at is None:
        raise SdcError("%s: no delay value" % command)
    _, early, late = references[reference]
    budget = float(kept[value_at][1])
    lines = []
    for side in sides or ["-max", "-min"]:
        arrival = late if side == "-max" else early
        value = budget + arrival if command == "set_input_delay" else budget - arrival
        line = list(kept)
        line[value_at] = ("s", number(value))
        if not sides:
            line.insert(value_at, ("s", side))
        lines.append(line)
    return lines


def format_call(command, words, references):
    if command in PORT_DELAYS:
        variants = resolve_port_delay(command, words, references)
    else:
        variants = [words]
    if any(kind == "r" for variant in variants for kind, _ in variant):
        raise SdcError("%s takes a resolved register only as -reference_pin" % command)
    return [" ".join([command] + [tcl_word(kind, text) for kind, text in variant]) for variant in variants]


# Port settings of the sign-off limits

def expand(text, variables, path):
    def value(match):
        name = match.group(1)
        if name not in variables:
            raise SdcError("%s: include names $%s, which [vars] does not give" % (path, name))
        return variables[name]
    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", value, text)


def port_entries(config_path, mode, defines=None):
    entries = []
    seen = set()
    variables = {}

    def load(path):
        real = os.path.realpath(path)
        if real in seen:
            return
        seen.add(real)
        try:
            with open(path, "rb") as file:
                data = tomllib.load(file)
        except OSError as error:
            raise SdcError("cannot read %s: %s" % (path, error.strerror))
        except tomllib.TOMLDecodeError as error:
            raise SdcError("%s: %s" % (path, error))
        if not variables:
            variables.update({key: str(value) for key, value in data.get("vars", {}).items()})
            variables.update(defines or {})
        include = data.get("include")
        for name in [include] if isinstance(include, str) else include or []:
            load(os.path.join(ROOT, expand(name, variables, path)))
        for entry in data.get("timing", {}).get("port", []):
            if "name" not in entry:
                raise SdcError("%s: a [[timing.port]] entry has no name" % path)
            if mode in entry.get("modes", [mode]):
                entries.append(entry)

    load(config_path)
    return entries


def limit_notes(entries, ports, held):
    """Drivers, loads and port budgets that the limits give where the timer holds
    none, as lines of text."""
    found = {}
    for name in ports:
        direction, clock_source, constant = ports[name]

        def first(key):
            for entry in entries:
                if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
                    return entry[key]
            return None

        driver = first("driver")
        if driver is not None and direction in ("input", "bidirect") and name not in held["driver"]:
            found.setdefault("driver %s" % driver, []).append(name)
        load = first("load_ff")
        if load is not None and name not in held["load"]:
            found.setdefault("load of %s fF" % number(float(load)), []).append(name)
        for key, kind, directions in (("input_ns", "input", ("input", "bidirect")),
                                      ("output_ns", "output", ("output", "bidirect", "tristate"))):
            budget = first(key)
            if budget is None or direction not in directions or name in held[kind]:
                continue
            reason = " (a clock source)" if clock_source else " (held by case analysis)" if constant else ""
            found.setdefault("%s delay of %s to %s ps%s" % (kind, number(budget[0] * 1000), number(budget[1] * 1000),
                                                             reason), []).append(name)
    return ["%s on %s" % (what, ports_text(names)) for what, names in sorted(found.items())]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports_text(names):
    """scan_in[0] to scan_in[15] become scan_in[15:0]."""
    buses, words = {}, []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            words.append(name)
    for base, bits in buses.items():
        bits.sort()
        start = bits[0]
        for at, bit in enumerate(bits):
            if at + 1 == len(bits) or bits[at + 1] != bit + 1:
                words.append("%s[%d:%d]" % (base, bit, start) if bit != start else "%s[%d]" % (base, bit))
                if at + 1 < len(bits):
                    start = bits[at + 1]
    return ", ".join(sorted(words, key=natural))


# The file

def relative(path):
    path = os.path.abspath(path)
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for chunk in iter(lambda: file.read(1 << 20), b""):
                digest.update(chunk)
    except OSError as error:
        raise SdcError("cannot read %s: %s" % (path, error.strerror))
    return digest.hexdigest()[:16]


def delivered_sdc(facts, timer_sdc, config):
    mode, corner = facts["mode"], facts["corner"]
    source = facts["source"]
    blocks, source_lines = comment_blocks(source)
    held = timer_settings(timer_sdc)
    references = facts["references"]
    heading = [block for block in blocks if block.start == 1]
    title = heading[0].lines[0] if heading else "dlt %s mode" % mode

    out = [
        "# Generated by scripts/delivered_sdc.py (timer facts by scripts/delivered_sdc.tcl) from %s "
        "on the layout %s (sha256 %s), corner %s" % (relative(source), relative(facts["layout"]),
                                                    file_digest(facts["layout"]), corner),
        "# %s, %s corner (%s)" % (title, CORNER_NAMES.get(corner, corner), corner),
        "",
        "set_units -time ps -capacitance fF",
        "set_operating_conditions -analysis_type on_chip_variation",
    ]
    if references:
        out += [
            "",
            "# Port delays count from the clock edge. Each budget of the constraints",
            "# counts from the mean clock arrival at the registers, so the arrival at the",
            "# register nearest that mean at %s is added to input delays and taken off" % corner,
            "# output delays, late for -max and early for -min.",
        ]
        for clock in sorted(references):
            pin, early, late = references[clock]
            out.append("#   %s at %s, %s ps early, %s ps late" % (clock, pin, number(early), number(late)))

    carried = {}
    for block in blocks:
        calls = [call for call in facts["calls"] if governing(blocks, call[0]) is block]
        carried[id(block)] = any(command in EXCEPTIONS or (command == "set_timing_derate" and
                                                           any(kind == "o" for kind, _ in words))
                                 for _, command, words in calls) or not block.guarded
    current = None
    previous_line = None
    for line, command, words in facts["calls"]:
        block = governing(blocks, line)
        if block is not None and block.start == 1:
            block = None
        if block is not current or current is None and previous_line is None:
            out.append("")
            if block is not None:
                text = [block.label()] if block.label() else []
                if carried[id(block)]:
                    text += block.explanation()
                out += ["# " + comment for comment in text]
            current = block
        elif previous_line is not None and line > previous_line and \
                any(not source_lines[at].strip() for at in range(previous_line, line - 1)):
            out.append("")
        out += format_call(command, words, references)
        previous_line = line

    notes = limit_notes(port_entries(config, mode), facts["ports"], held)
    if notes:
        out += ["", "# Port limits without a setting",
                "# The sign-off limits also give these ports a setting that the constraints",
                "# leave out. Sign-off does not time with them, so this file leaves them",
                "# out too:"]
        out += ["#   " + note for note in notes]
    return "\n".join(out) + "\n"


def check_plain(text):
    """The file must stand alone: no source, no flow variables, no reference pins."""
    for at, line in enumerate(text.split("\n"), 1):
        if line.lstrip().startswith("#"):
            continue
        if line.split()[:1] == ["source"]:
            raise SdcError("line %d of the delivered SDC sources a file" % at)
        for word in ("clock_tree_built", "-reference_pin", "at_mean_arrival", "mean_clock_arrival", "::env("):
            if word in line:
                raise SdcError("line %d of the delivered SDC holds '%s'" % (at, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", required=True, help="facts of the timer session (delivered_sdc.tcl)")
    parser.add_argument("--timer-sdc", help="the session's write_sdc (default: FACTS without its suffix, .timer.sdc)")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "dlt.toml"),
                        help="sign-off configuration with the [[timing.port]] limits")
    parser.add_argument("--out", required=True, help="delivered SDC to write")
    options = parser.parse_args()
    timer_sdc = options.timer_sdc or os.path.splitext(options.facts)[0] + ".timer.sdc"
    try:
        facts = read_facts(options.facts)
        text = delivered_sdc(facts, timer_sdc, options.config)
        check_plain(text)
    except SdcError as error:
        print("delivered_sdc: %s" % error, file=sys.stderr)
        return 1
    with open(options.out, "w") as file:
        file.write(text)
    print("%s: %d commands, %s mode at %s" % (options.out, sum(1 for line in text.split("\n")
                                                                 if line and not line.startswith("#")),
                                              facts["mode"], facts["corner"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
