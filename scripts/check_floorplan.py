#!/usr/bin/env python3
"""Floorplan and scan targets of the dlt layout."""

import argparse
import glob
import os
import re
import sys

# Floorplan targets
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.03
KEEPOUT_WEST_SHARE = 0.58
KEEPOUT_SOUTH_SHARE = 0.16
KEEPOUT_SIZE_UM = 30.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Pin sides and layers, first match wins
PIN_RULES = [
    (r"dfi_a_", "bottom", {"M5"}),
    (r"dfi_b_", "bottom", {"M5"}),
    (r"(cmp_|clk_cmp$|rst_cmp_n$)", "top", {"M5"}),
    (r"(axi_|clk_core$|rst_core_n$|clk_cfg$)", "left", {"M4", "M6"}),
    (r"scan_", "right", {"M4", "M6"}),
]

# Free space in front of macro pins, and the face-to-face channel of the SRAM pairs
MIN_PIN_SPACE_UM = 8.0
MAX_CHANNEL_UM = 30.0
BANK_MACROS = {"fakeram_256x64", "fakeram_256x128"}

FLOP_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_PATTERN = re.compile(r"^SDF")
GATE_PATTERN = re.compile(r"^ICG")
PASS_THROUGH_PATTERN = re.compile(r"^(BUF|INV|HB)")

# Scan chains: balanced within a clock domain, never ending on a
# synchronizer's first stage, and scan_en through a buffer tree
SYNC_FIRST_STAGE = ".stage_1"
MAX_SCAN_EN_FANOUT = 32

CHECKS = ["outline", "utilization", "keepout", "pins", "macros", "scan", "layers"]


class Results:
    def __init__(self):
        self.failed = []

    def report(self, name, ok, text):
        print("%s %-12s %s" % ("PASS" if ok else "FAIL", name, text))
        if not ok:
            self.failed.append(name)


# LEF

