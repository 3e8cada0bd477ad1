#!/usr/bin/env python3
"""Writes the stitched layouts on which the start-relative scan_en limit of scripts/check_floorplan.py is tested."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
DIE = (0.0, 0.0, 263.412, 203.58)
UNITS = 1000
FLOPS = 40


def dbu(value):
    return int(round(value * UNITS))


def layout(enable_loads):
    components = [("u_flop_%d" % index, "SDFHx1_ASAP7_75t_L", 20.0 + 1.404 * index, 20.07)
                  for index in range(FLOPS)]
    pins = [("clk_core", "INPUT", DIE[0], 67.5), ("scan_en", "INPUT", DIE[2], 170.0),
            ("scan_in[0]", "INPUT", DIE[2], 180.0), ("scan_out[0]", "OUTPUT", DIE[2], 182.0)]
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN dlt ;",
        "UNITS DISTANCE MICRONS %d ;" % UNITS,
        "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in DIE),
        "COMPONENTS %d ;" % len(components),
    ]
    for name, master, x, y in components:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, dbu(x), dbu(y)))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, direction, x, y in pins:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER M4 ( -24 -24 ) ( 24 24 )")
        lines.append("        + PLACED ( %d %d ) N ;" % (dbu(x), dbu(y)))
    lines.append("END PINS")

    # One chain, every flop on clk_core; the first enable_loads flops take
    # scan_en straight from its pin, the others through a net of their own.
    nets = [("clk_core", [("PIN", "clk_core")] + [("u_flop_%d" % index, "CLK") for index in range(FLOPS)])]
    nets.append(("scan_in[0]", [("PIN", "scan_in[0]"), ("u_flop_0", "SI")]))
    for index in range(FLOPS - 1):
        nets.append(("chain_%d" % index, [("u_flop_%d" % index, "QN"), ("u_flop_%d" % (index + 1), "SI")]))
    nets.append(("scan_out[0]", [("u_flop_%d" % (FLOPS - 1), "QN"), ("PIN", "scan_out[0]")]))
    nets.append(("scan_en", [("PIN", "scan_en")] + [("u_flop_%d" % index, "SE") for index in range(enable_loads)]))
    if enable_loads < FLOPS:
        nets.append(("scan_en_spare", [("u_flop_%d" % index, "SE") for index in range(enable_loads, FLOPS)]))
    lines.append("NETS %d ;" % len(nets))
    for name, terms in nets:
        lines.append("    - %s %s ;" % (name, " ".join("( %s %s )" % term for term in terms)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    for name, loads in (("scan_enable_wide", FLOPS), ("scan_enable_narrow", 30)):
        with open(os.path.join(HERE, "%s.def" % name), "w") as handle:
            handle.write(layout(loads))


if __name__ == "__main__":
    main()
