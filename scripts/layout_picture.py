#!/usr/bin/env python3
"""Floorplan picture of a routed dlt layout, drawn with KLayout from the DEF."""

import argparse
import fnmatch
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

GATES = ("cmd", "ingress", "xbar", "banks", "read", "cfg")
GATE_INSTANCE = "u_clock_control.u_gate_{}.u_icg"
TRUNK_INSTANCES = "clock_trunk_*"
PAD_INSTANCES = "clock_*_pad*"
CLOCK_PORT = "clk_core"
MACRO_NAME = re.compile(r"^u_([a-z_]+?)_(\d+)\.u_ram$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "COVER")

# Port groups: title, the patterns printed beside it, and the ports they match
PORT_GROUPS = (
    ("DFI a", ["dfi_a_*"], r"dfi_a_"),
    ("DFI b", ["dfi_b_*"], r"dfi_b_"),
    ("compute", ["cmp_*", "clk_cmp", "rst_cmp_n"], r"(cmp_|clk_cmp$|rst_cmp_n$)"),
    ("AXI", ["axi_*", "clk_cfg"], r"(axi_|clk_cfg$)"),
    (None, ["clk_core"], r"clk_core$"),
    ("scan", ["scan_*"], r"scan_"),
)

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

# Labels use KLayout's bitmap font, whose size is fixed in pixels. At this
# resolution and oversampling a character is 15 pixels wide and a line 30 high.
CHAR_PIXELS = 15
LINE_PIXELS = 30
OVERSAMPLING = 2
RESOLUTION = 0.25

# Colours
WHITE = 0xffffff
INK = 0x222222
CELL_GREY = 0xdedede
MACRO_FILL = 0xc6dbef
MACRO_EDGE = 0x08519c
MACRO_INK = 0x08306b
KEEPOUT_FILL = 0xf4a582
KEEPOUT_EDGE = 0xb2182b
RING_FILL = 0xfde0d2
TRUNK_RED = 0xe41a1c
GATE_PURPLE = 0x6a3d9a
PIN_GREY = 0x555555
ROUTE_COLOURS = {
    "M1": 0x9ecae1, "M2": 0xa1d99b, "M3": 0xfdae6b, "M4": 0xbcbddc,
    "M5": 0x9e9ac8, "M6": 0x74c476, "M7": 0xfd8d3c, "M8": 0x6baed6, "M9": 0xfc9272,
}


class PictureError(Exception):
    pass


# LEF and DEF

class Master:
    def __init__(self, kind, width, height, outputs):
        self.kind = kind
        self.width = width
        self.height = height
        self.outputs = outputs


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError("LEF file %s not found" % path)
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not kind or not size:
                raise PictureError("macro %s in %s has no CLASS or SIZE" % (name, path))
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"^\s*DIRECTION\s+OUTPUT\b", pin.group(2), re.M):
                    outputs.add(pin.group(1))
            masters[name] = Master(" ".join(kind.group(1).split()), float(size.group(1)),
                                   float(size.group(2)), outputs)
    return masters


def section(text, name):
    start = re.search(r"^%s\b[^;]*;" % name, text, re.M)
    if not start:
        return None
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise PictureError("DEF section %s has no end" % name)
    return text[start.end():end]


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            if not statement.startswith("-"):
                raise PictureError("cannot parse DEF statement: %s" % statement[:80])
            yield statement


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


