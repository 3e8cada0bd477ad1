#!/usr/bin/env python3
"""Timing path excerpts of a sign-off run, written as a reStructuredText record."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMER_SCRIPT = os.path.join(ROOT, "scripts", "path_excerpts.tcl")

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SIDES = [("max", "setup"), ("min", "hold")]
GATES = ["cmd", "ingress", "xbar", "banks", "read", "cfg"]
GATE_MODE, GATE_CORNER = "func", "SS"
MACRO_FAMILIES = ("u_bank_", "u_check_", "u_rsp_ram_")
COMMAND_REGISTERS = ("u_cmd_capture_a.", "u_cmd_capture_b.")
CHECKS = {"setup", "hold", "output setup", "output hold", "recovery", "removal"}

# Sign-off's reports are in ns with 4 digits, ours in ps with 1
SIGNOFF_SCALE = 1000.0
TIMER_SCALE = 1.0
REPORT_TOLERANCE_PS = 0.1
TIMER_TOLERANCE_PS = 1.0

# Regional enable budget of the specification, in ps
BUDGET = {
    "period": 938.0,
    "launch": 367.5,
    "capture": 104.5,
    "uncertainty": 28.0,
    "credit": 11.0,
    "clock_to_output": 63.0,
    "setup": 45.0,
    "decode": 550.0,
}

CLASSES = [
    ("bounded", "Bounded by max delay (path delay group)"),
    ("regional", "Regional clock-gate enables"),
    ("local", "Local clock-gate enables"),
    ("macro", "Into the SRAM and register-file macros"),
    ("output", "Register to output"),
    ("feedthrough", "Input to output"),
    ("input", "Input to register"),
    ("from_macro", "Macro to register"),
    ("register", "Register to register"),
]
REQUIRED = {
    "max": {"bounded", "regional", "local", "macro", "output", "input", "register"},
    "min": {"regional", "local", "macro", "output", "input", "register"},
}

LABELS = (
    "clock source latency", "clock network delay", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "clock gating setup time", "clock gating hold time",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "max_delay", "min_delay", "time borrowed from endpoint", "time given to startpoint", "slack (",
)


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("missing input %s" % path)
    with open(path) as handle:
        return handle.read()


def is_number(word):
    return re.fullmatch(r"-?\d+(\.\d+)?", word) is not None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def bus_base(pin_name):
    return re.sub(r"\[\d+\]$", "", pin_name)


# Path reports

class Row:
    def __init__(self, line, scale, where):
        words = line.split()
        count = 0
        while count < len(words) and is_number(words[count]):
            count += 1
        rest = words[count:]
        if count == 0 or not rest:
            raise Failure("%s: cannot parse %r" % (where, line))
        numbers = [float(word) * scale for word in words[:count]]
        self.time = numbers[-1]
        self.delay = numbers[-2] if count >= 2 else None
        self.pin = self.cell = self.label = None
        if rest[0] in ("^", "v") and " ".join(rest[1:]).startswith(LABELS):
            rest = rest[1:]
        if rest[0] in ("^", "v"):
            if len(rest) < 2:
                raise Failure("%s: pin row without a pin %r" % (where, line))
            self.pin = rest[1]
            self.cell = rest[2].strip("()") if len(rest) > 2 else None
        else:
            self.label = " ".join(rest)
            if not (self.label.startswith(LABELS) or re.fullmatch(r"clock \S+ \((rise|fall) edge\)", self.label)):
                raise Failure("%s: unknown row %r" % (where, line))


def label_row(rows, prefix):
    for row in rows:
        if row.label and row.label.startswith(prefix):
            return row
    return None


class Path:
    def __init__(self, header, launch, capture, summary, where):
        for key in ["start", "end", "group", "type"]:
            if key not in header:
                raise Failure("%s: path without its %s line" % (where, key))
        self.where = where
        self.startpoint = header["start"]
        self.start_text = header.get("start_text", "")
        self.endpoint = header["end"]
        self.group = header["group"]
        self.side = header["type"]
        self.launch_rows = launch
        self.capture_rows = capture

        slack = label_row(summary, "slack (")
        arrival = label_row(launch, "data arrival time")
        if slack is None or arrival is None:
            raise Failure("%s: path to %s has no slack or arrival" % (where, self.endpoint))
        self.slack = slack.time
        self.arrival = arrival.time

        pins = [row for row in launch if row.pin]
        if not pins:
            raise Failure("%s: path to %s has no pins" % (where, self.endpoint))
        self.end_pin = pins[-1].pin

        # Launch side
        edge = self.clock_edge(launch)
        self.launch_clock = edge.label.split()[1] if edge else None
        self.launch_edge = edge.time if edge else None
        external = label_row(launch, "input external delay")
        self.clock_to_output = None
        if "input port" in self.start_text:
            if external is None:
                raise Failure("%s: input path without its external delay" % where)
            before = [row for row in launch[:launch.index(external)] if row.pin]
            self.launch_pin = before[-1].pin if before else None
            self.launch_latency = before[-1].time - self.launch_edge if before and edge else None
            self.launch_time = external.time
        else:
            point = next((row for row in pins if instance_of(row.pin) == self.startpoint), None)
            if point is None:
                raise Failure("%s: no clock pin of %s in its path" % (where, self.startpoint))
            self.launch_pin = point.pin
            self.launch_latency = point.time - self.launch_edge if edge else None
            self.launch_time = point.time
            after = pins[pins.index(point) + 1:]
            if after and instance_of(after[0].pin) == self.startpoint:
                self.clock_to_output = after[0].delay
        self.data_delay = self.arrival - self.launch_time
        clock_pins = []
        for row in launch:
            if row.pin == self.launch_pin or row.label == "input external delay":
                break
            if row.pin:
                clock_pins.append(row)
        self.launch_clock_pins = clock_pins

        # Capture side
        edge = self.clock_edge(capture)
        self.capture_clock = edge.label.split()[1] if edge else None
        self.capture_edge = edge.time if edge else None
        external = label_row(capture, "output external delay")
        rows = capture[:capture.index(external)] if external else capture
        capture_pins = [row for row in rows if row.pin]
        self.capture_pin = capture_pins[-1].pin if capture_pins else None
        self.capture_latency = capture_pins[-1].time - self.capture_edge if capture_pins and edge else None
        self.capture_clock_pins = capture_pins
        self.uncertainty = self.delay_of(capture, "clock uncertainty")
        self.credit = self.delay_of(capture, "clock reconvergence pessimism")
        self.check = None
        for prefix in ["library setup time", "library hold time", "clock gating setup time", "clock gating hold time"]:
            if label_row(capture, prefix):
                self.check = self.delay_of(capture, prefix)
        bound = label_row(capture, "max_delay") or label_row(capture, "min_delay")
        self.bound = bound.delay if bound else None

    @staticmethod
    def clock_edge(rows):
        for row in rows:
            if row.label and re.fullmatch(r"clock \S+ \((rise|fall) edge\)", row.label):
                return row
        return None

    @staticmethod
    def delay_of(rows, prefix):
        row = label_row(rows, prefix)
        return row.delay if row else None

    def macro_arc(self, macro_cells):
        """True when the data path runs through an arc of a macro."""
        pins = [row for row in self.launch_rows if row.pin]
        for first, second in zip(pins, pins[1:]):
            if second.cell in macro_cells and instance_of(first.pin) == instance_of(second.pin):
                return True
        return False

    def shared_pin(self):
        capture = {row.pin: row for row in self.capture_clock_pins}
        shared = None
        for row in self.launch_clock_pins:
            if row.pin in capture:
                shared = row.pin
        return shared


def parse_paths(text, scale, source):
    paths = []
    header, segments, state = None, None, "outside"
    for number, line in enumerate(text.splitlines(), 1):
        where = "%s:%d" % (source, number)
        stripped = line.strip()
        if stripped.startswith("[WARNING"):
            continue
        if stripped.startswith("[ERROR") or stripped.startswith("Error"):
            raise Failure("%s: %s" % (where, stripped))
        if line.startswith("Startpoint: "):
            if state not in ("outside", "done"):
                raise Failure("%s: path ends before its slack" % where)
            words = line[len("Startpoint: "):].split(None, 1)
            header = {"start": words[0], "start_text": words[1] if len(words) > 1 else "", "where": where}
            segments, state = [[], [], []], "header"
            continue
        if state == "header":
            if line.startswith("Endpoint: "):
                header["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                header["group"] = line[len("Path Group: "):].strip()
            elif line.startswith("Path Type: "):
                header["type"] = line.split()[2]
            elif stripped.startswith("("):
                if "end" not in header:
                    header["start_text"] += " " + stripped
            elif re.fullmatch(r"(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description", stripped):
                state = "columns"
            elif stripped:
                raise Failure("%s: cannot parse %r" % (where, line))
            continue
        if state == "columns":
            if not re.fullmatch(r"-+", stripped):
                raise Failure("%s: expected a rule under the column titles" % where)
            state = "launch"
            continue
        if state in ("launch", "capture", "summary"):
            if not stripped or re.fullmatch(r"-+", stripped):
                continue
            row = Row(line, scale, where)
            index = ["launch", "capture", "summary"].index(state)
            segments[index].append(row)
            if state == "launch" and row.label == "data arrival time":
                state = "capture"
            elif state == "capture" and row.label == "data required time":
                state = "summary"
            elif state == "summary" and row.label and row.label.startswith("slack ("):
                paths.append(Path(header, segments[0], segments[1], segments[2], header["where"]))
                state = "done"
            continue
        if state == "outside" and line.startswith("# "):
            continue
        if stripped and not stripped.startswith("No paths found"):
            raise Failure("%s: cannot parse %r" % (where, line))
    if state not in ("outside", "done"):
        raise Failure("%s: the last path ends before its slack" % source)
    return paths


def parse_arrival(text, scale, source):
    """Clock arrival at the last pin of a report_path text, less its clock edge."""
    edge, last = None, None
    started = False
    for number, line in enumerate(text.splitlines(), 1):
        where = "%s:%d" % (source, number)
        stripped = line.strip()
        if not stripped or stripped.startswith("[WARNING"):
            continue
        if stripped.startswith("[ERROR") or stripped.startswith("Error"):
            raise Failure("%s: %s" % (where, stripped))
        if re.fullmatch(r"(Slew\s+)?Delay\s+Time\s+Description", stripped):
            started = True
            continue
        if not started or re.fullmatch(r"-+", stripped):
            continue
        row = Row(line, scale, where)
        if row.label and row.label.startswith("clock ") and "edge" in row.label:
            edge = row.time
        elif row.pin:
            last = row
    if edge is None or last is None:
        raise Failure("%s: no clock arrival" % source)
    return last.pin, last.time - edge


# Sign-off's facts

class Facts:
    def __init__(self, path):
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.clocks = {}
        self.masters = {}
        self.related = {}
        self.macros = set()
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                where = "%s:%d" % (path, number)
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack":
                    self.slack(fields, where)
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in self.slacks or not is_number(fields[2]):
                        raise Failure("%s: cannot parse %r" % (where, line))
                    self.worst[fields[1]] = float(fields[2]) * SIGNOFF_SCALE
                elif kind == "sink":
                    if len(fields) != 4:
                        raise Failure("%s: cannot parse %r" % (where, line))
                    self.clocks.setdefault(instance_of(fields[2]), set()).add(fields[1])
                elif kind == "cell":
                    if len(fields) < 3:
                        raise Failure("%s: cannot parse %r" % (where, line))
                    for instance in fields[3:]:
                        self.masters[instance] = fields[1]
                elif kind == "cell_arc":
                    if len(fields) != 6:
                        raise Failure("%s: cannot parse %r" % (where, line))
                    self.related[(fields[1], fields[4])] = fields[3]
                elif kind == "macro_pin":
                    self.macros.add(instance_of(fields[1]))
                elif kind == "end":
                    ended = True
        if not ended:
            raise Failure("%s is incomplete (no end line)" % path)
        for side in self.slacks:
            if side not in self.worst:
                raise Failure("%s has no worst %s slack" % (path, side))
            if not self.slacks[side]:
                raise Failure("%s has no %s slack lines" % (path, side))

    def clock_pin(self, master, name):
        return self.related.get((master, name)) or self.related.get((master, bus_base(name)))

    def slack(self, fields, where):
        if len(fields) != 7 or fields[1] not in self.slacks or fields[2] not in CHECKS or fields[3] not in ("0", "1") \
                or not is_number(fields[4]) or not fields[5] or not fields[6]:
            raise Failure("%s: cannot parse slack line %r" % (where, "\t".join(fields)))
        self.slacks[fields[1]].append({
            "check": fields[2], "port": fields[3] == "1", "slack": float(fields[4]) * SIGNOFF_SCALE,
            "end": fields[5], "start": fields[6]})


# Effective constraints

class Constraints:
    def __init__(self, path):
        text = read_text(path).replace("\\\n", " ")
        self.derates = {}
        self.cell_derates = {}
        self.bounded_ports = set()
        self.bounded_pairs = set()
        self.port_clocks = {}
        for number, line in enumerate(text.splitlines(), 1):
            where = "%s:%d" % (path, number)
            words = line.split()
            if not words:
                continue
            if words[0] == "set_timing_derate":
                self.derate(line, where)
            elif words[0] == "set_max_delay":
                self.max_delay(line, where)
            elif words[0] in ("set_input_delay", "set_output_delay"):
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
                ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
                if not clock or not ports:
                    raise Failure("%s: cannot parse %r" % (where, line))
                for port in ports.group(1).split():
                    self.port_clocks.setdefault(port, set()).add(clock.group(1))
        if set(self.derates) != {"early", "late"}:
            raise Failure("%s: no design-wide early and late derates" % path)

    def derate(self, line, where):
        pattern = r"set_timing_derate((?: -\w+)+) (-?[\d.]+)(?: \[get_lib_cells \{([^}]+)\}\])?"
        match = re.fullmatch(pattern, line.strip())
        if not match:
            raise Failure("%s: cannot parse %r" % (where, line))
        flags = set(match.group(1).split())
        value = float(match.group(2))
        sides = flags & {"-early", "-late"}
        if len(sides) != 1:
            raise Failure("%s: derate without one of -early or -late" % where)
        side = sides.pop()[1:]
        rest = flags - {"-early", "-late"}
        if match.group(3) and rest == {"-cell_delay"}:
            self.cell_derates.setdefault(match.group(3).split("/")[-1], {})[side] = value
        elif not match.group(3) and not rest:
            self.derates[side] = value
        else:
            raise Failure("%s: derate of a kind this record does not describe: %r" % (where, line))

    def max_delay(self, line, where):
        if re.search(r"-through|get_pins|get_cells", line):
            raise Failure("%s: max delay of a kind this record cannot classify: %r" % (where, line))
        source = re.search(r"-from (\[list .*?\]\]|\[get_\w+ \{[^}]+\}\])", line)
        target = re.search(r"-to (\[list .*?\]\]|\[get_\w+ \{[^}]+\}\])", line)
        if not source:
            raise Failure("%s: max delay without -from: %r" % (where, line))
        starts = re.findall(r"get_(clocks|ports) \{([^}]+)\}", source.group(1))
        ends = re.findall(r"get_(clocks|ports) \{([^}]+)\}", target.group(1)) if target else []
        if starts and all(kind == "ports" for kind, _ in starts) and not ends:
            self.bounded_ports.update(name for _, name in starts)
        elif len(starts) == 1 and len(ends) == 1 and starts[0][0] == ends[0][0] == "clocks":
            self.bounded_pairs.add((starts[0][1], ends[0][1]))
        else:
            raise Failure("%s: max delay of a kind this record cannot classify: %r" % (where, line))


# Classes

class Classifier:
    def __init__(self, facts, constraints, pin_clocks):
        self.facts = facts
        self.constraints = constraints
        self.pin_clocks = pin_clocks

    def domain(self, pin, port, launch):
        if port:
            clocks = self.constraints.port_clocks.get(pin)
        else:
            instance, name = pin.rsplit("/", 1)
            clocks = self.facts.clocks.get(instance)
            if clocks is None:
                master = self.facts.masters.get(instance)
                if master and master.startswith("ICG"):
                    clocks = self.pin_clocks.get(instance + "/CLK")
                elif instance in self.facts.macros:
                    clock_pin = self.facts.clock_pin(master, name)
                    clocks = self.pin_clocks.get("%s/%s" % (instance, clock_pin)) if clock_pin else None
        if not clocks:
            raise Failure("no clock known for %s %s" % ("startpoint" if launch else "endpoint", pin))
        return clocks

    def bounded(self, line):
        start_port = "/" not in line["start"]
        if start_port and line["start"] in self.constraints.bounded_ports:
            return True
        if not self.constraints.bounded_pairs:
            return False
        launch = self.domain(line["start"], start_port, True)
        capture = self.domain(line["end"], line["port"], False)
        return any((source, target) in self.constraints.bounded_pairs for source in launch for target in capture)

    def kind(self, line):
        if self.bounded(line):
            return "bounded"
        end_instance = instance_of(line["end"])
        start_port = "/" not in line["start"]
        if not line["port"]:
            if re.fullmatch(r"u_clock_control\.u_gate_\w+\.u_icg", end_instance):
                return "regional"
            if self.facts.masters.get(end_instance, "").startswith("ICG"):
                return "local"
            if end_instance in self.facts.macros:
                if not end_instance.startswith(MACRO_FAMILIES):
                    raise Failure("endpoint %s is on a macro outside the known families" % line["end"])
                return "macro"
        if line["port"]:
            return "feedthrough" if start_port else "output"
        if start_port:
            return "input"
        if instance_of(line["start"]) in self.facts.macros:
            return "from_macro"
        return "register"

    def worst(self, side):
        found = {}
        for line in self.facts.slacks[side]:
            kind = self.kind(line)
            if kind not in found or line["slack"] < found[kind]["slack"]:
                found[kind] = line
            found.setdefault("endpoints_" + kind, set()).add(line["end"])
        return found


# Timer sessions

def tcl_word(text):
    return "{%s}" % text


def timer_inputs(signoff, mode, corner):
    text = read_text(os.path.join(signoff, "timing", mode, corner, "sta.tcl"))
    found = {}
    for key in ["libs", "sdc"]:
        match = re.search(r"^set ::so::%s \[list (.*)\]$" % key, text, re.M)
        if not match:
            raise Failure("sign-off's timer script for %s %s does not list its %s" % (mode, corner, key))
        found[key] = re.findall(r'"([^"]+)"', match.group(1))
    if len(found["sdc"]) != 1 or not found["libs"]:
        raise Failure("sign-off's timer script for %s %s reads %d constraint files" % (mode, corner, len(found["sdc"])))
    layout = os.path.join(signoff, "layout", "final.odb")
    spef = os.path.join(signoff, "parasitics", "%s.spef" % corner)
    for path in found["libs"] + found["sdc"] + [layout, spef]:
        if not os.path.isfile(path):
            raise Failure("missing timer input %s" % path)
    return found["libs"], found["sdc"][0], layout, spef


def parse_header(line):
    return tuple(first or second for first, second in re.findall(r"\{([^{}]*)\}|(\S+)", line[4:]))


def run_timer(signoff, work, mode, corner, requests, arrivals, reuse, threads):
    folder = os.path.join(work, "%s_%s" % (mode, corner))
    reports = os.path.join(folder, "paths.rpt")
    facts = os.path.join(folder, "facts.tsv")
    if not reuse:
        libs, sdc, layout, spef = timer_inputs(signoff, mode, corner)
        os.makedirs(folder, exist_ok=True)
        env = dict(os.environ)
        env.update({
            "PATHS_LIBERTY": " ".join(tcl_word(path) for path in libs),
            "PATHS_LAYOUT": layout,
            "PATHS_SPEF": spef,
            "PATHS_SDC": sdc,
            "PATHS_REPORTS": reports,
            "PATHS_FACTS": facts,
            "PATHS_REQUESTS": " ".join("{%s %s %s}" % (side, tcl_word(start), tcl_word(end))
                                       for side, start, end in requests),
            "PATHS_ARRIVALS": " ".join("{%s %s}" % (side, tcl_word(pin)) for side, pin in arrivals),
            "PATHS_GATES": " ".join("u_clock_control.u_gate_%s.u_icg" % gate for gate in GATES),
        })
        log = os.path.join(folder, "timer.log")
        print("timing %s %s in a session of its own, log %s" % (mode, corner, log), flush=True)
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                                     TIMER_SCRIPT], cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
        output = read_text(log)
        errors = [line for line in output.splitlines() if line.startswith(("Error", "[ERROR"))]
        if result.returncode != 0 or errors or "path excerpts written" not in output:
            raise Failure("the timer failed for %s %s (exit %d): %s" % (
                mode, corner, result.returncode, "; ".join(errors[:3]) or "see " + log))

    text = read_text(reports)
    found = {}
    for block in re.split(r"(?m)^(?=### )", text):
        if not block.startswith("### "):
            if any(line.strip() and not line.startswith("# ") for line in block.splitlines()):
                raise Failure("%s: text ahead of the first report" % reports)
            continue
        first, _, body = block.partition("\n")
        found[parse_header(first)] = body
    paths = {}
    for side, start, end in requests:
        key = (side, start, end)
        if key not in found:
            raise Failure("%s has no report for %s %s to %s" % (reports, side, start or "anywhere", end))
        listed = parse_paths(found[key], TIMER_SCALE, reports)
        if len(listed) > 1 or not listed and "No paths found" not in found[key]:
            raise Failure("%s: the report to %s holds %d paths" % (reports, end, len(listed)))
        paths[key] = listed[0] if listed else None
    latencies = {}
    for side, pin in arrivals:
        key = ("arrival", side, pin)
        if key not in found:
            raise Failure("%s has no arrival at %s" % (reports, pin))
        latencies[(side, pin)] = parse_arrival(found[key], TIMER_SCALE, reports)[1]

    pin_clocks, drivers = {}, {}
    if not os.path.isfile(facts):
        raise Failure("missing timer output %s" % facts)
    with open(facts) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                continue
            if fields[0] == "clock_pin" and len(fields) >= 3:
                pin_clocks[fields[1]] = set(fields[2:])
            elif fields[0] == "enable_driver" and len(fields) == 3:
                drivers[fields[1]] = fields[2]
            else:
                raise Failure("%s:%d: cannot parse %r" % (facts, number, line))
    return paths, latencies, pin_clocks, drivers


# Record

def ps(value, sign=False):
    if value is None:
        return "none"
    return ("%+.1f" if sign else "%.1f") % value


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell else " "))
    return lines + [""]


def literal(name):
    return "``%s``" % name


def derate_text(path, constraints):
    early, late = constraints.derates["early"], constraints.derates["late"]
    if path.side == "max":
        text = "launch clock and data %.2f, capture clock %.2f" % (late, early)
    else:
        text = "launch clock and data %.2f, capture clock %.2f" % (early, late)
    macro_cells = set(constraints.cell_derates)
    if path.macro_arc(macro_cells):
        cell = next(row.cell for row in path.launch_rows if row.cell in macro_cells)
        factors = constraints.cell_derates[cell]
        text += ", macro arc %.2f" % factors["late" if path.side == "max" else "early"]
    return text


def trimmed(path, text):
    """The path report without its input-pin rows, whose wire delay shows in the times."""
    kept = {path.launch_pin, path.end_pin, path.capture_pin}
    lines = []
    for line in text.splitlines():
        words = line.split()
        count = 0
        while count < len(words) and is_number(words[count]):
            count += 1
        if line.startswith("[WARNING") or not line.strip() and (not lines or not lines[-1].strip()):
            continue
        if count == 3 and len(words) > 4 and words[3] in ("^", "v") and words[4] not in kept:
            continue
        lines.append(line.rstrip())
    while lines and not lines[-1].strip():
        lines.pop()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, for the record")
    parser.add_argument("--out", required=True, help="reStructuredText record to write")
    parser.add_argument("--work", default=os.path.join("build", "paths", "timer"),
                        help="folder of the timer sessions' reports")
    parser.add_argument("--reuse", action="store_true", help="read the timer reports already in --work")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        write_record(args)
    except Failure as reason:
        print("path excerpts failed: %s" % reason)
        return 1
    print("path excerpts written to %s" % args.out)
    return 0


def write_record(args):
    if GATE_MODE not in args.modes or GATE_CORNER not in args.corners:
        raise Failure("the enable paths need %s mode at %s" % (GATE_MODE, GATE_CORNER))

    # Sign-off's reports and facts
    reports, facts, constraints = {}, {}, {}
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            for side, word in SIDES:
                path = os.path.join(folder, "%s.rpt" % word)
                paths = parse_paths(read_text(path), SIGNOFF_SCALE, path)
                if not paths:
                    raise Failure("%s holds no path" % path)
                reports[(mode, corner, side)] = paths
            path = os.path.join(folder, "sta.tsv")
            if not os.path.isfile(path):
                raise Failure("missing input %s" % path)
            facts[(mode, corner)] = Facts(path)
            constraints[(mode, corner)] = Constraints(os.path.join(folder, "effective.sdc"))

    # Worst path of each report: the first path of the group with the least slack
    worst_paths = {}
    for (mode, corner, side), paths in reports.items():
        groups = {}
        for path in paths:
            groups.setdefault(path.group, path)
        worst = min(groups.values(), key=lambda path: path.slack)
        listed = facts[(mode, corner)].worst[side]
        if abs(worst.slack - listed) > REPORT_TOLERANCE_PS:
            raise Failure("%s %s %s: worst reported path %.1f ps, worst slack line %.1f ps" % (
                mode, corner, side, worst.slack, listed))
        worst_paths[(mode, corner, side)] = worst

    # Sessions: the enable paths, and arrivals that a worst path leaves out
    gate_pins = ["u_clock_control.u_gate_%s.u_icg/ENA" % gate for gate in GATES]
    sessions = {(GATE_MODE, GATE_CORNER): ([("max", "", pin) for pin in gate_pins], [])}
    for (mode, corner, side), path in worst_paths.items():
        if path.launch_latency is not None and path.capture_latency is not None:
            continue
        requests, arrivals = sessions.setdefault((mode, corner), ([], []))
        arrivals.append((side, path.launch_pin))
        master = facts[(mode, corner)].masters.get(instance_of(path.end_pin))
        clock_pin = facts[(mode, corner)].clock_pin(master, path.end_pin.rsplit("/", 1)[-1])
        if clock_pin is None:
            raise Failure("no clock pin known for endpoint %s" % path.end_pin)
        path.capture_clock_pin = "%s/%s" % (instance_of(path.end_pin), clock_pin)
        arrivals.append(("min" if side == "max" else "max", path.capture_clock_pin))
    for mode in args.modes:
        if constraints[(mode, GATE_CORNER)].bounded_pairs:
            sessions.setdefault((mode, GATE_CORNER), ([], []))
    results = {}
    for (mode, corner), (requests, arrivals) in sorted(sessions.items()):
        results[(mode, corner)] = run_timer(args.signoff, args.work, mode, corner, requests, arrivals,
                                            args.reuse, args.threads)
    for (mode, corner, side), path in worst_paths.items():
        path.latency_source = "report"
        if path.launch_latency is None or path.capture_latency is None:
            latencies = results[(mode, corner)][1]
            path.launch_latency = latencies[(side, path.launch_pin)]
            path.capture_latency = latencies[("min" if side == "max" else "max", path.capture_clock_pin)]
            path.latency_source = "timer"

    # Path classes
    classes = {}
    for mode in args.modes:
        pin_clocks = results.get((mode, GATE_CORNER), (None, None, {}, None))[2]
        for corner in args.corners:
            classifier = Classifier(facts[(mode, corner)], constraints[(mode, corner)], pin_clocks)
            for side, _ in SIDES:
                found = classifier.worst(side)
                missing = [kind for kind in sorted(REQUIRED[side]) if kind not in found]
                if missing:
                    raise Failure("%s %s %s: no endpoint in class %s" % (mode, corner, side, ", ".join(missing)))
                classes[(mode, corner, side)] = found
                group = [path for path in reports[(mode, corner, side)] if path.group == "path delay"]
                bounded = found.get("bounded")
                if group and (bounded is None or abs(group[0].slack - bounded["slack"]) > REPORT_TOLERANCE_PS):
                    raise Failure("%s %s %s: path delay group %.1f ps, bounded class %s" % (
                        mode, corner, side, group[0].slack, ps(bounded["slack"]) if bounded else "empty"))

    # Regional enables against sign-off's slack lines
    paths, _, _, drivers = results[(GATE_MODE, GATE_CORNER)]
    signoff_lines = {}
    for line in facts[(GATE_MODE, GATE_CORNER)].slacks["max"]:
        if line["end"] in gate_pins:
            signoff_lines[line["end"]] = min(line["slack"], signoff_lines.get(line["end"], 1e9))
    gates = []
    for gate, pin in zip(GATES, gate_pins):
        path = paths[("max", "", pin)]
        listed = signoff_lines.get(pin)
        if path is None and listed is None:
            gates.append((gate, None, None))
            continue
        if path is None or listed is None:
            raise Failure("enable of %s: timer %s, sign-off %s" % (
                gate, "no path" if path is None else ps(path.slack), "no line" if listed is None else ps(listed)))
        if abs(path.slack - listed) > TIMER_TOLERANCE_PS:
            raise Failure("enable of %s: timer %.1f ps, sign-off %.1f ps" % (gate, path.slack, listed))
        for value in [path.launch_latency, path.capture_latency, path.uncertainty, path.credit, path.check]:
            if value is None:
                raise Failure("enable of %s: the timer's report lacks a clock or check term" % gate)
        gates.append((gate, path, listed))

    lines = record(args, worst_paths, classes, constraints, gates, drivers, results)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def lost(path):
    return path.launch_latency - path.capture_latency - path.credit - path.uncertainty


def record(args, worst_paths, classes, constraints, gates, drivers, results):
    run = args.run
    command = "python3 scripts/path_excerpts.py --signoff %s --run %s --out %s" % (args.signoff, run, args.out)
    title = "Timing paths of run %s" % run
    some = constraints[(GATE_MODE, GATE_CORNER)]
    lines = [
        ".. Generated by scripts/path_excerpts.py from run %s (%s)." % (run, command),
        "",
        title,
        "=" * len(title),
        "",
        "These are the paths behind run %s's timing figures. The worst paths and the slack of each path class "
        "come from sign-off's timing reports and per-endpoint slacks in each mode and corner. The regional "
        "enable paths were timed again in a separate timer session on sign-off's layout and SS parasitics, in "
        "func mode with the SS libraries, and each slack there matches sign-off's within %.0f ps. Times are in "
        "ps." % (run, TIMER_TOLERANCE_PS),
        "",
        derates_text(constraints),
        "",
    ]

    # Worst paths
    lines += ["Worst paths", "-----------", "",
              "Each row is the first path of the path group with the least slack in sign-off's report. The "
              "latencies are the clock arrivals at the launching and capturing pins, derated, less the clock "
              "edge. An input's launch latency is that of the register its external delay is referred to, and an "
              "output's capture latency likewise.", ""]
    rows = []
    timer_rows = 0
    for mode in args.modes:
        for corner in args.corners:
            for side, word in SIDES:
                path = worst_paths[(mode, corner, side)]
                mark = ""
                if path.latency_source == "timer":
                    mark = " (timer)"
                    timer_rows += 1
                rows.append([mode, corner, word, path.group, literal(path.startpoint), literal(path.end_pin),
                             ps(path.slack), ps(path.launch_latency) + mark, ps(path.capture_latency) + mark,
                             derate_text(path, constraints[(mode, corner)])])
    lines += list_table(["Mode", "Corner", "Check", "Group", "Startpoint", "Endpoint", "Slack",
                         "Launch latency", "Capture latency", "Derates"], rows)
    if timer_rows:
        lines += ["Latencies marked (timer) come from the clock arrivals at the path's clock pins in a session of "
                  "the separate session, because the report starts at the clock pin.", ""]
    else:
        lines += ["All of these reports show their clock paths, so no latency here needed the separate session.",
                  ""]

    # Classes
    lines += ["Worst slack by path class", "-------------------------", "",
              "Every slack line of sign-off (one per endpoint and path group) goes into the first class of the "
              "table that it fits. %s A regional gate is one of the six ``u_gate_*`` cells of the "
              "clock control, and a local gate any other clock gate. A slack line names the startpoint of its "
              "endpoint's worst path only, so an endpoint counts as macro to register or input to register only "
              "where that worst path starts at a macro or a port. This is why a class can be empty at one corner "
              "(none)." % bounds_text(args, constraints), ""]
    if not any("bounded" in classes[(mode, corner, "min")] for mode in args.modes for corner in args.corners):
        lines[-2] = lines[-2].replace(" A regional gate", " None of them has a hold check. A regional gate", 1)
    for mode in args.modes:
        header = ["Class", "Endpoints, setup at %s" % args.corners[0]]
        for corner in args.corners:
            header += ["%s setup" % corner, "%s hold" % corner]
        rows = []
        for kind, name in CLASSES:
            if all(kind not in classes[(mode, corner, side)] for corner in args.corners for side, _ in SIDES):
                continue
            row = [name, str(len(classes[(mode, args.corners[0], "max")].get("endpoints_" + kind, ())))]
            for corner in args.corners:
                for side, _ in SIDES:
                    line = classes[(mode, corner, side)].get(kind)
                    row.append(ps(line["slack"]) if line else "none")
            rows.append(row)
        lines += ["%s mode:" % mode.capitalize(), ""] + list_table(header, rows)

    # Regional enables
    lines += ["Regional gate enables", "---------------------", "",
              "The worst setup path into each regional gate's enable pin (``ENA``) at SS in func mode, from our "
              "separate session. The latencies are derated as the timer applies them, launch late and capture early. "
              "The credit is the clock reconvergence pessimism that the timer gives back for the clock path up "
              "to the shared pin. The latency lost is counted as in the specification (section \"Regional enable "
              "budget\"): launch latency less capture latency, less the credit, plus the uncertainty.", ""]
    rows = []
    for gate, path, listed in gates:
        if path is None:
            rows.append([literal("u_gate_" + gate), "no timed path, ``ENA`` driven by %s" % literal(
                drivers.get("u_clock_control.u_gate_%s.u_icg" % gate, "none"))] + [""] * 10)
            continue
        rows.append([literal("u_gate_" + gate), literal(path.startpoint), path.launch_clock,
                     ps(path.launch_latency), ps(path.capture_latency), literal(path.shared_pin() or "none"),
                     ps(path.credit), ps(-path.uncertainty), ps(path.data_delay), ps(-path.check),
                     ps(path.slack), ps(lost(path))])
        rows[-1][10] += " (sign-off %s)" % ps(listed)
    lines += list_table(["Gate", "Startpoint", "Launch clock", "Launch latency", "Capture latency",
                         "Shared to", "Credit", "Uncertainty", "Data delay", "Gate setup", "Slack", "Latency lost"],
                        rows)

    timed = [(gate, path) for gate, path, _ in gates if path is not None]
    untimed = [gate for gate, path, _ in gates if path is None]
    lines += ["The same paths against the specification's budget (section \"Regional enable budget\"), as signed "
              "terms of the slack. In the decode and wire row the budget gives what it leaves for them, and each "
              "gate what its path spends there.", ""]
    header = ["Term", "Budget"] + [literal("u_gate_" + gate) for gate, _ in timed]

    def row(name, budget, values):
        return [name, budget] + [ps(value, sign=True) for value in values]

    budget_lost = BUDGET["launch"] - BUDGET["capture"] + BUDGET["uncertainty"] - BUDGET["credit"]
    period = [path.capture_edge - path.launch_edge for _, path in timed]
    clock_to_output = [path.clock_to_output for _, path in timed]
    if any(value is None for value in clock_to_output):
        raise Failure("an enable path has no clock-to-output stage")
    decode = [path.data_delay - path.clock_to_output for _, path in timed]
    rows = [
        row("Period", "%.0f" % BUDGET["period"], period),
        row("Launch clock, late", "-%.1f" % BUDGET["launch"], [-path.launch_latency for _, path in timed]),
        row("Capture clock, early", "+%.1f" % BUDGET["capture"], [path.capture_latency for _, path in timed]),
        row("Setup uncertainty", "-%.0f" % BUDGET["uncertainty"], [path.uncertainty for _, path in timed]),
        row("Common-path credit", "+%.0f" % BUDGET["credit"], [path.credit for _, path in timed]),
        row("Left for clock-to-output, decode, wire and the gate's setup", "%.0f" % (
            BUDGET["period"] - BUDGET["launch"] + BUDGET["capture"] - BUDGET["uncertainty"] + BUDGET["credit"]),
            [value - lost(path) for value, (_, path) in zip(period, timed)]),
        row("Register clock-to-output", "-%.0f" % BUDGET["clock_to_output"], [-value for value in clock_to_output]),
        row("Clock-gate setup", "-%.0f" % BUDGET["setup"], [path.check for _, path in timed]),
        row("Decode and wire", "about -%.0f" % BUDGET["decode"], [-value for value in decode]),
        row("Slack", "about 0", [path.slack for _, path in timed]),
        ["Latency lost", "%.0f" % budget_lost] + [ps(lost(path)) for _, path in timed],
    ]
    lines += list_table(header, rows)
    losses = [lost(path) for _, path in timed]
    command = [gate for gate, path in timed if path.startpoint.startswith(COMMAND_REGISTERS)]
    lines += ["The timed gates lose %.1f to %.1f ps to clock latency, derates and uncertainty, against the "
              "budget's %.0f ps, and the least slack is %.1f ps. The credit is %.1f to %.1f ps against the "
              "budget's %.0f ps. The budget takes a DFI command register as the launching register, and %s." % (
                  min(losses), max(losses), budget_lost, min(path.slack for _, path in timed),
                  min(path.credit for _, path in timed), max(path.credit for _, path in timed), BUDGET["credit"],
                  "the worst path of %s starts at one" % ", ".join(literal("u_gate_" + gate) for gate in command)
                  if command else "none of these worst paths starts at one"),
              ""]
    for gate in untimed:
        driver = drivers.get("u_clock_control.u_gate_%s.u_icg" % gate, "none")
        lines += ["%s has no column because neither the timer nor sign-off has a path into its enable, which %s "
                  "drives." % (literal("u_gate_" + gate), literal(driver)), ""]

    # Worst enable path in full
    gate, path = min(timed, key=lambda item: item[1].slack)
    text = path_text(args, path)
    lines += ["The worst of them, into %s, as the timer reports it. Input-pin rows are left out, so the wire "
              "delays show only in the time column." % literal("u_gate_" + gate), "", "::", ""]
    lines += ["   " + line if line.strip() else "" for line in text]
    lines += [""]

    # Not covered
    sessions = ", ".join("%s %s" % key for key in sorted(results))
    lines += ["Not covered", "-----------", "",
              "The separate timer session ran only at %s. At TT and FF, in shift mode and for hold, the "
              "regional enables are covered only by sign-off's slacks in the class tables. The classes rest on "
              "sign-off's slack lines, which hold the worst path of each endpoint in each group, so a class's "
              "figure is its worst endpoint and not a count of failing paths." % sessions, ""]
    return lines


def derates_text(constraints):
    factors = {(bounds.derates["early"], bounds.derates["late"],
                tuple(sorted((cell, tuple(sorted(values.items()))) for cell, values in bounds.cell_derates.items())))
               for bounds in constraints.values()}
    bounds = constraints[(GATE_MODE, GATE_CORNER)]
    text = "%s derate every delay by %.2f early and %.2f late" % (
        "The constraints" if len(factors) == 1 else "In %s mode at %s the constraints" % (GATE_MODE, GATE_CORNER),
        bounds.derates["early"], bounds.derates["late"])
    macros = bounds.cell_derates.values()
    if macros:
        text += ", and the macros' own arcs by %.2f and %.2f" % (min(values.get("early", 1.0) for values in macros),
                                                             max(values.get("late", 1.0) for values in macros))
    return text + (". For setup the late factor goes on the launch clock and the data and the early one on the "
                   "capture clock, and the part of the clock path that both share is credited back. Hold takes the "
                   "factors the other way round.")


def bounds_text(args, constraints):
    sentences = []
    for mode in args.modes:
        bounds = constraints[(mode, args.corners[0])]
        named = ["from %s to %s" % pair for pair in sorted(bounds.bounded_pairs)]
        if bounds.bounded_ports:
            named.append("from %s" % " and ".join(literal(port) for port in sorted(bounds.bounded_ports)))
        if not named:
            sentences.append("%s mode has no max-delay bound." % mode.capitalize())
            continue
        text = named[0] if len(named) == 1 else ", ".join(named[:-1]) + " and " + named[-1]
        sentences.append("In %s mode the max-delay bounds are the paths %s." % (mode, text))
    return " ".join(sentences)


def path_text(args, path):
    folder = os.path.join(args.work, "%s_%s" % (GATE_MODE, GATE_CORNER))
    text = read_text(os.path.join(folder, "paths.rpt"))
    block = None
    for part in re.split(r"(?m)^(?=### )", text):
        if part.startswith("### ") and parse_header(part.partition("\n")[0]) == ("max", "", path.end_pin):
            block = part.partition("\n")[2]
    if block is None:
        raise Failure("no report of the path to %s" % path.end_pin)
    return trimmed(path, block)


if __name__ == "__main__":
    sys.exit(main())
