#!/usr/bin/env python3
"""Writes the small layouts on which scripts/check_floorplan.py is tested."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
DIE = (0.0, 0.0, 263.412, 203.58)
CORE = (2.16, 2.16, 261.252, 201.42)
UNITS = 1000


def dbu(value):
    return int(round(value * UNITS))


def keepout():
    width = CORE[2] - CORE[0]
    height = CORE[3] - CORE[1]
    x = CORE[0] + 0.58 * width
    y = CORE[1] + 0.16 * height
    return (x, y, x + 30.0, y + 30.0)


def layout(variant):
    band = CORE[1] + 66.42
    channel = 18.0
    components = [
        ("u_bank_0.u_ram", "fakeram_256x64", 2.16, band, "N" if variant == "macro_facing" else "FN", "FIXED"),
        ("u_bank_2.u_ram", "fakeram_256x64", 2.16 + 16.72 + channel, band, "N", "FIXED"),
        ("u_rsp_ram_0.u_ram", "fakeregfile_64x64", 100.0, band + 88.32, "N", "FIXED"),
        ("u_flop_0", "SDFHx1_ASAP7_75t_L", 60.048, 20.07, "N", "PLACED"),
        ("u_tap_0", "TAPCELL_ASAP7_75t_L", 2.16, 20.07, "N", "PLACED"),
    ]
    box = keepout()
    if variant == "keepout_cell":
        components.append(("u_flop_1", "SDFHx1_ASAP7_75t_L", box[0] + 5.0, box[1] + 5.13, "N", "PLACED"))
    if variant == "plain_flop":
        components.append(("u_flop_1", "DFFHQNx1_ASAP7_75t_L", 70.038, 20.07, "N", "PLACED"))

    pins = [
        ("dfi_a_wrdata[0]", "INPUT", "M5", 60.0, DIE[1], "top" if variant == "pin_side" else "bottom"),
        ("dfi_b_wrdata[0]", "INPUT", "M5", 200.0, DIE[1], "bottom"),
        ("cmp_rsp_valid", "OUTPUT", "M5", 120.0, DIE[3], "top"),
        ("clk_core", "INPUT", "M4", DIE[0], 67.5, "left"),
        ("axi_awvalid", "INPUT", "M4", DIE[0], 180.0, "left"),
        ("scan_in[0]", "INPUT", "M8" if variant == "layer" else "M4", DIE[2], 180.0, "right"),
        ("scan_out[0]", "OUTPUT", "M4", DIE[2], 182.0, "right"),
    ]

    lines = [
        "# Written by tests/cases/make_floorplan_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN dlt ;",
        "UNITS DISTANCE MICRONS %d ;" % UNITS,
        "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in DIE),
        "COMPONENTS %d ;" % len(components),
    ]
    for name, master, x, y, orient, status in components:
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, dbu(x), dbu(y), orient))
    lines.append("END COMPONENTS")

    lines.append("PINS %d ;" % len(pins))
    for name, direction, layer, x, y, side in pins:
        if side == "top":
            y = DIE[3]
        elif side == "bottom":
            y = DIE[1]
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER %s ( -24 -24 ) ( 24 24 )" % layer)
        lines.append("        + PLACED ( %d %d ) N ;" % (dbu(x), dbu(y)))
    lines.append("END PINS")

    # The flow's final report deletes the routing obstructions of a routed layout
    routed = variant.startswith("routed")
    layers = [] if routed else ["M%d" % index for index in range(1, 8)]
    lines.append("BLOCKAGES %d ;" % (len(layers) + 1))
    for layer in layers:
        lines.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % ((layer,) + tuple(dbu(value) for value in box)))
    lines.append("    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in box))
    lines.append("END BLOCKAGES")

    strap_x = box[0] + 10.0 if variant == "keepout_wire" else box[0] - 6.0
    lines.append("SPECIALNETS 2 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER")
    lines.append("      + ROUTED M5 120 + SHAPE STRIPE ( %d %d ) ( * %d ) ;" % (dbu(strap_x), dbu(CORE[1]), dbu(CORE[3])))
    lines.append("    - VSS ( * VSS ) + USE GROUND")
    lines.append("      + ROUTED M5 120 + SHAPE STRIPE ( %d %d ) ( * %d ) ;" % (dbu(strap_x - 2.7), dbu(CORE[1]), dbu(CORE[3])))
    lines.append("END SPECIALNETS")

    nets = [("flop_0_q", [("u_flop_0", "QN"), ("u_flop_0", "SI")])]
    if variant == "keepout_cell":
        nets.append(("flop_1_q", [("u_flop_1", "QN"), ("u_flop_1", "SI")]))
    if variant == "plain_flop":
        nets.append(("flop_1_q", [("u_flop_1", "QN")]))
    lines.append("NETS %d ;" % len(nets))
    for name, terms in nets:
        text = "    - %s %s" % (name, " ".join("( %s %s )" % term for term in terms))
        if routed:
            text += "\n" + "\n".join(routing(variant, box))
        lines.append(text + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def routing(variant, box):
    """Routed wires east of the keep-out, level with it. The patch (RECT) and
    the virtual point must not be read as points of the path, or the wire
    would seem to run west through the keep-out."""
    y = dbu((box[1] + box[3]) / 2)
    east = dbu(box[2] + 10.0)
    wires = [
        "      + ROUTED M2 ( %d %d ) ( %d * ) RECT ( 5 -9 23 9 )" % (east, y, east + 5000),
        "      NEW M2 ( %d %d ) VIA23" % (east + 5000, y),
        "      NEW M3 ( %d %d ) ( * %d ) VIRTUAL ( %d %d )" % (east + 5000, y, y + 4000, east + 8000, y + 4000),
        "      NEW M3 ( %d %d ) ( * %d )" % (east + 8000, y + 4000, y + 8000),
    ]
    if variant == "routed_keepout_wire":
        wires.append("      NEW M4 ( %d %d ) ( %d * ) VIA34" % (dbu(box[0] - 4.0), y, east))
    if variant == "routed_layer":
        wires.append("      NEW M7 ( %d %d ) VIA78" % (east + 8000, y + 8000))
        wires.append("      NEW M8 ( %d %d ) ( * %d )" % (east + 8000, y + 8000, y + 12000))
    return wires


def main():
    with open(os.path.join(HERE, "floorplan_cases.tcl"), "w") as handle:
        handle.write("set die_area {%s}\n" % " ".join("%g" % value for value in DIE))
        handle.write("set core_area {%s}\n" % " ".join("%g" % value for value in CORE))
    for variant in ("good", "keepout_cell", "keepout_wire", "pin_side", "macro_facing", "plain_flop", "layer",
                    "routed_good", "routed_keepout_wire", "routed_layer"):
        with open(os.path.join(HERE, "floorplan_%s.def" % variant), "w") as handle:
            handle.write(layout(variant))


if __name__ == "__main__":
    main()
