#!/usr/bin/env python3
"""SLVT share of the standard cells in a layout, against the specification's limit."""

import argparse
import re
import sys

SLVT_SUFFIX = "_SL"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return classes


def read_components(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    return masters


def count(masters, classes):
    """Standard cells and SLVT cells, all of them and those with a logic function."""
    figures = {"cells": 0, "slvt": 0, "logic": 0, "logic_slvt": 0}
    for master, number in masters.items():
        if master not in classes or not classes[master].startswith("CORE"):
            continue
        slvt = master.endswith(SLVT_SUFFIX)
        figures["cells"] += number
        figures["slvt"] += number * slvt
        if not classes[master].startswith(PHYSICAL_CLASSES):
            figures["logic"] += number
            figures["logic_slvt"] += number * slvt
    return figures


def add(total, figures, times=1):
    for key, value in figures.items():
        total[key] = total.get(key, 0) + value * times
    return total


def judge(name, figures, limit):
    failures = 0
    for label, cells, slvt in (("logic cells", figures["logic"], figures["logic_slvt"]),
                               ("all standard cells", figures["cells"], figures["slvt"])):
        if cells == 0:
            print(f"FAIL {name}: no standard cells found")
            return 1
        share = slvt / cells
        verdict = "ok  " if share <= limit else "FAIL"
        failures += share > limit
        print(f"{verdict} {name}: {slvt} SLVT of {cells} {label}, {share:.1%} (limit {limit:.0%})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF: a hardened macro counted with its own layout")
    parser.add_argument("--limit", type=float, default=0.28)
    parser.add_argument("--name", default="level")
    args = parser.parse_args()

    classes = read_lef_classes(args.lef)
    masters = read_components(args.def_file)
    level = count(masters, classes)
    failures = judge(args.name, level, args.limit)

    if args.block:
        total = add({}, level)
        for item in args.block:
            master, path = item.split("=", 1)
            copies = masters.get(master, 0)
            if copies == 0:
                print(f"FAIL {args.name}: no instance of {master} in the layout")
                return 1
            total = add(total, count(read_components(path), classes), copies)
            print(f"     {master}: {copies} instances from {path}")
        failures += judge("block", total, args.limit)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
