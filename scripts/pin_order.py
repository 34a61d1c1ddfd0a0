#!/usr/bin/env python3
"""Pin order of a hardened block from its DEF: edge, layer, position and
order along the edge of every pin, as CSV."""

import argparse
import csv
import re
import sys

# A pin's centre may sit this far inside the outline (half a pin length and
# some) and still count as on the edge
EDGE_TOLERANCE_UM = 1.0


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    pins = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not pins:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    count = int(pins.group(1))
    entries = [entry for entry in pins.group(2).split(";") if entry.strip()]
    if len(entries) != count:
        sys.exit(f"{path}: PINS says {count}, found {len(entries)}")
    result = []
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not (name and layer and placed):
            sys.exit(f"{path}: pin entry not understood: {' '.join(entry.split())[:120]}")
        x0, y0, x1, y1 = (int(v) for v in layer.group(2, 3, 4, 5))
        x, y = int(placed.group(1)), int(placed.group(2))
        orient = placed.group(3)
        # pin shape about its origin, turned by the orientation
        if orient in ("N", "FN"):
            box = (x0, y0, x1, y1)
        elif orient in ("S", "FS"):
            box = (-x1, -y1, -x0, -y0)
        elif orient in ("W", "FW"):
            box = (-y1, x0, -y0, x1)
        else:
            box = (y0, -x1, y1, -x0)
        centre = ((x + (box[0] + box[2]) / 2) / scale, (y + (box[1] + box[3]) / 2) / scale)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        result.append({
            "supply": bool(use) and use.group(1) in ("POWER", "GROUND"),
            "pin": name.group(1).replace("\\", ""),
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1),
            "x": centre[0],
            "y": centre[1],
        })
    return points, result


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def edges(points):
    """Sides of a rectilinear outline, each named by the side it faces."""
    sides = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            middle = (y0 + y1) / 2
            name = "east" if inside(points, x0 - 0.01, middle) else "west"
        elif y0 == y1:
            middle = (x0 + x1) / 2
            name = "north" if inside(points, middle, y0 - 0.01) else "south"
        else:
            sys.exit("the outline is not rectilinear")
        sides.append((name, (x0, y0), (x1, y1)))
    return sides


def distance(x, y, start, end):
    (x0, y0), (x1, y1) = start, end
    cx = min(max(x, min(x0, x1)), max(x0, x1))
    cy = min(max(y, min(y0, y1)), max(y0, y1))
    return ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points, pins = read_def(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no pins")
    sides = edges(points)
    off_edge = []
    for pin in pins:
        # supply pins are area pins over the grid, listed as such
        if pin["supply"]:
            pin["edge"] = "area"
            continue
        name, start, end = min(sides, key=lambda side: distance(pin["x"], pin["y"], side[1], side[2]))
        gap = distance(pin["x"], pin["y"], start, end)
        if gap > EDGE_TOLERANCE_UM:
            off_edge.append(f"{pin['pin']} at ({pin['x']:.3f}, {pin['y']:.3f}) is {gap:.3f} um from the outline")
        pin["edge"] = name

    # order along each edge: west and east from south to north, north and
    # south from west to east
    for name in ("north", "east", "south", "west", "area"):
        on_edge = [pin for pin in pins if pin["edge"] == name]
        along = "y" if name in ("east", "west") else "x"
        on_edge.sort(key=lambda pin: (pin[along], pin["pin"]))
        for order, pin in enumerate(on_edge, 1):
            pin["order"] = order

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
        for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["order"])):
            writer.writerow([pin["pin"], pin["direction"], pin["edge"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}", pin["order"]])

    counts = {name: sum(pin["edge"] == name for pin in pins) for name in ("north", "east", "south", "west", "area")}
    print(f"pin order: {len(pins)} pins, " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if off_edge:
        print("\n".join(off_edge[:20]))
        sys.exit(f"{len(off_edge)} pins are not on the outline")


if __name__ == "__main__":
    main()