class Design:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise PictureError("DEF file %s not found" % path)
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+([^;]*);", text, re.M)
        if not units or not die:
            raise PictureError("DEF has no UNITS or DIEAREA")
        self.units = int(units.group(1))
        corners = points(die.group(1))
        if len(corners) < 2:
            raise PictureError("cannot parse DIEAREA")
        self.die = db.Box()
        for x, y in corners:
            self.die += db.Point(x, y)

        self.instances = {}
        body = section(text, "COMPONENTS")
        if body is None:
            raise PictureError("DEF has no COMPONENTS section")
        for statement in statements(body):
            tokens = statement.split()
            name, master_name = tokens[1], tokens[2]
            place = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
            if not place:
                continue
            if master_name not in masters:
                raise PictureError("no LEF macro %s for instance %s" % (master_name, name))
            index = place[0]
            try:
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orientation = tokens[index + 5]
            except (IndexError, ValueError):
                raise PictureError("cannot parse placement of %s" % name)
            master = masters[master_name]
            width = int(round(master.width * self.units))
            height = int(round(master.height * self.units))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.instances[name] = (master_name, db.Box(x, y, x + width, y + height))

        self.pins = {}
        body = section(text, "PINS") or ""
        for statement in statements(body):
            tokens = statement.split()
            if "SPECIAL" in tokens or re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
                continue
            shape = re.search(r"\+\s*LAYER\s+\S+(?:\s+\+\s*\S+\s+\S+)?\s*(\([^)]*\)\s*\([^)]*\))", statement)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*(\([^)]*\))\s*(\S+)", statement)
            if not shape or not place:
                continue
            (x1, y1), (x2, y2) = points(shape.group(1))
            (x, y), = points(place.group(1))
            if place.group(2) not in ORIENTATIONS:
                raise PictureError("cannot parse orientation of pin %s" % tokens[1])
            placement = db.Trans(db.Vector(x, y)) * ORIENTATIONS[place.group(2)]
            self.pins[tokens[1]] = db.Box(x1, y1, x2, y2).transformed(placement)

        self.hard_blockages = []
        self.soft_blockages = []
        self.layer_blockages = []
        body = section(text, "BLOCKAGES") or ""
        for statement in statements(body):
            tokens = statement.split()
            boxes = []
            for rect in re.finditer(r"\bRECT\s*(\([^)]*\)\s*\([^)]*\))", statement):
                (x1, y1), (x2, y2) = points(rect.group(1))
                boxes.append(db.Box(x1, y1, x2, y2))
            for polygon in re.finditer(r"\bPOLYGON\s*((?:\([^)]*\)\s*)+)", statement):
                outline = db.Box()
                for x, y in points(polygon.group(1)):
                    outline += db.Point(x, y)
                boxes.append(outline)
            if not boxes:
                raise PictureError("cannot parse blockage: %s" % statement[:80])
            if tokens[1] == "LAYER":
                self.layer_blockages += [(tokens[2], box) for box in boxes]
            elif tokens[1] == "PLACEMENT":
                soft = "SOFT" in tokens or "PARTIAL" in tokens
                (self.soft_blockages if soft else self.hard_blockages).extend(boxes)

        self.nets = {}
        body = section(text, "NETS")
        if body is None:
            raise PictureError("DEF has no NETS section")
        for statement in statements(body):
            head = statement.split("+", 1)[0]
            name = head.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def microns(self, value):
        return value / self.units


