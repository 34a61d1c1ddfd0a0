#!/usr/bin/env python3
"""Own check of a layout after the kit update ECO: no banned instance, and the
macros, pins and die area of the closed layout unchanged."""

import argparse
import re
import sys
from collections import Counter

# A component whose master is not a kit standard cell is a macro (SRAMs and
# the bank).
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PLACEMENT = ("PLACED", "FIXED", "COVER")


class DefError(Exception):
    pass


def statements(handle, first_line):
    """Statements of one DEF section, each a list of tokens up to its ';'."""
    count = int(first_line.split()[1])
    tokens = []
    for number, line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if tokens:
                raise DefError(f"line {number}: statement without ';' before END")
            return count
        if not tokens and words[0] != "-":
            raise DefError(f"line {number}: unparsed line '{line.strip()}'")
        tokens.extend(words)
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    raise DefError("section never ends")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"no point at '{' '.join(tokens[index:index + 4])}'")
    return (int(tokens[index + 1]), int(tokens[index + 2]))


def parse_component(tokens):
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in PLACEMENT:
            place = (point(tokens, index + 2), tokens[index + 6])
            index += 7
        elif tokens[index] == "+" and tokens[index + 1] == "UNPLACED":
            place = ("unplaced", None)
            index += 2
        else:
            index += 1
    return name, master, place


def parse_pin(tokens):
    """Name and everything that fixes the pin's place: net, direction, use,
    each port's shapes and its placement."""
    name = tokens[1]
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token != "+":
            raise DefError(f"pin {name}: unparsed '{token}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            options = []
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                options.extend(tokens[index:index + 2])
                index += 2
            points = []
            while tokens[index] == "(":
                points.append(point(tokens, index))
                index += 4
            port["shapes"].append((keyword, layer, tuple(options), tuple(points)))
        elif keyword in PLACEMENT:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["place"] = (point(tokens, index), tokens[index + 4])
            index += 5
        else:
            raise DefError(f"pin {name}: unknown keyword '+ {keyword}'")
    ports = tuple(sorted((tuple(sorted(port["shapes"])), port["place"]) for port in pin["ports"]))
    return name, (pin["net"], pin["direction"], pin["use"], ports)


def read_def(path, banned):
    layout = {"units": None, "die": None, "design": None, "macros": {}, "pins": {}, "banned": Counter(), "components": 0}
    seen = set()
    with open(path) as raw:
        handle = enumerate(raw, 1)
        for number, line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                layout["design"] = words[1]
            elif keyword == "UNITS":
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                text = line
                while not text.rstrip().endswith(";"):
                    text += next(handle)[1]
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                layout["die"] = tuple(zip(numbers[0::2], numbers[1::2]))
            elif keyword == "COMPONENTS":
                count = 0
                for tokens in statements(handle, line):
                    count += 1
                    name, master, place = parse_component(tokens)
                    if master in banned:
                        layout["banned"][master] += 1
                    if not STANDARD_CELL.search(master):
                        layout["macros"][name] = (master, place)
                if count != int(words[1]):
                    raise DefError(f"{count} components read, {words[1]} declared")
                layout["components"] = count
                seen.add("COMPONENTS")
            elif keyword == "PINS":
                count = 0
                for tokens in statements(handle, line):
                    count += 1
                    name, pin = parse_pin(tokens)
                    layout["pins"][name] = pin
                if count != int(words[1]):
                    raise DefError(f"{count} pins read, {words[1]} declared")
                seen.add("PINS")
            if seen == {"COMPONENTS", "PINS"}:
                break
    for part in ("units", "die", "design"):
        if layout[part] is None:
            raise DefError(f"no {part.upper()} in {path}")
    for section in ("COMPONENTS", "PINS"):
        if section not in seen:
            raise DefError(f"no {section} section in {path}")
    return layout


def describe_place(place):
    if place is None:
        return "no placement"
    if place[0] == "unplaced":
        return "unplaced"
    (x, y), orientation = place
    return f"({x} {y}) {orientation}"


def compare(eco, closed):
    faults = []
    for part in ("design", "units"):
        if eco[part] != closed[part]:
            faults.append(f"{part}: {eco[part]} after the ECO, {closed[part]} closed")
    if eco["die"] != closed["die"]:
        faults.append(f"die area: {eco['die']} after the ECO, {closed['die']} closed")

    for name in sorted(set(closed["macros"]) | set(eco["macros"])):
        before = closed["macros"].get(name)
        after = eco["macros"].get(name)
        if before is None:
            faults.append(f"macro {name} ({after[0]}) added")
        elif after is None:
            faults.append(f"macro {name} ({before[0]}) missing")
        elif before != after:
            faults.append(f"macro {name}: {after[0]} {describe_place(after[1])} after the ECO, "
                          f"{before[0]} {describe_place(before[1])} closed")

    for name in sorted(set(closed["pins"]) | set(eco["pins"])):
        before = closed["pins"].get(name)
        after = eco["pins"].get(name)
        if before is None:
            faults.append(f"pin {name} added")
        elif after is None:
            faults.append(f"pin {name} missing")
        elif before != after:
            fields = [label for label, old, new in zip(("net", "direction", "use", "shapes or position"), before, after) if old != new]
            faults.append(f"pin {name}: {', '.join(fields)} differ")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--closed", required=True, help="DEF of the closed layout")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--name", default="layout")
    args = parser.parse_args()

    try:
        with open(args.banned) as handle:
            banned = {line.strip() for line in handle if line.strip()}
        if not banned:
            raise DefError(f"{args.banned} names no cell")
        eco = read_def(args.eco, banned)
        closed = eco if args.closed == args.eco else read_def(args.closed, banned)
    except (OSError, ValueError, IndexError, DefError, StopIteration) as error:
        print(f"check eco {args.name}: cannot run: {error}")
        print(f"CHECK ECO {args.name} FAIL")
        return 2

    print(f"check eco {args.name}: {args.eco} against {args.closed}")
    total = sum(eco["banned"].values())
    print(f"banned instances: {total} of {eco['components']} components")
    for master, number in sorted(eco["banned"].items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master:28s} {number:7d}")

    faults = compare(eco, closed)
    print(f"macros: {len(eco['macros'])} after the ECO, {len(closed['macros'])} closed")
    print(f"pins: {len(eco['pins'])} after the ECO, {len(closed['pins'])} closed")
    print(f"die area: {len(eco['die'])} points, {'same' if eco['die'] == closed['die'] else 'differs'}")
    for fault in faults[:50]:
        print(f"  {fault}")
    if len(faults) > 50:
        print(f"  and {len(faults) - 50} more")

    failed = total > 0 or faults
    reasons = []
    if total:
        reasons.append(f"{total} banned instances")
    if faults:
        reasons.append(f"{len(faults)} macro, pin or die differences")
    print(f"CHECK ECO {args.name} {'FAIL ' + ', '.join(reasons) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
