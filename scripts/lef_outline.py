#!/usr/bin/env python3
"""Copies a block's abstract LEF with its obstructions cut to the die
outline of its DEF, so that the notch of a rectilinear block stays free."""

import argparse
import re
import sys


def die_outline(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            sys.exit(f"{path}: the die area is not rectilinear")
    return points


def rectangles(points):
    """The outline as rectangles, one slab between each pair of corner
    heights, with slabs of the same width joined."""
    ys = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
                           if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            slabs.append([left, low, right, high])
    joined = []
    for slab in slabs:
        for rect in joined:
            if rect[0] == slab[0] and rect[2] == slab[2] and rect[3] == slab[1]:
                rect[3] = slab[3]
                break
        else:
            joined.append(slab)
    return joined


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = die_outline(args.def_file)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        sys.exit(f"{args.lef}: SIZE differs from the die of {args.def_file} ({number(width)} by {number(height)})")

    # every obstruction over the whole bounding box becomes the outline
    box = re.compile(r"^(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;\s*$")
    pieces = rectangles(points)
    lines = []
    replaced = 0
    for line in text.split("\n"):
        match = box.match(line)
        if match and [float(v) for v in match.group(2, 3, 4, 5)] == [min(xs), min(ys), max(xs), max(ys)]:
            replaced += 1
            for rect in pieces:
                lines.append(match.group(1) + "RECT  " + " ".join(number(v) for v in rect) + " ;")
        else:
            lines.append(line)
    if not replaced and len(pieces) > 1:
        sys.exit(f"{args.lef}: no obstruction over the bounding box to cut to the outline")
    open(args.out, "w").write("\n".join(lines))
    print(f"lef outline: {len(pieces)} rectangles for {replaced} obstructions")


if __name__ == "__main__":
    main()
