#!/usr/bin/env python3
"""Loads and worst nodes of the quick drop analysis of the top."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def macro_loads(limits, bank_run):
    loads = dict(tomllib.load(open(limits, "rb"))["power"]["macro_mw"])
    report = json.load(open(Path(bank_run) / "report.json"))
    power = report.get("figures", {}).get("power_mw")
    if not power or report.get("verdict") not in ("PASS", "SIGNOFF PASS", "OPEN", "SIGNOFF OPEN"):
        sys.exit(f"quick ir: {bank_run} has no power of a finished bank run")
    loads["teruelo_bank"] = power
    return " ".join(f"{name} {value}" for name, value in loads.items())


def worst(out_dir, volts, limit, count):
    failed = False
    for rail in ("VDD", "VSS"):
        path = Path(out_dir) / f"{rail}.voltage.csv"
        if not path.exists():
            sys.exit(f"quick ir: {path} is missing")
        rows = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = volts - voltage if rail == "VDD" else voltage
                rows.append((100 * drop / volts, row["Instance"], float(row["X location"]), float(row["Y location"])))
        if not rows:
            sys.exit(f"quick ir: {path} has no nodes")
        rows.sort(reverse=True)
        print(f"quick ir {rail}: worst {rows[0][0]:.2f}% at {rows[0][1]} ({rows[0][2]:.1f}, {rows[0][3]:.1f})")
        for pct, name, x, y in rows[1:count]:
            print(f"  {pct:.2f}% {name} ({x:.1f}, {y:.1f})")
        failed |= rows[0][0] > limit
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loads", action="store_true", help="print the macro loads for the analysis")
    parser.add_argument("--limits", default="signoff/top.limits.toml")
    parser.add_argument("--bank-run", default="build/signoff/bank")
    parser.add_argument("--out")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()
    if args.loads:
        print(macro_loads(args.limits, args.bank_run))
        return
    if worst(args.out, args.volts, args.limit_pct, args.count):
        print(f"quick ir: over {args.limit_pct}% (an estimate; sign-off decides)")
        sys.exit(1)


if __name__ == "__main__":
    main()