def read_lef(paths):
    """Masters: size, class and the box of their signal pins; layer widths; fixed vias."""
    masters = {}
    widths = {}
    vias = {}
    for path in paths:
        master = None
        layer = None
        pin = None
        pin_use = None
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and master is None and len(words) > 1:
                via = {"layers": [], "half": (0.0, 0.0)}
                vias[words[1]] = via
            elif via is not None:
                if words[0] == "LAYER":
                    via["layers"].append(words[1])
                elif words[0] == "RECT":
                    box = [float(value) for value in words[1:5]]
                    half = (max(abs(box[0]), abs(box[2])), max(abs(box[1]), abs(box[3])))
                    via["half"] = (max(via["half"][0], half[0]), max(via["half"][1], half[1]))
                elif words[0] == "END":
                    via = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": [], "outputs": set()}
                masters[words[1]] = master
            elif words[0] == "LAYER" and master is None and len(words) > 1 and layer is None:
                layer = words[1]
            elif words[0] == "WIDTH" and master is None and layer is not None:
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "END" and master is None and layer is not None and len(words) > 1 and words[1] == layer:
                layer = None
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pin_use = None
            elif words[0] == "USE" and pin is not None:
                pin_use = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "RECT" and pin is not None and pin_use not in ("POWER", "GROUND"):
                if pin not in ("VDD", "VSS"):
                    master["pins"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters, widths, vias


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    paths += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")]
    return paths


# DEF

def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


class Def:
    def __init__(self, path, widths, lef_vias=None):
        text = open(path).read()
        self.widths = widths
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(value / self.units for value in box)
        self.components = self._components(section(text, "COMPONENTS"))
        self.pins = self._pins(section(text, "PINS"))
        self.blockages = self._blockages(section(text, "BLOCKAGES"))
        self.vias = dict(lef_vias or {})
        self.vias.update(self._vias(section(text, "VIAS")))
        self.special = self._wires(section(text, "SPECIALNETS"), special=True)
        nets_body = section(text, "NETS")
        self.wires = self._wires(nets_body, special=False)
        self.nets = self._connections(nets_body)

    def um(self, value):
        return int(value) / self.units

    def _components(self, body):
        found = []
        for item in statements(body):
            words = item.split()
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            found.append({
                "name": words[1],
                "master": words[2],
                "placed": place is not None,
                "x": self.um(place.group(2)) if place else 0.0,
                "y": self.um(place.group(3)) if place else 0.0,
                "orient": place.group(4) if place else "N",
            })
        return found

    def _pins(self, body):
        found = []
        for item in statements(body):
            name = item.split()[1]
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            found.append({
                "name": name,
                "layer": layer.group(1) if layer else None,
                "placed": place is not None,
                "x": self.um(place.group(2)) if place else None,
                "y": self.um(place.group(3)) if place else None,
            })
        return found

    def _blockages(self, body):
        found = []
        for item in statements(body):
            kind = "placement" if "PLACEMENT" in item.split()[1:3] else None
            layer = re.search(r"LAYER\s+(\S+)", item)
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                found.append({"layer": kind or (layer.group(1) if layer else None), "box": tuple(self.um(value) for value in box)})
        return found

    def _vias(self, body):
        """Layers and half size of each via defined in the DEF."""
        found = {}
        for item in statements(body):
            name = item.split()[1]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
            if layers:
                cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", item).groups()]
                spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", item).groups()]
                enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item).groups()]
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", item)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                width = columns * cut[0] + (columns - 1) * spacing[0] + 2 * max(enclosure[0], enclosure[2])
                height = rows * cut[1] + (rows - 1) * spacing[1] + 2 * max(enclosure[1], enclosure[3])
                found[name] = {"layers": list(layers.groups()), "half": (self.um(width) / 2, self.um(height) / 2)}
            else:
                rects = re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                half_x = max([max(abs(int(r[1])), abs(int(r[3]))) for r in rects] or [0])
                half_y = max([max(abs(int(r[2])), abs(int(r[4]))) for r in rects] or [0])
                found[name] = {"layers": sorted({r[0] for r in rects}), "half": (self.um(half_x), self.um(half_y))}
        return found

    def _wires(self, body, special):
        """Wire segments as (layer, box) and vias as (layers, box)."""
        shapes = []
        for item in statements(body):
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", item)[1:]:
                words = part.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                width = self.widths.get(layer, 0.0)
                position = 1
                if special and position < len(words) and re.match(r"^\d+$", words[position]):
                    width = self.um(words[position])
                    position += 1
                segments = []
                points = []
                last = None
                while position < len(words):
                    word = words[position]
                    if word == "RECT" and last is not None and position + 6 < len(words):
                        # A patch, given relative to the last point, and not a point of the path
                        dx1, dy1, dx2, dy2 = (self.um(value) for value in words[position + 2:position + 6])
                        shapes.append(((layer,), (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                        position += 7
                    elif word == "VIRTUAL" and position + 3 < len(words):
                        # A virtual point joins the path without a wire to it
                        x, y = words[position + 2], words[position + 3]
                        x = last[0] if x == "*" else self.um(x)
                        y = last[1] if y == "*" else self.um(y)
                        last = (x, y)
                        segments.append(points)
                        points = [last]
                        position += 5
                    elif word == "(":
                        x, y = words[position + 1], words[position + 2]
                        x = last[0] if x == "*" else self.um(x)
                        y = last[1] if y == "*" else self.um(y)
                        last = (x, y)
                        points.append(last)
                        position += 3
                        while position < len(words) and words[position] != ")":
                            position += 1
                        position += 1
                    elif word in self.vias or word.upper().startswith("VIA") or word.startswith("via"):
                        if last is not None:
                            via = self.vias.get(word, {"layers": [word], "half": (0.0, 0.0)})
                            half_x, half_y = via["half"]
                            shapes.append((tuple(via["layers"]), (last[0] - half_x, last[1] - half_y, last[0] + half_x, last[1] + half_y)))
                        position += 1
                    else:
                        position += 1
                extension = 0.0 if special else width / 2
                segments.append(points)
                for path in segments:
                    for (x1, y1), (x2, y2) in zip(path, path[1:]):
                        half = width / 2
                        if x1 == x2:
                            box = (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
                        else:
                            box = (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
                        shapes.append(((layer,), box))
        return shapes

    def _connections(self, body):
        nets = {}
        for item in statements(body):
            name = item.split()[1]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            nets[name] = [(inst, pin) for inst, pin in terms if not re.match(r"^-?\d+$", inst)]
        return nets


# Helpers

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_settings(floorplan_tcl, config_mk):
    settings = {}
    text = open(floorplan_tcl).read()
    for key in ("die_area", "core_area"):
        match = re.search(r"^set %s \{([^}]*)\}" % key, text, re.M)
        settings[key] = tuple(float(value) for value in match.group(1).split()) if match else None
    config = open(config_mk).read()
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
        match = re.search(r"^export %s\s*\??=\s*(\S+)" % key, config, re.M)
        settings[key] = match.group(1) if match else None
    return settings


def keepout_box(core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    x = core[0] + KEEPOUT_WEST_SHARE * width
    y = core[1] + KEEPOUT_SOUTH_SHARE * height
    return (x, y, x + KEEPOUT_SIZE_UM, y + KEEPOUT_SIZE_UM)


# Checks

def check_outline(layout, settings, results):
    die, core = settings["die_area"], settings["core_area"]
    if die is None or core is None:
        results.report("outline", False, "no die_area or core_area in the floorplan settings")
        return
    same = all(abs(a - b) < 0.002 for a, b in zip(layout.die, die))
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    ok = same and abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE
    results.report("outline", ok, "die %s in the DEF, %s in the settings; core %.1f x %.1f um, %.3f:1"
                   % (layout.die, die, core[2] - core[0], core[3] - core[1], ratio))


def check_utilization(layout, settings, masters, results):
    core = settings["core_area"]
    area = 0.0
    for component in layout.components:
        width, height = masters[component["master"]]["size"]
        area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT_SIZE_UM * KEEPOUT_SIZE_UM
    utilization = 100.0 * area / free
    ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    results.report("utilization", ok, "%.1f%% of cells, taps and macros over the core less the keep-out at the floorplan (target %.0f%% +- %.0f)"
                   % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))


def check_keepout(layout, settings, masters, results, routed=False):
    box = keepout_box(settings["core_area"])
    faults = []
    placement = [b for b in layout.blockages if b["layer"] == "placement" and all(abs(p - q) < 0.002 for p, q in zip(b["box"], box))]
    if not placement:
        faults.append("no placement blockage on %s" % (tuple(round(v, 3) for v in box),))

    # The flow's final report deletes routing obstructions before it writes
    # the routed DEF, so there the keep-out is judged by its wires alone.
    if not routed:
        for layer in ROUTING_LAYERS:
            if not any(b["layer"] == layer and all(abs(p - q) < 0.002 for p, q in zip(b["box"], box)) for b in layout.blockages):
                faults.append("no obstruction on %s" % layer)
    cells = [c["name"] for c in layout.components if c["placed"] and overlaps(placed_box(c, masters), box)]
    if cells:
        faults.append("%d cells inside, such as %s" % (len(cells), cells[0]))
    wires = [layers for layers, shape in layout.special + layout.wires
             if overlaps(shape, box) and any(layer in ROUTING_LAYERS + CUT_LAYERS or layer.upper().startswith("VIA") for layer in layers)]
    if wires:
        faults.append("%d wire or via shapes inside, such as on %s" % (len(wires), "/".join(wires[0])))
    if routed:
        text = "no cell and none of %d wire and via shapes inside" % len(layout.wires + layout.special)
    else:
        text = "clear of cells and wires, blocked on M1 to M7"
    results.report("keepout", not faults, "; ".join(faults) or text)


def pin_side(pin, die):
    distances = {
        "left": abs(pin["x"] - die[0]),
        "right": abs(die[2] - pin["x"]),
        "bottom": abs(pin["y"] - die[1]),
        "top": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def check_pins(layout, settings, results):
    core = settings["core_area"]
    middle = (core[0] + core[2]) / 2
    faults = []
    for pin in layout.pins:
        if pin["name"] in ("VDD", "VSS"):
            continue
        rule = next((rule for rule in PIN_RULES if re.match(rule[0], pin["name"])), None)
        if rule is None:
            faults.append("%s has no side in the plan" % pin["name"])
            continue
        if not pin["placed"]:
            faults.append("%s is not placed" % pin["name"])
            continue
        side = pin_side(pin, layout.die)
        if side != rule[1]:
            faults.append("%s on the %s edge, planned %s" % (pin["name"], side, rule[1]))
        if pin["layer"] not in rule[2]:
            faults.append("%s on %s, planned %s" % (pin["name"], pin["layer"], " or ".join(sorted(rule[2]))))
        if pin["name"].startswith("dfi_a_") and pin["x"] > middle:
            faults.append("%s east of the middle" % pin["name"])
        if pin["name"].startswith("dfi_b_") and pin["x"] < middle:
            faults.append("%s west of the middle" % pin["name"])
    count = len([pin for pin in layout.pins if pin["name"] not in ("VDD", "VSS")])
    results.report("pins", not faults, "; ".join(faults[:5]) + (" and %d more" % (len(faults) - 5) if len(faults) > 5 else "")
                   if faults else "%d pins on their planned edges and layers" % count)


def pin_facing(master, orient):
    """The side of the placed macro on which its signal pins lie."""
    width, _ = master["size"]
    xs = [x for box in master["pins"] for x in (box[0], box[2])]
    if not xs:
        return None
    side = "left" if max(xs) < width / 2 else "right" if min(xs) > width / 2 else None
    if side and orient in ("FN", "S"):
        side = "right" if side == "left" else "left"
    return side


def check_macros(layout, masters, settings, results):
    core = settings["core_area"]
    macros = [c for c in layout.components if masters[c["master"]]["class"] == "BLOCK"]
    faults = []
    for macro in macros:
        if macro["orient"] not in ("N", "FN"):
            faults.append("%s is turned (%s)" % (macro["name"], macro["orient"]))
            continue
        box = placed_box(macro, masters)
        side = pin_facing(masters[macro["master"]], macro["orient"])
        if side is None:
            faults.append("%s has pins on both sides" % macro["name"])
            continue
        if side == "left":
            front = (box[0] - MIN_PIN_SPACE_UM, box[1], box[0], box[3])
            reach = (core[0] - MAX_CHANNEL_UM, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + MIN_PIN_SPACE_UM, box[3])
            reach = (box[2], box[1], core[2] + MAX_CHANNEL_UM, box[3])
        if front[0] < core[0] - 0.001 or front[2] > core[2] + 0.001:
            faults.append("%s faces the core edge" % macro["name"])
        blocking = [other["name"] for other in macros if other is not macro and overlaps(placed_box(other, masters), front)]
        if blocking:
            faults.append("%s faces %s" % (macro["name"], blocking[0]))
        if macro["master"] in BANK_MACROS:
            partners = []
            for other in macros:
                if other is macro or other["master"] not in BANK_MACROS or not overlaps(placed_box(other, masters), reach):
                    continue
                other_box = placed_box(other, masters)
                gap = other_box[0] - box[2] if side == "right" else box[0] - other_box[2]
                facing = pin_facing(masters[other["master"]], other["orient"])
                if 0 < gap <= MAX_CHANNEL_UM and facing == ("left" if side == "right" else "right"):
                    partners.append(other["name"])
            if not partners:
                faults.append("%s has no SRAM facing it across a channel" % macro["name"])
    results.report("macros", not faults, "; ".join(faults[:5]) if faults else "%d macros, pins toward their channels" % len(macros))


class Netlist:
    """Drivers and loads of the placed design's nets."""

    def __init__(self, layout, masters):
        self.kind = {c["name"]: c["master"] for c in layout.components}
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.ports = {}
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.ports[pin] = net
                    continue
                self.pin_net[(inst, pin)] = net
                if pin in masters.get(self.kind.get(inst), {}).get("outputs", ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.port_of_net = {net: port for port, net in self.ports.items()}
        self.roots = {}

    def passes(self, inst):
        return bool(PASS_THROUGH_PATTERN.match(self.kind.get(inst, "")))

    def reached(self, net, pin_name, port_prefix):
        """Pins named pin_name and ports named port_prefix* that a net reaches
        through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if self.port_of_net.get(net, "").startswith(port_prefix):
                found.append(("PIN", self.port_of_net[net]))
            for inst, pin in self.loads.get(net, []):
                if pin == pin_name:
                    found.append((inst, pin))
                elif self.passes(inst) and pin == "A":
                    queue.append(self.pin_net.get((inst, "Y")))
        return found

    def source(self, net):
        """The cell whose output reaches a net through buffers and inverters."""
        for _ in range(64):
            inst, _pin = self.driver.get(net, (None, None))
            if inst is None or not self.passes(inst):
                return inst
            net = self.pin_net.get((inst, "A"))
        return None

    def clock_root(self, inst):
        """The clock port of a flop, through buffers, inverters and clock gates."""
        net = self.pin_net.get((inst, "CLK"))
        path = []
        root = None
        for _ in range(64):
            if net is None:
                break
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            if net in self.port_of_net:
                root = self.port_of_net[net]
                break
            driver, _pin = self.driver.get(net, (None, None))
            if driver is None:
                break
            if GATE_PATTERN.match(self.kind[driver]):
                net = self.pin_net.get((driver, "CLK"))
            elif self.passes(driver):
                net = self.pin_net.get((driver, "A"))
            else:
                break
        for net in path:
            self.roots[net] = root
        return root


def scan_enable_loads(layout, masters):
    """Pins on each net of the scan_en tree, by net name."""
    netlist = Netlist(layout, masters)
    counts = {}
    queue = [netlist.ports.get("scan_en")]
    while queue:
        net = queue.pop()
        if net is None or net in counts:
            continue
        loads = netlist.loads.get(net, [])
        counts[net] = len(loads)
        for inst, pin in loads:
            if pin == "A" and netlist.passes(inst):
                queue.append(netlist.pin_net.get((inst, "Y")))
    return counts


def check_scan(layout, masters, results, require_chains, start_loads=None):
    flops = {c["name"]: c["master"] for c in layout.components if FLOP_PATTERN.match(c["master"])}
    plain = [name for name, master in flops.items() if not SCAN_PATTERN.match(master)]
    if not flops or plain:
        text = "no flops" if not flops else "%d flops without scan, such as %s (%s)" % (len(plain), plain[0], flops[plain[0]])
        results.report("scan", False, text)
        return
    netlist = Netlist(layout, masters)
    looped = sum(1 for name in flops if netlist.source(netlist.pin_net.get((name, "SI"))) == name)
    if looped == len(flops) or not any(port.startswith("scan_in[") for port in netlist.ports):
        ok = not require_chains and looped == len(flops)
        results.report("scan", ok, "%d scan flops, chains not stitched yet (%d with SI on their own output)" % (len(flops), looped))
        return

    # Chains, from each scan_in to its scan_out
    faults = []
    seen = set()
    chains = []
    index = 0
    while "scan_in[%d]" % index in netlist.ports:
        net = netlist.ports["scan_in[%d]" % index]
        members = []
        while True:
            found = netlist.reached(net, "SI", "scan_out[")
            if len(found) != 1:
                faults.append("chain %d reaches %d scan inputs or ports after %d flops" % (index, len(found), len(members)))
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    faults.append("chain %d ends on %s" % (index, pin))
                break
            if inst in seen:
                faults.append("%s is in two chains" % inst)
                break
            seen.add(inst)
            members.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
        chains.append(members)
        index += 1
    missing = len(flops) - len(seen)
    if missing:
        faults.append("%d scan flops in no chain" % missing)

    # Clock domains, balance and chain ends
    lengths = {}
    for index, members in enumerate(chains):
        roots = {netlist.clock_root(inst) for inst in members}
        if len(roots) != 1:
            faults.append("chain %d has flops on %s" % (index, ", ".join(sorted(str(root) for root in roots))))
            continue
        lengths.setdefault(roots.pop(), []).append(len(members))
        if members and SYNC_FIRST_STAGE in members[-1]:
            faults.append("chain %d ends on the synchronizer stage %s" % (index, members[-1]))
    for root, counts in sorted(lengths.items()):
        if max(counts) - min(counts) > 1:
            faults.append("chains on %s hold %d to %d flops" % (root, min(counts), max(counts)))

    # scan_en tree
    enable = netlist.ports.get("scan_en")
    enable_pins = set()
    buffers = 0
    widest = 0
    inherited = 0
    queue = [enable]
    done = set()
    while queue:
        net = queue.pop()
        if net is None or net in done:
            continue
        done.add(net)
        loads = netlist.loads.get(net, [])
        # After an ECO, a net that the start layout already drove past the
        # limit may stay so, as long as the ECO added no pin to it.
        if start_loads is not None and len(loads) > MAX_SCAN_EN_FANOUT and len(loads) <= start_loads.get(net, -1):
            inherited = max(inherited, len(loads))
        else:
            widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "SE":
                enable_pins.add(inst)
            elif netlist.passes(inst) and pin == "A":
                buffers += 1
                queue.append(netlist.pin_net.get((inst, "Y")))
    gates = [c["name"] for c in layout.components if GATE_PATTERN.match(c["master"])]
    unreached = [name for name in list(flops) + gates if name not in enable_pins]
    if unreached:
        faults.append("%d scan flops and clock gates not on scan_en, such as %s" % (len(unreached), unreached[0]))
    if widest > MAX_SCAN_EN_FANOUT:
        faults.append("a scan_en net drives %d pins (at most %d)" % (widest, MAX_SCAN_EN_FANOUT))

    domains = ", ".join("%d on %s of %s flops" % (len(counts), root, "%d to %d" % (min(counts), max(counts))
                                                  if min(counts) != max(counts) else min(counts))
                        for root, counts in sorted(lengths.items()))
    text = "; ".join(faults[:5]) if faults else "%d chains, %s; scan_en through %d buffers, at most %d pins a net" % (
        len(chains), domains, buffers, widest)
    if inherited:
        text += "; up to %d pins on nets that the start layout drove so, none added" % inherited
    results.report("scan", not faults, text)


def check_layers(layout, settings, results):
    faults = []
    if settings["MAX_ROUTING_LAYER"] != "M7":
        faults.append("MAX_ROUTING_LAYER is %s" % settings["MAX_ROUTING_LAYER"])
    allowed = set(ROUTING_LAYERS + CUT_LAYERS)
    for pin in layout.pins:
        if pin["layer"] is not None and pin["layer"] not in allowed:
            faults.append("pin %s on %s" % (pin["name"], pin["layer"]))
    for layers, _ in layout.special + layout.wires:
        bad = [layer for layer in layers if layer not in allowed]
        if bad:
            faults.append("wire or via on %s" % bad[0])
            break
    results.report("layers", not faults, "; ".join(faults[:5]) or "pins, supplies and wires on M1 to M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--floorplan", default="flow/floorplan.tcl", help="floorplan script with the outline")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--require-chains", action="store_true", help="fail while the chains are not stitched")
    parser.add_argument("--start-def", help="start layout of an ECO: scan_en nets that it already drove past the "
                        "limit may keep their pins, but gain none")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed and has no routing obstructions; "
                        "the keep-out is judged by its cells and wires")
    args = parser.parse_args()

    chosen = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error("unknown checks: " + ", ".join(unknown))
    masters, widths, lef_vias = read_lef(args.lef or default_lefs())
    settings = read_settings(args.floorplan, args.config)
    placed = Def(args.placed_def, widths, lef_vias)
    unknown_masters = sorted({c["master"] for c in placed.components if c["master"] not in masters})
    if unknown_masters:
        print("FAIL %-12s masters without LEF: %s" % ("lef", ", ".join(unknown_masters[:5])))
        return 1

    results = Results()
    if "outline" in chosen:
        check_outline(placed, settings, results)
    if "utilization" in chosen:
        if args.floorplan_def:
            check_utilization(Def(args.floorplan_def, widths), settings, masters, results)
        else:
            results.report("utilization", False, "no floorplan DEF given")
    if "keepout" in chosen:
        check_keepout(placed, settings, masters, results, args.routed)
    if "pins" in chosen:
        check_pins(placed, settings, results)
    if "macros" in chosen:
        check_macros(placed, masters, settings, results)
    if "scan" in chosen:
        start_loads = scan_enable_loads(Def(args.start_def, widths), masters) if args.start_def else None
        check_scan(placed, masters, results, args.require_chains, start_loads)
    if "layers" in chosen:
        check_layers(placed, settings, results)
    if results.failed:
        print("floorplan check failed: " + ", ".join(results.failed))
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