def read_wires(path, lef_paths, nets, everything):
    """Routed wires of the given nets, the nets found among them, and all routing if asked."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = list(lef_paths)
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    for option in ("produce_pins", "produce_labels", "produce_lef_pins", "produce_obstructions",
                   "produce_blockages", "produce_placement_blockages", "produce_fills",
                   "produce_via_geometry", "produce_cell_outlines", "produce_special_routing"):
        setattr(config, option, False)
    # The reader warns of every layer purpose switched off above.
    options.warn_level = 0
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    names = {}
    selected = db.Region()
    found = set()
    routes = {} if everything else None
    for index in layout.layer_indexes():
        layer = layout.get_info(index).name
        if not re.fullmatch(r"M\d+", layer or ""):
            continue
        for shape in top.shapes(index).each():
            key = shape.prop_id
            if key not in names:
                names[key] = layout.properties_hash(key).get("net") if key else None
            if names[key] in nets:
                selected.insert(shape.polygon)
                found.add(names[key])
        if everything:
            routes[layer] = db.Region(top.shapes(index))
    return layout.dbu, selected, found, routes


# Objects of the floorplan

class Floorplan:
    def __init__(self, design, masters):
        self.design = design
        instances = design.instances
        self.macros = sorted((name, box) for name, (master, box) in instances.items()
                             if masters[master].kind.startswith("BLOCK"))
        if not self.macros:
            raise PictureError("no macro (CLASS BLOCK) among the DEF's components")

        self.gates = []
        missing = []
        for gate in GATES:
            name = GATE_INSTANCE.format(gate)
            if name in instances:
                self.gates.append((gate, instances[name][1]))
            else:
                missing.append(name)
        if missing:
            raise PictureError("clock gate instance missing: %s" % ", ".join(missing))

        if not design.hard_blockages:
            raise PictureError("no keep-out: the DEF has no hard placement blockage")
        self.keepout = db.Region(design.hard_blockages).merged()
        self.keepout_layers = sorted({layer for layer, box in design.layer_blockages
                                      if not (db.Region(box) & self.keepout).is_empty()},
                                     key=lambda layer: (len(layer), layer))
        self.ring = db.Region(design.soft_blockages).merged()

        self.trunk = sorted((name, instances[name][1]) for name in instances
                            if fnmatch.fnmatchcase(name, TRUNK_INSTANCES))
        if not self.trunk:
            raise PictureError("no clock trunk instance %s" % TRUNK_INSTANCES)
        trunk_names = {name for name, box in self.trunk}
        driven = set()
        port = set()
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                if instance in trunk_names and pin in masters[instances[instance][0]].outputs:
                    driven.add(net)
                if instance == "PIN" and pin == CLOCK_PORT:
                    port.add(net)
        if not driven:
            raise PictureError("the clock trunk instances drive no net")
        if not port:
            raise PictureError("no net on port %s" % CLOCK_PORT)
        self.trunk_nets = driven | port
        self.pads = sorted((name, instances[name][1]) for name in instances
                           if fnmatch.fnmatchcase(name, PAD_INSTANCES))

        self.cells = db.Region([box for master, box in instances.values()
                                if not masters[master].kind.startswith(PHYSICAL_CLASSES + ("BLOCK",))])
        self.cells.merge()

        self.port_groups = []
        die = design.die
        for title, patterns, expression in PORT_GROUPS:
            names = sorted(name for name in design.pins if re.match(expression, name))
            if not names:
                continue
            sides = [edge_of(die, design.pins[name]) for name in names]
            side = max(set(sides), key=sides.count)
            span = db.Box()
            for name in names:
                span += design.pins[name]
            self.port_groups.append((title, patterns, side, span, names))
        self.pin_sides = {name: edge_of(die, box) for name, box in design.pins.items()}


def edge_of(die, box):
    centre = box.center()
    distances = {
        "west": centre.x - die.left, "east": die.right - centre.x,
        "south": centre.y - die.bottom, "north": die.top - centre.y,
    }
    return min(distances, key=distances.get)


def macro_labels(macros):
    """Short labels for the macros and the legend lines that explain them."""
    families = {}
    labels = []
    for name, box in macros:
        match = MACRO_NAME.match(name)
        if match:
            family, number = match.group(1), int(match.group(2))
            families.setdefault(family, []).append(number)
            labels.append((family[0].upper() + str(number), box))
        else:
            labels.append((name, box))
    initials = [family[0] for family in families]
    if len(set(initials)) != len(initials):
        labels = [(name, box) for name, box in macros]
        return labels, []
    legend = []
    for family, numbers in sorted(families.items()):
        numbers.sort()
        letter = family[0].upper()
        if len(numbers) == 1:
            legend.append("%s%d  u_%s_%d.u_ram" % (letter, numbers[0], family, numbers[0]))
        else:
            joint = "and" if len(numbers) == 2 else "to"
            legend.append("%s%d %s %s%d  u_%s_%d.u_ram %s u_%s_%d.u_ram" % (
                letter, numbers[0], joint, letter, numbers[-1], family, numbers[0], joint,
                family, numbers[-1]))
    return labels, legend


# Drawing

class Canvas:
    def __init__(self, dbu, scale):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.scale = scale
        self.styles = []
        self.texts = {}

    def layer(self, fill, frame=None, dither=0, width=0):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, dither, width))
        return self.layout.layer(number, 0)

    def insert(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def pixels(self, count):
        return int(round(count * self.scale))

    def text_size(self, lines):
        width = max(len(line) for line in lines) * CHAR_PIXELS
        return self.pixels(width), self.pixels(len(lines) * LINE_PIXELS)

    def text(self, colour, lines, centre):
        if colour not in self.texts:
            self.texts[colour] = self.layer(colour)
        step = self.pixels(LINE_PIXELS)
        y = centre.y + step * (len(lines) - 1) / 2.0
        for line in lines:
            label = db.Text(line, db.Trans(db.Vector(centre.x, int(round(y)))))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            self.insert(self.texts[colour], label)
            y -= step

    def save(self, path, width, height, world):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, dither, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@%d" % (number, index + 1)
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        if os.path.exists(path):
            os.remove(path)
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, RESOLUTION,
                                     db.DBox(world) * self.layout.dbu, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PictureError("KLayout wrote no picture to %s" % path)


class Placer:
    """Greedy label placement that keeps labels off each other and off given boxes."""

    def __init__(self, bounds):
        self.bounds = bounds
        self.taken = []

    def free(self, box):
        if not self.bounds.contains(box.p1) or not self.bounds.contains(box.p2):
            return False
        return not any(box.overlaps(other) for other in self.taken)

    def place(self, size, candidates):
        width, height = size
        for centre in candidates:
            box = db.Box(centre.x - width // 2, centre.y - height // 2,
                         centre.x + width - width // 2, centre.y + height - height // 2)
            if self.free(box):
                self.taken.append(box)
                return box
        raise PictureError("no room for a label near %s" % candidates[0])


def around(marker, size, gap, steps=(0, 1, 2, 4, 7, 11)):
    """Label centres beside a marker, nearest first: east, west, north, south, then corners."""
    width, height = size
    half_x = marker.width() // 2 + gap + width // 2
    half_y = marker.height() // 2 + gap + height // 2
    centre = marker.center()
    for step in steps:
        extra = step * gap
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            yield db.Point(centre.x + dx * (half_x + extra), centre.y + dy * (half_y + extra))


def port_lines(title, patterns):
    return patterns if title is None else [title] + patterns


def scale_bar(design, longest):
    """The longest round length (1, 2 or 5 times a power of ten) up to the given one."""
    microns = design.microns(longest)
    step = 10 ** int(math.floor(math.log10(microns)))
    length = max(factor * step for factor in (1, 2, 5) if factor * step <= microns)
    return int(round(length * design.units))


def diamond(centre, radius):
    return db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y + radius),
                       db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y - radius)])


def square(centre, half):
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def leader(start, box, width):
    """A line from a marker to the nearest point of its label box."""
    end = db.Point(min(max(start.x, box.left), box.right), min(max(start.y, box.bottom), box.top))
    return db.Path([start, end], width).polygon()


def draw(floorplan, wires, routes, width_pixels, path):
    design = floorplan.design
    die = design.die

    # Margins in pixels, from the labels that go in them
    sides = {"west": [], "east": [], "north": [], "south": []}
    for title, patterns, side, span, names in floorplan.port_groups:
        sides[side].append((title, patterns, span))
    west_lines = [line for title, patterns, span in sides["west"] for line in port_lines(title, patterns)]
    east_lines = [line for title, patterns, span in sides["east"] for line in port_lines(title, patterns)]
    pad = 12
    tick = 10
    west = tick + pad * 2 + CHAR_PIXELS * max([len(line) for line in west_lines] + [0])
    east = tick + pad * 2 + CHAR_PIXELS * max([len(line) for line in east_lines] + [0])
    scale = die.width() / float(width_pixels - west - east)
    north = tick + pad * 2 + LINE_PIXELS
    south = tick + pad * 2 + LINE_PIXELS
    canvas = Canvas(1.0 / design.units, scale)
    px = canvas.pixels

    labels, macro_legend = macro_labels(floorplan.macros)
    legend_rows = 4 + len(macro_legend)
    legend = pad * 2 + legend_rows * LINE_PIXELS
    height_pixels = int(round(die.height() / scale)) + north + south + legend
    world = db.Box(die.left - px(west), die.bottom - px(south + legend),
                   die.right + px(east), die.top + px(north))
    world = db.Box(world.left, world.bottom, world.left + px(width_pixels), world.bottom + px(height_pixels))

    # Layers in drawing order, the later on top
    die_layer = canvas.layer(WHITE, INK, 1, 1)
    cell_layer = canvas.layer(CELL_GREY)
    ring_layer = canvas.layer(RING_FILL)
    macro_layer = canvas.layer(MACRO_FILL, MACRO_EDGE, 0, 1)
    route_layers = {}
    if routes:
        for layer in sorted(routes, key=lambda name: int(name[1:])):
            route_layers[layer] = canvas.layer(ROUTE_COLOURS.get(layer, 0xaaaaaa))
    keepout_layer = canvas.layer(KEEPOUT_FILL, KEEPOUT_EDGE, 5, 1)
    pin_layer = canvas.layer(PIN_GREY)
    trunk_layer = canvas.layer(TRUNK_RED)
    pad_layer = canvas.layer(TRUNK_RED)
    buffer_layer = canvas.layer(TRUNK_RED, INK, 0, 1)
    gate_layer = canvas.layer(GATE_PURPLE, INK, 0, 1)
    gate_leader_layer = canvas.layer(GATE_PURPLE)
    box_layer = canvas.layer(WHITE, PIN_GREY, 0, 1)
    gate_box_layer = canvas.layer(WHITE, GATE_PURPLE, 0, 1)

    canvas.insert(die_layer, die)
    canvas.insert(cell_layer, floorplan.cells)
    canvas.insert(ring_layer, floorplan.ring - floorplan.keepout)
    macro_region = db.Region([box for name, box in floorplan.macros])
    canvas.insert(macro_layer, macro_region)
    for layer, region in (routes or {}).items():
        canvas.insert(route_layers[layer], region)
    canvas.insert(keepout_layer, floorplan.keepout)

    # Clock trunk, its wires widened to show at this scale
    canvas.insert(trunk_layer, wires.sized(px(1.5)))
    for name, box in floorplan.pads:
        canvas.insert(pad_layer, square(box.center(), px(4)))
    for name, box in floorplan.trunk:
        canvas.insert(buffer_layer, square(box.center(), px(6)))

    # Pins as ticks outside the die edge
    for name, box in design.pins.items():
        side = floorplan.pin_sides[name]
        layer = trunk_layer if name == CLOCK_PORT else pin_layer
        length = px(tick)
        if side in ("west", "east"):
            half = max(box.height(), px(1)) // 2
            x = die.left if side == "west" else die.right
            x1, x2 = (x - length, x) if side == "west" else (x, x + length)
            canvas.insert(layer, db.Box(x1, box.center().y - half, x2, box.center().y + half))
        else:
            half = max(box.width(), px(1)) // 2
            y = die.bottom if side == "south" else die.top
            y1, y2 = (y - length, y) if side == "south" else (y, y + length)
            canvas.insert(layer, db.Box(box.center().x - half, y1, box.center().x + half, y2))

    placer = Placer(world)

    # Macro labels
    for label, box in labels:
        canvas.text(MACRO_INK, [label], box.center())
        size = canvas.text_size([label])
        centre = box.center()
        placer.taken.append(db.Box(centre.x - size[0] // 2, centre.y - size[1] // 2,
                                   centre.x + size[0] // 2, centre.y + size[1] // 2))

    # Keep-out label, beside the keep-out
    keepout_box = floorplan.keepout.bbox()
    placer.taken.append(keepout_box)
    layers = floorplan.keepout_layers
    lines = ["keep-out", "%g x %g um" % (design.microns(keepout_box.width()),
                                         design.microns(keepout_box.height()))]
    if layers:
        lines.append("%s to %s" % (layers[0], layers[-1]) if len(layers) > 1 else layers[0])
    size = canvas.text_size(lines)
    size = (size[0] + px(pad), size[1] + px(pad))
    box = placer.place(size, list(around(keepout_box, size, px(8))))
    canvas.insert(box_layer, box)
    canvas.text(KEEPOUT_EDGE, lines, box.center())

    # Gate markers first, so that no label covers one
    markers = []
    for gate, box in floorplan.gates:
        marker = square(box.center(), px(9))
        markers.append((gate, box.center(), marker))
        canvas.insert(gate_layer, diamond(box.center(), px(9)))
        placer.taken.append(marker)
    for name, box in floorplan.trunk:
        placer.taken.append(square(box.center(), px(6)))
    for gate, centre, marker in markers:
        size = canvas.text_size([gate])
        size = (size[0] + px(pad), size[1] + px(pad // 2))
        box = placer.place(size, list(around(marker, size, px(6))))
        canvas.insert(gate_leader_layer, leader(centre, box, px(2)))
        canvas.insert(gate_box_layer, box)
        canvas.text(GATE_PURPLE, [gate], box.center())

    # Port group labels in the margins
    gap = px(tick + pad)
    for side, groups in sides.items():
        for title, patterns, span in groups:
            if side in ("north", "south"):
                lines = [", ".join(patterns) if title is None else "%s: %s" % (title, ", ".join(patterns))]
                y = die.top + gap + px(LINE_PIXELS) // 2 if side == "north" else \
                    die.bottom - gap - px(LINE_PIXELS) // 2
                size = canvas.text_size(lines)
                shifts = [0] + [sign * step * px(20) for step in range(1, 40) for sign in (1, -1)]
                box = placer.place(size, [db.Point(span.center().x + shift, y) for shift in shifts])
            else:
                lines = port_lines(title, patterns)
                size = canvas.text_size(lines)
                x = die.left - gap - size[0] // 2 if side == "west" else die.right + gap + size[0] // 2
                shifts = [0] + [sign * step * px(10) for step in range(1, 60) for sign in (1, -1)]
                box = placer.place(size, [db.Point(x, span.center().y + shift) for shift in shifts])
            colour = TRUNK_RED if patterns == [CLOCK_PORT] else INK
            canvas.text(colour, lines, box.center())

    # Legend
    line = px(LINE_PIXELS)
    swatch = px(18)
    bar = scale_bar(design, px(150))
    die_size = "%g x %g um" % (design.microns(die.width()), design.microns(die.height()))
    rows = [
        [(macro_layer, "box", "SRAM macro"), (keepout_layer, "box", "keep-out, with its soft ring")],
        [(gate_layer, "diamond", "regional clock gate u_gate_<name>"),
         (trunk_layer, "line", "clock trunk wires and clk_core")],
        [(buffer_layer, "buffer", "trunk buffer clock_trunk_*"), (cell_layer, "box", "standard cells")],
        [(pad_layer, "pad", "delay buffer clock_*_pad*"),
         (pin_layer, "bar", "%g um, die %s" % (design.microns(bar), die_size))],
    ]
    first = max(len(row[0][2]) for row in rows)
    columns = (world.left + px(pad), world.left + px(pad * 4 + 18 + 8 + first * CHAR_PIXELS))
    y = die.bottom - px(south) - px(pad) - line // 2
    for row in rows:
        for (layer, shape, text), x in zip(row, columns):
            centre = db.Point(x + swatch // 2, y)
            if shape == "diamond":
                canvas.insert(layer, diamond(centre, px(9)))
            elif shape == "line":
                canvas.insert(layer, db.Box(x, y - px(2), x + swatch, y + px(2)))
            elif shape == "buffer":
                canvas.insert(layer, square(centre, px(6)))
            elif shape == "pad":
                canvas.insert(layer, square(centre, px(4)))
            elif shape == "bar":
                canvas.insert(layer, db.Box(x, y - px(3), x + bar, y + px(3)))
                x += bar - swatch
            else:
                canvas.insert(layer, square(centre, swatch // 2))
            size = canvas.text_size([text])
            canvas.text(INK, [text], db.Point(x + swatch + px(8) + size[0] // 2, y))
        y -= line
    for text in macro_legend:
        size = canvas.text_size([text])
        canvas.text(MACRO_INK, [text], db.Point(columns[0] + swatch + px(8) + size[0] // 2, y))
        y -= line

    canvas.save(path, width_pixels, height_pixels, world)


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise PictureError("FLOW_HOME is not set and no --lef was given")
    directory = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL", "SRAM")]
    names += ["%s.lef" % macro for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")]
    return [os.path.join(directory, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files, the technology LEF first")
    parser.add_argument("--out", required=True, help="floorplan picture (PNG)")
    parser.add_argument("--routed", help="also a picture with every routed wire (PNG)")
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    args = parser.parse_args()
    try:
        lefs = args.lef or default_lefs()
        masters = read_lef(lefs)
        design = Design(args.def_path, masters)
        floorplan = Floorplan(design, masters)
        dbu, wires, routed, routes = read_wires(args.def_path, lefs, floorplan.trunk_nets,
                                                bool(args.routed))
        if abs(dbu * design.units - 1.0) > 1e-9:
            raise PictureError("KLayout read the DEF at %g um, not 1/%d" % (dbu, design.units))
        unrouted = sorted(floorplan.trunk_nets - routed)
        if unrouted:
            raise PictureError("clock trunk nets without routed wires: %s" % ", ".join(unrouted))
        draw(floorplan, wires, None, args.width, args.out)
        print("%s: %d macros, %d clock gates, keep-out %s, %d trunk buffers on %d nets, %d pad buffers"
              % (args.out, len(floorplan.macros), len(floorplan.gates), floorplan.keepout.bbox(),
                 len(floorplan.trunk), len(floorplan.trunk_nets), len(floorplan.pads)))
        if args.routed:
            draw(floorplan, wires, routes, args.width, args.routed)
            print("%s: %d routing layers" % (args.routed, len(routes)))
    except PictureError as error:
        print("layout_picture: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
