#!/usr/bin/env python3
"""design.json of a patched copy, with its paths taken from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="design.json inside the patched copy")
    parser.add_argument("--root", required=True, help="the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    prefix = os.path.relpath(os.path.dirname(os.path.abspath(args.source)), os.path.abspath(args.root))

    def moved(path):
        return os.path.join(prefix, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = [moved(path) for path in bench[key]]
    if "model" in design:
        design["model"] = moved(design["model"])
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
