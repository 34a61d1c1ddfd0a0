#!/usr/bin/env python3
"""Widest gap without logic in the channels of the top, from its DEF."""

# A gap is measured as the side of the largest square, edges parallel to the
# die, that lies inside a region and overlaps no logic cell and no macro. A
# strip without logic that is w wide and at least w long holds such a square
# of side w, so a region passes when its largest square is 12 um or less.
# Squares may touch a cell or a macro edge. Each result line gives the side
# and the lower-left corner of one largest square.

import argparse
import bisect
import sys

# The 12 um rule covers the arms and channels between the banks. The east
# region is outside them, so its widest gap is printed but not judged.
UNJUDGED_REGIONS = {"east_region"}

# Standard cells that hold no logic, by LEF class and by name
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")

# DEF sections whose contents the check does not need
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
}

SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}
PLACED_STATUSES = {"PLACED", "FIXED", "COVER"}


class CheckError(Exception):
    pass


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        found = 0
        macro = site = None
        properties = False
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if properties or words == ["PROPERTYDEFINITIONS"]:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                try:
                    if words[0] == "MACRO" and macro is None and site is None and len(words) == 2:
                        macro = words[1]
                        masters[macro] = {"class": "", "size": None}
                        found += 1
                    elif words[0] == "SITE" and macro is None and site is None and len(words) == 2:
                        site = words[1]
                        sites[site] = None
                        found += 1
                    elif words[0] == "LAYER" and macro is None and site is None and len(words) == 2:
                        found += 1
                    elif words[0] == "CLASS" and macro and not masters[macro]["class"]:
                        masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE" and (macro or site):
                        if words[2] != "BY":
                            raise ValueError
                        size = (float(words[1]), float(words[3]))
                        if macro and masters[macro]["size"] is None:
                            masters[macro]["size"] = size
                        elif site:
                            sites[site] = size
                    elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                        macro = site = None
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        if macro or site:
            raise CheckError(f"{path}: {macro or site} has no END")
        if not found:
            raise CheckError(f"{path}: no MACRO, SITE or LAYER in the file")
    return masters, sites


def is_logic(master_name, master):
    if not master["class"].startswith("CORE"):
        return False
    if master["class"].startswith(PHYSICAL_CLASSES) or master_name.startswith(PHYSICAL_PREFIXES):
        return False
    return True


# DEF

