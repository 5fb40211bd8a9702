#!/usr/bin/env python3
# Share of a LEF abstract's outline that its obstructions cover, layer by layer
#
# A parent router finds free tracks wherever the abstract has no obstruction (Integration, section Routing and
# keep-outs). This merges each layer's OBS rectangles of one macro and gives the merged area over the outline's. It
# fails when the file or the macro is missing, a line of the OBS section cannot be read, or no obstruction is found.

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"abstract_cover: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="nith_sic")
    arguments = parser.parse_args()
    try:
        lines = open(arguments.lef).read().splitlines()
    except OSError as error:
        fail(f"{arguments.lef} cannot be read: {error}")

    dbu = 1000
    size = None
    layers = {}
    in_macro = in_obs = False
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if re.match(rf"MACRO\s+{re.escape(arguments.macro)}\s*$", line):
            in_macro = True
        elif in_macro and re.match(rf"END\s+{re.escape(arguments.macro)}\s*$", line):
            in_macro = False
        elif in_macro and (match := re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)):
            size = (float(match[1]), float(match[2]))
        elif in_macro and line == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif in_obs:
            if match := re.match(r"LAYER\s+(\S+)\s*;", line):
                layer = match[1]
                layers.setdefault(layer, kdb.Region())
            elif match := re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                if layer is None:
                    fail(f"line {number}: a rectangle before any layer")
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in match.groups())
                layers[layer].insert(kdb.Box(x1, y1, x2, y2))
            elif line:
                fail(f"line {number}: cannot read '{line}' in the OBS section")
    if size is None:
        fail(f"{arguments.lef} holds no macro {arguments.macro} with a SIZE")
    if not layers:
        fail(f"macro {arguments.macro} has no obstruction")
    outline = size[0] * dbu * size[1] * dbu
    print(f"abstract_cover: {arguments.macro} {size[0]} x {size[1]} um, obstruction cover by layer")
    for name in sorted(layers, key=lambda name: (len(name), name)):
        print(f"abstract_cover: {name:4s} {100.0 * layers[name].merged().area() / outline:5.1f}%")
    print("abstract_cover: PASS")


if __name__ == "__main__":
    main()
