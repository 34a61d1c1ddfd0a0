#!/usr/bin/env python3
"""Static IR drop of the top plus a bank, per rail, against the specification's shared limit."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

PIN_LAYER = "M6"
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
EDGE_UM = 0.001

# Words of a top note that says the banks' power was not their own runs'
NO_OWN_POWER = ("only what liberty", "power.macro_mw", "without power", "no power of its own")


class Problems(list):
    def add(self, text):
        self.append(text)
        return None


def read_lef(path, problems):
    macro = None
    size = None
    pins = {}
    uses = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin, layer = words[1], None
            elif pin and words[0] == "USE" and len(words) > 1:
                uses[pin] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer == PIN_LAYER and uses.get(pin) in ("POWER", "GROUND"):
                pins.setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or size is None:
        return problems.add(f"{path}: no MACRO with a SIZE")
    rails = {name: uses[name] for name in pins}
    if "POWER" not in rails.values() or "GROUND" not in rails.values():
        return problems.add(f"{path}: {macro} lacks a power or a ground pin on {PIN_LAYER}")
    return macro, size, pins, rails


def read_components(path, macro, problems):
    units = None
    banks = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[2] != macro:
                continue
            match = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
            if not match:
                problems.add(f"{path}: {words[1]} of {macro} is not placed")
                continue
            banks.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None:
        return problems.add(f"{path}: no UNITS DISTANCE MICRONS")
    if not banks:
        return problems.add(f"{path}: no component of {macro}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in banks]


def place_rect(rect, x, y, orient, width, height):
    """A rectangle of the macro in die coordinates, for a DEF placement point and orientation."""
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        moved = {
            "N": (px, py), "S": (width - px, height - py),
            "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
        corners.append((x + moved[0], y + moved[1]))
    (x0, y0), (x1, y1) = corners
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def inside(rect, px, py):
    return rect[0] - EDGE_UM <= px <= rect[2] + EDGE_UM and rect[1] - EDGE_UM <= py <= rect[3] + EDGE_UM


def read_voltages(path, problems):
    """Rows of a voltage CSV; None, after a problem, when the file cannot be read whole."""
    if not path.is_file():
        return problems.add(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            return problems.add(f"{path}: empty")
        header = [name.strip() for name in header]
        missing = [name for name in VOLTAGE_COLUMNS if name not in header]
        if missing:
            return problems.add(f"{path}: no column {', '.join(missing)}")
        columns = [header.index(name) for name in VOLTAGE_COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields, not {len(header)}")
                instance, terminal, layer, px, py, volts = (fields[i].strip() for i in columns)
                rows.append((instance, terminal, layer, float(px), float(py), float(volts)))
            except ValueError as error:
                return problems.add(f"{path}:{number}: cannot parse ({error}): {','.join(fields)[:120]}")
    if not rows:
        return problems.add(f"{path}: no nodes")
    return rows


def read_report(run, problems):
    path = run / "report.json"
    if not path.is_file():
        return problems.add(f"{path}: missing, so the run is not complete")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        return problems.add(f"{path}: cannot parse ({error})")


def drop_of(volts, supply, use):
    return supply - volts if use == "POWER" else volts


def bank_power(report, run, problems):
    check = report.get("checks", {}).get("power")
    value = None
    if isinstance(check, dict):
        value = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        state = "not run" if "power" in report.get("not_run", []) else "no figure power_mw"
        return problems.add(f"{run}: the bank's run has no power figure ({state}); "
                            "the top would count each bank with no current")
    return value


def own_power_notes(report, macro):
    notes = []
    for name in ("power", "ir"):
        check = report.get("checks", {}).get(name) or {}
        for note in check.get("notes", []):
            named = re.search(rf"(?<![\w.]){re.escape(macro)}(?![\w.])", note)
            if named and any(words in note.lower() for words in NO_OWN_POWER):
                notes.append(note)
    return notes


def bank_worst(run, report, net, use, supply, problems):
    """The bank's own worst drop on a rail, in volts, with where it came from."""
    found = []
    path = run / "ir" / f"{net}.voltage.csv"
    if path.is_file():
        rows = read_voltages(path, problems)
        if rows is None:
            return None
        found.append((max(drop_of(row[5], supply, use) for row in rows), "csv"))

    # The report rounds the millivolts, so we take the percentage.
    check = (report or {}).get("checks", {}).get("ir")
    items = {item.get("name"): item for item in (check or {}).get("items", [])} if isinstance(check, dict) else {}
    item = items.get(f"drop/{net}")
    if item is not None:
        match = re.match(r"\s*(-?[\d.]+)\s*%", item.get("text", ""))
        if not match:
            return problems.add(f"{run}: cannot parse the report's drop/{net}: {item.get('text')!r}")
        found.append((float(match.group(1)) / 100 * supply, "report"))

    if not found:
        return problems.add(f"{run}: neither ir/{net}.voltage.csv nor a drop/{net} item in report.json")
    return max(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--bank-run", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    problems = Problems()
    for path in (args.def_path, args.lef):
        if not path.is_file():
            problems.add(f"{path}: missing")
    for run in (args.top_run, args.bank_run):
        if not run.is_dir():
            problems.add(f"{run}: no such run folder")

    lef = read_lef(args.lef, problems) if args.lef.is_file() else None
    banks = None
    if lef and args.def_path.is_file():
        banks = read_components(args.def_path, lef[0], problems)

    # Bank run: its power, then its own drop per rail
    bank_report = read_report(args.bank_run, problems) if args.bank_run.is_dir() else None
    power_mw = bank_power(bank_report, args.bank_run, problems) if bank_report else None
    bank_drops = {}
    if lef:
        for net, use in lef[3].items():
            if args.bank_run.is_dir():
                bank_drops[net] = bank_worst(args.bank_run, bank_report, net, use, args.volts, problems)

    # Top run: the banks must have been loaded with their own power
    top_report = read_report(args.top_run, problems) if args.top_run.is_dir() else None
    if top_report and lef:
        for note in own_power_notes(top_report, lef[0]):
            problems.add(f"{args.top_run}: the top counted {lef[0]} without power of its own: \"{note}\"")

    # Worst top node on each bank's pins: inside its outline on the pin layer, or
    # the bank's own terminal. The top's CSV lists a macro terminal as a single
    # node at the centre of its pins, so we check that it lands in the outline.
    top_drops = {}
    if lef and banks and args.top_run.is_dir():
        macro, (width, height), pins, rails = lef
        outlines = {name: place_rect((0, 0, width, height), x, y, orient, width, height)
                    for name, x, y, orient in banks}
        for net, use in rails.items():
            rows = read_voltages(args.top_run / "ir" / f"{net}.voltage.csv", problems)
            if rows is None:
                continue
            for name, outline in outlines.items():
                nodes = [row for row in rows
                         if (row[0] == name and row[1] == net) or (row[2] == PIN_LAYER and inside(outline, row[3], row[4]))]
                stray = [row for row in nodes if not inside(outline, row[3], row[4])]
                if stray:
                    problems.add(f"{net}: the top's node of {name} at ({stray[0][3]}, {stray[0][4]}) lies outside "
                                 f"its outline {outline} from the DEF")
                if not nodes:
                    problems.add(f"{net}: no node of the top on the pins of {name}")
                    continue
                worst = max(nodes, key=lambda row: drop_of(row[5], args.volts, use))
                top_drops[name, net] = (drop_of(worst[5], args.volts, use), len(nodes), worst)

    # Table
    limit = args.limit_pct / 100 * args.volts
    over = []
    print(f"supply {args.volts} V, limit {args.limit_pct} % = {limit * 1000:.1f} mV a rail, "
          f"bank power {'-' if power_mw is None else f'{power_mw:.3f} mW'}")
    print(f"{'bank':<10} {'rail':<5} {'nodes':>6} {'top mV':>8} {'bank mV':>8} {'sum mV':>8} {'sum %':>7} "
          f"{'result':<6} worst top node")
    for name, _, _, _ in banks or []:
        for net in (lef[3] if lef else {}):
            top = top_drops.get((name, net))
            bank = bank_drops.get(net)
            if top is None or bank is None:
                cells = ["-" if top is None else f"{top[0] * 1000:.2f}", "-" if bank is None else f"{bank[0] * 1000:.2f}"]
                print(f"{name:<10} {net:<5} {'-' if top is None else top[1]:>6} {cells[0]:>8} {cells[1]:>8} "
                      f"{'-':>8} {'-':>7} {'n/a':<6}")
                continue
            total = top[0] + bank[0]
            result = "ok" if total <= limit else "over"
            if result == "over":
                over.append(f"{name} {net}")
            worst = top[2]
            print(f"{name:<10} {net:<5} {top[1]:>6} {top[0] * 1000:>8.2f} {bank[0] * 1000:>8.2f} {total * 1000:>8.2f} "
                  f"{total / args.volts * 100:>7.3f} {result:<6} {worst[0]} {worst[2]} ({worst[3]}, {worst[4]}), "
                  f"bank from its {bank[1]}")

    alone = sorted({name for (name, _), top in top_drops.items() if top[2][2] != PIN_LAYER and top[1] == 1})
    if alone:
        print(f"note: the top's CSV holds no {PIN_LAYER} node inside {', '.join(alone)}; the top figure there is "
              "the bank terminal's one node, at the centre of its pins")
    for problem in problems:
        print(f"error: {problem}")
    if over:
        print(f"over the limit: {', '.join(over)}")
    if problems or over or not top_drops:
        print("IR LEVELS FAIL")
        return 1
    print("IR LEVELS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