def def_statements(path):
    """Yields (line number, section, tokens) for every statement outside the skipped sections."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    section = None
    skipping = None
    tokens = []
    start = None
    with handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                words = line.split()
                if words[:len(skipping)] == skipping:
                    skipping = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                if words[0] in SKIPPED_SECTIONS:
                    skipping = ["ENDEXT"] if words[0] == "BEGINEXT" else ["END", words[0]]
                    continue
                if words[0] == "END":
                    if len(words) < 2:
                        raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                    yield number, section, ["END", words[1]]
                    if words[1] == "DESIGN":
                        return
                    section = None
                    continue
            for word in words:
                if start is None:
                    start = number
                if word.endswith(";"):
                    if word != ";":
                        tokens.append(word[:-1])
                    if section is None and tokens and tokens[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    yield start, section, tokens
                    tokens = []
                    start = None
                else:
                    tokens.append(word)
        if skipping:
            raise CheckError(f"{path}: the file ends inside a section, before {' '.join(skipping)}")
        if tokens:
            raise CheckError(f"{path}:{start}: statement has no ';'")
    raise CheckError(f"{path}: the file ends before END DESIGN")


def read_def(path):
    layout = {"dbu": None, "die": None, "rows": [], "components": []}
    declared = None
    ended = False
    for number, section, tokens in def_statements(path):
        try:
            keyword = tokens[0]
            if keyword == "END":
                if tokens[1] == "COMPONENTS":
                    ended = True
                continue
            if section == "COMPONENTS":
                if keyword == "COMPONENTS":
                    declared = int(tokens[1])
                else:
                    layout["components"].append(read_component(tokens))
            elif keyword == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ValueError
                layout["dbu"] = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens[1:] if token not in ("(", ")")]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ValueError
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (ax, ay), (bx, by) = points
                    points = [(ax, ay), (bx, ay), (bx, by), (ax, by)]
                layout["die"] = points
            elif keyword == "ROW":
                if tokens[6] != "DO" or tokens[8] != "BY":
                    raise ValueError
                step = (0, 0)
                if len(tokens) > 10:
                    if tokens[10] != "STEP":
                        raise ValueError
                    step = (int(tokens[11]), int(tokens[12]))
                layout["rows"].append({
                    "site": tokens[2], "x": int(tokens[3]), "y": int(tokens[4]),
                    "count": (int(tokens[7]), int(tokens[9])), "step": step,
                })
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(tokens)[:120]}'")
    if layout["dbu"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout["die"] is None:
        raise CheckError(f"{path}: no DIEAREA")
    if declared is None or not ended:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if declared != len(layout["components"]):
        raise CheckError(f"{path}: COMPONENTS declares {declared} but lists {len(layout['components'])}")
    return layout


def read_component(tokens):
    if tokens[0] != "-":
        raise ValueError
    component = {"name": tokens[1], "master": tokens[2], "at": None, "orient": "N"}
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] in PLACED_STATUSES:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ValueError
            component["at"] = (int(tokens[index + 3]), int(tokens[index + 4]))
            component["orient"] = tokens[index + 6]
    return component


# Layout boxes

def component_boxes(layout, masters):
    """Logic cells and macros as boxes in database units, and the boxes of each macro master."""
    dbu = layout["dbu"]
    logic = []
    macros = []
    by_master = {}
    unknown = set()
    unplaced = 0
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        macro = not master["class"].startswith("CORE")
        if not macro and not is_logic(component["master"], master):
            continue
        if component["at"] is None:
            unplaced += 1
            continue
        if master["size"] is None:
            raise CheckError(f"LEF macro {component['master']} has no SIZE")
        width, height = (round(size * dbu) for size in master["size"])
        if component["orient"] in SWAPPED_ORIENTATIONS:
            width, height = height, width
        x, y = component["at"]
        box = (x, y, x + width, y + height)
        if macro:
            macros.append(box)
            by_master.setdefault(component["master"], []).append(box)
        else:
            logic.append(box)
    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        raise CheckError(f"{len(unknown)} masters have no LEF macro: {names}")
    if unplaced:
        raise CheckError(f"{unplaced} logic cells or macros are not placed")
    return logic, macros, by_master


def row_boxes(layout, sites):
    boxes = []
    for row in layout["rows"]:
        size = sites.get(row["site"])
        if size is None:
            raise CheckError(f"row site {row['site']} has no LEF SITE with a SIZE")
        width, height = (round(value * layout["dbu"]) for value in size)
        (count_x, count_y), (step_x, step_y) = row["count"], row["step"]
        boxes.append((row["x"], row["y"],
                      row["x"] + (count_x - 1) * step_x + width, row["y"] + (count_y - 1) * step_y + height))
    if not boxes:
        raise CheckError("the DEF has no ROW statements")
    return boxes


def inside_polygon(point, polygon):
    """True for a point inside or on the edge of a rectilinear polygon."""
    x, y = point
    crossings = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by) and (ax == bx or ay == by):
            return True
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


# Regions

def find_regions(layout, banks, rows):
    """Channels and arms between the four banks, and the east region, as {name: box}."""
    if len(banks) != 4:
        raise CheckError(f"expected 4 banks, found {len(banks)}")
    by_x = sorted(banks, key=lambda box: box[0] + box[2])
    west = sorted(by_x[:2], key=lambda box: box[1] + box[3])
    east = sorted(by_x[2:], key=lambda box: box[1] + box[3])
    channel_x0 = max(box[2] for box in west)
    channel_x1 = min(box[0] for box in east)
    channel_y0 = max(west[0][3], east[0][3])
    channel_y1 = min(west[1][1], east[1][1])
    if channel_x1 <= channel_x0 or channel_y1 <= channel_y0:
        raise CheckError("the banks do not form a 2 by 2 array with channels between them")
    array_x1 = max(box[2] for box in east)

    def rows_across(x0, x1, y0, y1):
        found = [row for row in rows if row[0] < x1 and row[2] > x0 and row[1] < y1 and row[3] > y0]
        if not found:
            raise CheckError(f"no rows in ({x0}, {y0}) to ({x1}, {y1})")
        return found

    unbounded = 10 ** 12
    column = rows_across(channel_x0, channel_x1, -unbounded, unbounded)
    core_y0 = min(row[1] for row in column)
    core_y1 = max(row[3] for row in column)
    core_x0 = min(row[0] for row in rows_across(-unbounded, channel_x0, channel_y0, channel_y1))
    east_rows = rows_across(array_x1, unbounded, -unbounded, unbounded)
    east_x1 = max(row[2] for row in east_rows)
    east_y0 = min(row[1] for row in east_rows)
    east_y1 = max(row[3] for row in east_rows)

    regions = {
        "north_arm": (channel_x0, channel_y1, channel_x1, core_y1),
        "horizontal_channel": (core_x0, channel_y0, array_x1, channel_y1),
        "vertical_channel": (channel_x0, core_y0, channel_x1, core_y1),
        "hub": (channel_x0, channel_y0, channel_x1, channel_y1),
        "west_arm": (core_x0, channel_y0, channel_x0, channel_y1),
        "east_arm": (channel_x1, channel_y0, array_x1, channel_y1),
        "south_arm": (channel_x0, core_y0, channel_x1, channel_y0),
        "east_region": (array_x1, east_y0, east_x1, east_y1),
    }
    for name, (x0, y0, x1, y1) in regions.items():
        if x1 <= x0 or y1 <= y0:
            raise CheckError(f"region {name} is empty")
        for corner in ((x0, y0), (x1, y0), (x1, y1), (x0, y1)):
            if not inside_polygon(corner, layout["die"]):
                raise CheckError(f"region {name} reaches outside the die area")
    return regions


# Largest empty square

def widest_gap(region, obstacles):
    """Side and lower-left corner of the largest square in region that overlaps no obstacle."""
    x0, y0, x1, y1 = region
    clipped = [(max(bx0, x0), max(by0, y0), min(bx1, x1), min(by1, y1))
               for bx0, by0, bx1, by1 in obstacles if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0]

    # Compressed grid on every obstacle edge. Each grid cell is wholly
    # covered or wholly free, so a largest square can be slid left and down
    # onto grid lines and found exactly.
    xs = sorted({x0, x1, *(box[0] for box in clipped), *(box[2] for box in clipped)})
    ys = sorted({y0, y1, *(box[1] for box in clipped), *(box[3] for box in clipped)})
    columns = len(xs) - 1
    bands = [[] for _ in range(len(ys) - 1)]
    for bx0, by0, bx1, by1 in clipped:
        span = (bisect.bisect_left(xs, bx0), bisect.bisect_left(xs, bx1))
        for band in range(bisect.bisect_left(ys, by0), bisect.bisect_left(ys, by1)):
            bands[band].append(span)

    # Free height above each column, band by band from the top, and the
    # widest run of columns at least as high as a candidate side
    best = (0, x0, y0)
    height = [0] * columns
    for band in reversed(range(len(bands))):
        step = ys[band + 1] - ys[band]
        covered = bytearray(columns)
        for first, last in bands[band]:
            covered[first:last] = b"\x01" * (last - first)
        height = [0 if blocked else value + step for value, blocked in zip(height, covered)]
        if max(height, default=0) <= best[0]:
            continue
        floor = best[0]
        stack = []
        for index in range(columns + 1):
            value = height[index] if index < columns else 0
            if value <= floor:
                value = 0
            start = index
            while stack and stack[-1][1] >= value:
                start, top = stack.pop()
                side = min(top, xs[index] - xs[start])
                if side > best[0]:
                    best = (side, xs[start], ys[band])
            if value:
                stack.append((start, value))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEF files")
    parser.add_argument("--bank", default="teruelo_bank", help="master of the four banks")
    parser.add_argument("--limit", type=float, default=12.0, help="widest gap allowed, um")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        logic, macros, by_master = component_boxes(layout, masters)
        regions = find_regions(layout, by_master.get(args.bank, []), row_boxes(layout, sites))
    except CheckError as error:
        print(f"FAIL gaps: {error}")
        print("GAPS FAIL")
        return 1

    dbu = layout["dbu"]
    limit = round(args.limit * dbu)
    obstacles = logic + macros
    print(f"{len(logic)} logic cells and {len(macros)} macros in {args.def_file}, limit {args.limit:.2f} um")
    failed = []
    for name, region in regions.items():
        side, x, y = widest_gap(region, obstacles)
        if name in UNJUDGED_REGIONS:
            verdict = "info"
        elif side > limit:
            verdict = "FAIL"
            failed.append(name)
        else:
            verdict = "ok  "
        x0, y0, x1, y1 = (value / dbu for value in region)
        print(f"{verdict} {name} widest gap {side / dbu:.2f} um at ({x / dbu:.2f}, {y / dbu:.2f})"
              f" in {x0:.2f}..{x1:.2f} x {y0:.2f}..{y1:.2f} um")
    if failed:
        print(f"GAPS FAIL: {', '.join(failed)} over {args.limit:.2f} um")
        return 1
    print("GAPS PASS")
    return 0

if __name__ == "__main__":
    sys.exit(main())
