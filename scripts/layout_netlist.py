"""Connectivity of a flat gate-level netlist and the placement of a DEF, for the census scripts."""

import collections
import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in DECLARATION.findall(text):
            names = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, value in CONNECTION.findall(body):
                if value.startswith("{"):
                    nets = [clean(net) for net in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
                elif value:
                    connections[pin] = clean(value)
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, name):
        pins = self.pins[name]
        return pins.get("Y") or pins.get("GCLK") or pins.get("QN") or pins.get("Q")

    def input_driver(self, name, pin="A"):
        return self.driver.get(self.pins[name].get(pin))


def placement(path):
    """Cell origins in um from the COMPONENTS section of a DEF."""
    places = {}
    scale = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[line.split()[1].replace("\\", "")] = (
                        int(match.group(1)) / scale, int(match.group(2)) / scale)
    return places


def cell_areas(lef_paths):
    """Cell area in um2 by master, from the SIZE lines of LEF files."""
    areas = {}
    for path in lef_paths:
        master = None
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def number(text):
    try:
        return float(text)
    except ValueError:
        return float("inf")
