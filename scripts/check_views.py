#!/usr/bin/env python3
"""Sanity check of the block's hand-off views: Liberty against LEF and DEF, and slow against fast."""

import argparse
import bisect
import re
import sys

CELL = "dlt"
CLOCKS = ["clk_core", "clk_cmp"]
REFERENCE_CLOCK = "clk_core"
OUTPUT_ARC_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
                    "combinational_fall"}
DELAY_TABLES = ["cell_rise", "cell_fall"]


class ViewError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|(?:[^\s(){}:;,"\[]|\[[^\]\s]*\])+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            word = match.group()
            if word.startswith('"'):
                word = ("string", word[1:-1])
            tokens.append((word, number))
    return tokens


def parse_liberty(path):
    try:
        with open(path) as file:
            tokens = tokenize(file.read())
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))
    position = 0

    def where():
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        return "%s:%d" % (path, line)

    def peek():
        if position >= len(tokens):
            raise ViewError("%s: file ends inside a group" % where())
        return tokens[position][0]

    def take():
        nonlocal position
        word = peek()
        position += 1
        return word

    def plain(word):
        return word[1] if isinstance(word, tuple) else word

    def arguments():
        args, current = [], []
        while True:
            word = take()
            if word == ")":
                break
            if word == ",":
                args.append(" ".join(current))
                current = []
            elif word in ("(", "{", "}", ";"):
                raise ViewError("%s: unexpected '%s' in an argument list" % (where(), word))
            else:
                current.append(plain(word))
        if current or args:
            args.append(" ".join(current))
        return args

    def body(group):
        nonlocal position
        while True:
            word = take()
            if word == "}":
                return
            if isinstance(word, tuple) or word in ("(", ")", "{", ":", ";", ","):
                raise ViewError("%s: expected a name, found '%s'" % (where(), plain(word)))
            line = tokens[position - 1][1]
            following = take()
            if following == ":":
                value = []
                while position < len(tokens) and peek() not in (";", "}") and tokens[position][1] == line:
                    value.append(plain(take()))
                if position < len(tokens) and peek() == ";":
                    take()
                if not value:
                    raise ViewError("%s: attribute %s has no value" % (where(), word))
                group.attributes[word] = " ".join(value)
            elif following == "(":
                args = arguments()
                if position < len(tokens) and peek() == "{":
                    take()
                    child = Group(word, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and peek() == ";":
                        take()
                    group.complex.setdefault(word, []).append(args)
            else:
                raise ViewError("%s: expected ':' or '(' after %s" % (where(), word))

    if not tokens or take() != "library" or take() != "(":
        raise ViewError("%s: the file does not open with a library group" % path)
    library = Group("library", arguments(), 1)
    if take() != "{":
        raise ViewError("%s: the library group has no body" % where())
    body(library)
    if position != len(tokens):
        raise ViewError("%s: text after the end of the library" % where())
    return library


def find_cell(library, path):
    cells = [cell for cell in library.children("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise ViewError("%s: %d groups cell (%s)" % (path, len(cells), CELL))
    return cells[0]


def expand(name):
    """axi_rdata[3:0] gives axi_rdata[3] .. axi_rdata[0]."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]


def liberty_pins(library, cell):
    """Signal pins of the cell by bit, with their groups."""
    types = {group.args[0]: group for group in library.children("type") + cell.children("type")}
    pins = {}

    def add(group, default_direction=None):
        for arg in group.args:
            for name in expand(arg):
                pins[name] = (group, group.attributes.get("direction", default_direction))

    for pin in cell.children("pin"):
        add(pin)
    for bus in cell.children("bus"):
        members = bus.children("pin")
        for pin in members:
            add(pin, bus.attributes.get("direction"))
        if not members:
            bus_type = types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise ViewError("bus %s has no type" % bus.args[0])
            first = int(bus_type.attributes["bit_from"])
            last = int(bus_type.attributes["bit_to"])
            add(Group("pin", ["%s[%d:%d]" % (bus.args[0], first, last)], bus.line),
                bus.attributes.get("direction"))
    return pins


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_function(library, table):
    """A function of (slew, load) that interpolates one delay table, and the table's breakpoints."""
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    name = table.args[0] if table.args else "scalar"
    variables, indices = [], []
    template = templates.get(name)
    if name != "scalar" and template is None:
        raise ViewError("table template %s is not defined" % name)
    for axis in (1, 2, 3):
        variable = template.attributes.get("variable_%d" % axis) if template else None
        if variable is None:
            break
        index = table.complex.get("index_%d" % axis) or (template.complex.get("index_%d" % axis))
        if not index:
            raise ViewError("table %s has no index_%d" % (name, axis))
        variables.append(variable)
        indices.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.complex.get("values", [[]])[0]]
    if len(variables) == 2:
        values = rows
        shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
    elif len(variables) <= 1:
        values = [value for row in rows for value in row]
        shape_ok = len(values) == (len(indices[0]) if indices else 1)
    else:
        raise ViewError("table %s has %d axes" % (name, len(variables)))
    if not shape_ok:
        raise ViewError("line %d: the values of a %s table do not match its indices" % (table.line, name))

    def axis_value(variable, slew, load):
        if "transition" in variable:
            return slew
        if "capacitance" in variable:
            return load
        raise ViewError("table %s varies with %s" % (name, variable))

    def interpolate(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
        return at, at + 1, (point - index[at]) / (index[at + 1] - index[at])

    def value(slew, load):
        if not variables:
            return values[0]
        if len(variables) == 1:
            low, high, share = interpolate(indices[0], axis_value(variables[0], slew, load))
            return values[low] + share * (values[high] - values[low])
        low1, high1, share1 = interpolate(indices[0], axis_value(variables[0], slew, load))
        low2, high2, share2 = interpolate(indices[1], axis_value(variables[1], slew, load))
        near = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
        far = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
        return near + share1 * (far - near)

    def breakpoints(variable_kind):
        for variable, index in zip(variables, indices):
            if variable_kind in variable:
                return index
        return [0.0]

    return value, breakpoints("transition"), breakpoints("capacitance")


def clock_arcs(library, cell, pins, clock):
    """Delay tables from the clock to each output, keyed by pin, arc and table."""
    arcs = {}
    for name, (pin, direction) in pins.items():
        if direction not in ("output", "inout"):
            continue
        seen = {}
        for timing in pin.children("timing"):
            if clock not in timing.attributes.get("related_pin", "").split():
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in OUTPUT_ARC_TYPES:
                continue
            condition = timing.attributes.get("sdf_cond") or timing.attributes.get("when") or ""
            arc = (kind, condition)
            seen[arc] = seen.get(arc, 0) + 1
            for table in timing.groups:
                if table.kind in DELAY_TABLES:
                    key = (name, kind, condition, seen[arc], table.kind)
                    arcs[key] = table_function(library, table)
    return arcs


# LEF and DEF

def parse_lef(path):
    macro, size, pins, pin, direction, use = None, None, {}, None, None, "SIGNAL"
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ViewError("%s holds more than one macro" % path)
            macro = words[1]
        elif words[0] == "SIZE" and macro is not None and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro is not None:
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin is not None and words[0] == "DIRECTION":
            direction = words[1]
        elif pin is not None and words[0] == "USE":
            use = words[1]
        elif pin is not None and words[:2] == ["END", pin]:
            pins[pin] = (direction, use)
            pin = None
    if macro != CELL:
        raise ViewError("%s: the macro is %s, not %s" % (path, macro, CELL))
    if size is None:
        raise ViewError("%s: macro %s has no SIZE" % (path, macro))
    return size, pins


def def_die_size(path):
    units = None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if units is None:
                        raise ViewError("%s: DIEAREA comes before UNITS" % path)
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = points[0::2], points[1::2]
                    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, 1.0 / units
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))
    raise ViewError("%s has no DIEAREA" % path)


def lef_obstructions(path):
    """Rectangles of the macro's OBS section, by layer."""
    found = []
    layer = None
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def def_keepouts(path):
    """Hard placement blockages of the DEF (the keep-out), in microns."""
    units = None
    found = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and words[:2] == ["-", "PLACEMENT"] and "+" not in words:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                found.append(tuple(value / units for value in numbers[:4]))
    return found


# Checks

class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print("FAIL %s" % text)

    def library(self, path, lef_pins, clocks=CLOCKS):
        """Checks the pins and clocks of one Liberty file and returns its clock-to-output tables."""
        library = parse_liberty(path)
        cell = find_cell(library, path)
        try:
            pins = liberty_pins(library, cell)
        except ViewError as error:
            raise ViewError("%s: %s" % (path, error))
        checks = {}
        for pin, _ in pins.values():
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                checks[kind] = checks.get(kind, 0) + 1
        summary = ", ".join("%d %s" % (checks[kind], kind) for kind in sorted(checks))
        print("%s: cell %s, %d signal pins, arcs: %s" % (path, CELL, len(pins), summary))
        signal_pins = {name: value for name, value in lef_pins.items()
                       if value[1] not in ("POWER", "GROUND")}
        for name in sorted(set(signal_pins) - set(pins)):
            self.fail("%s: LEF pin %s is not a Liberty pin" % (path, name))
        for name in sorted(set(pins) - set(signal_pins)):
            self.fail("%s: Liberty pin %s is not in the LEF" % (path, name))
        for name in sorted(set(pins) & set(signal_pins)):
            lef_direction = (signal_pins[name][0] or "").lower()
            if pins[name][1] != lef_direction:
                self.fail("%s: pin %s is %s in Liberty and %s in the LEF"
                          % (path, name, pins[name][1], lef_direction))
        for clock in clocks:
            if clock not in pins:
                self.fail("%s: no clock pin %s" % (path, clock))
            elif pins[clock][0].attributes.get("clock") != "true":
                self.fail("%s: clock pin %s is not 'clock : true'" % (path, clock))
        try:
            return clock_arcs(library, cell, pins, REFERENCE_CLOCK)
        except ViewError as error:
            raise ViewError("%s: %s" % (path, error))

    def corners(self, slow_path, slow, fast_path, fast):
        """Each clock-to-output delay must be smaller at the fast corner, at every
        slew and load that both tables cover."""
        if not slow:
            self.fail("%s: no %s-to-output arc" % (slow_path, REFERENCE_CLOCK))
            return
        for key in sorted(set(slow) ^ set(fast)):
            where = fast_path if key in slow else slow_path
            self.fail("%s: no %s arc %s to %s (%s)" % (where, key[4], REFERENCE_CLOCK, key[0], key[1]))
        largest = None
        for key in sorted(set(slow) & set(fast)):
            slow_value, slow_slews, slow_loads = slow[key]
            fast_value, fast_slews, fast_loads = fast[key]
            slews = common(slow_slews, fast_slews)
            loads = common(slow_loads, fast_loads)
            if not slews or not loads:
                self.fail("%s: the %s tables of %s to %s cover no common slew and load"
                          % (fast_path, key[4], REFERENCE_CLOCK, key[0]))
                continue
            points = [(slew, load, slow_value(slew, load), fast_value(slew, load))
                      for slew in slews for load in loads]
            slew, load, slow_delay, fast_delay = max(points, key=lambda point: point[3] - point[2])
            if fast_delay >= slow_delay:
                self.fail("%s: %s %s to %s is %.2f at %g ps and %g fF, not below %.2f in %s"
                          % (fast_path, key[4], REFERENCE_CLOCK, key[0], fast_delay, slew, load,
                             slow_delay, slow_path))
            slew, load, slow_delay, fast_delay = points[0]
            if largest is None or slow_delay > largest[1]:
                largest = (key, slow_delay, fast_delay, slew, load)
        if largest:
            key, slow_delay, fast_delay, slew, load = largest
            print("%s to %s, %s at %g ps and %g fF: %.2f slow, %.2f fast"
                  % (REFERENCE_CLOCK, key[0], key[4], slew, load, slow_delay, fast_delay))


def common(first, second):
    """Breakpoints of both indices inside the range that both cover."""
    low = max(first[0], second[0])
    high = min(first[-1], second[-1])
    return sorted(value for value in set(first) | set(second) if low <= value <= high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("SLOW", "FAST"),
                        help="Liberty files of one mode at the slow and the fast corner")
    parser.add_argument("--shift-pair", nargs=2, action="append", default=[], metavar=("SLOW", "FAST"),
                        help="the same for the shift mode, where one test clock enters at both "
                             "clock pins and only %s must be a clock" % REFERENCE_CLOCK)
    options = parser.parse_args()

    checker = Checker()
    try:
        size, lef_pins = parse_lef(options.lef)
        width, height, grid = def_die_size(options.def_file)
        if abs(size[0] - width) > grid / 2 or abs(size[1] - height) > grid / 2:
            checker.fail("%s: SIZE %g BY %g, but the die in %s is %g by %g"
                         % (options.lef, size[0], size[1], options.def_file, width, height))
        print("%s: SIZE %g BY %g, %d pins" % (options.lef, size[0], size[1], len(lef_pins)))
        holes = def_keepouts(options.def_file)
        if not holes:
            checker.fail("%s: no keep-out (hard placement blockage) to check the LEF against" % options.def_file)
        for hole in holes:
            for layer, rect in lef_obstructions(options.lef):
                if rect[0] < hole[2] and hole[0] < rect[2] and rect[1] < hole[3] and hole[1] < rect[3]:
                    checker.fail("%s: obstruction on %s at %s covers the keep-out %s"
                                 % (options.lef, layer, " ".join("%g" % value for value in rect),
                                    " ".join("%g" % value for value in hole)))
            print("keep-out %s open in the LEF" % " ".join("%g" % value for value in hole))
        pairs = [(pair, CLOCKS) for pair in options.pair]
        pairs += [(pair, [REFERENCE_CLOCK]) for pair in options.shift_pair]
        for (slow_path, fast_path), clocks in pairs:
            slow = checker.library(slow_path, lef_pins, clocks)
            fast = checker.library(fast_path, lef_pins, clocks)
            checker.corners(slow_path, slow, fast_path, fast)
    except ViewError as error:
        checker.fail(str(error))
    except (ValueError, KeyError, IndexError) as error:
        checker.fail("cannot read the views: %s %s" % (type(error).__name__, error))
    if checker.failures:
        print("views: %d failed" % len(checker.failures))
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
