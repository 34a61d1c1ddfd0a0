#!/usr/bin/env python3
"""Power of a level's own cells from sign-off runs: by kind (clock,
sequential, combinational) from each run's report, and by component
(internal, switching, leakage) from its instance list, macros left out."""

import argparse
import csv
import json
import sys

KINDS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
COMPONENTS = ("internal_w", "switching_w", "leakage_w")


def run_figures(run):
    figures = json.load(open(f"{run}/report.json"))["figures"]
    missing = [key for key in KINDS + ("power_mw", "macro_power_mw") if key not in figures]
    if missing:
        sys.exit(f"{run}/report.json: no figure {', '.join(missing)}")
    totals = dict.fromkeys(COMPONENTS, 0.0)
    with open(f"{run}/power/instances.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{run}/power/instances.tsv: no instances")
    for row in rows:
        cell = row["cell"]
        if cell.startswith("fakeram") or cell.startswith("teruelo_bank"):
            continue
        for component in COMPONENTS:
            try:
                totals[component] += float(row[component])
            except (KeyError, ValueError):
                sys.exit(f"{run}/power/instances.tsv: no {component} for {row.get('instance')}")
    own = figures["power_mw"] - figures["macro_power_mw"]
    result = {"own cells and clocks": own}
    result.update({key.replace("_power_mw", ""): figures[key] for key in KINDS})
    result.update({key.replace("_w", ""): totals[key] * 1e3 for key in COMPONENTS})
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="LABEL=FOLDER of a sign-off run")
    args = parser.parse_args()
    columns = []
    for item in args.run:
        label, _, run = item.partition("=")
        columns.append((label, run_figures(run)))
    keys = list(columns[0][1])
    width = max(len(key) for key in keys)
    print(f"{'mW':<{width}}  " + "  ".join(f"{label:>10}" for label, _ in columns))
    for key in keys:
        print(f"{key:<{width}}  " + "  ".join(f"{figures[key]:>10.2f}" for _, figures in columns))


if __name__ == "__main__":
    main()
