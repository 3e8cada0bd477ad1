#!/usr/bin/env python3
"""Cut the keep-out of a routed DEF out of the obstructions of its abstract LEF."""

import argparse
import re
import sys


def keepouts(def_path):
    """Hard placement blockages of the DEF, in microns."""
    units = None
    found = []
    inside = False
    with open(def_path) as file:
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
                x1, y1, x2, y2 = (value / units for value in numbers[:4])
                found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        parts.append((x1, low, hx1, high))
    if hx2 < x2:
        parts.append((hx2, low, x2, high))
    return parts


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def open_lef(text, holes):
    lines = text.split("\n")
    result = []
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        if in_obs and words[:1] == ["RECT"]:
            indent = line[:len(line) - len(line.lstrip())]
            rects = [tuple(float(word) for word in words[1:5])]
            for hole in holes:
                rects = [part for rect in rects for part in subtract(rect, hole)]
            for rect in rects:
                result.append("%sRECT %s ;" % (indent, " ".join(number(value) for value in rect)))
            continue
        result.append(line)
    return "\n".join(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    holes = keepouts(options.def_file)
    if not holes:
        print("open_keepout: %s has no hard placement blockage" % options.def_file)
        return 1
    with open(options.lef) as file:
        text = file.read()
    with open(options.out, "w") as file:
        file.write(open_lef(text, holes))
    for hole in holes:
        print("open_keepout: %.3f %.3f %.3f %.3f opened on every obstruction layer" % hole)
    return 0


if __name__ == "__main__":
    sys.exit(main())
