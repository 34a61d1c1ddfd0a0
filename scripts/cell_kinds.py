#!/usr/bin/env python3
"""Placed cells of one or more layouts by kind, from their DEF files."""

import argparse
import re
import sys

import check_gaps

# Kind, stem and instance name that the step which made the cell gives it.
# Timing-driven placement and setup repair both name their buffers rebuffer.
NAMED_KINDS = (
    ("hold buffers", "hold", r"hold\d+"),
    ("load and slew buffers", "load_slew", r"load_slew\d+"),
    ("timing rebuffers", "rebuffer", r"rebuffer\d+"),
    ("long-wire buffers", "max_length", r"max_length\d+"),
    ("long-wire buffers", "wire", r"wire\d+"),
    ("port buffers, in", "input", r"input\d+"),
    ("port buffers, in", "<port>_port", r"[\w\[\]]+_port\d+"),
    ("port buffers, out", "output", r"output\d+"),
    ("spare gates and ties", "spare", r"spare_\d+"),
    ("spare gates and ties", "spare_tie", r"spare_tie_\d+"),
    ("clock tree cells", "clkbuf", r"clkbuf_\w+"),
    ("clock tree cells", "<bank>_<clock>_delay", r"\w+_clk_delay\d+"),
    ("logic rebuilt by repair", "remap", r"remap\d+"),
    ("inverters of the ECO's split cells", "eco_inv", r"eco_inv_\w+"),
)

# Synthesis names a cell _<n>_, or by its flat RTL path and register suffix.
SYNTHESIZED = re.compile(r"_\d+_|.*[.$].*")

# Repair copies the netlist's tie cells, one a load, under the load's name.
TIE_COPY = re.compile(r".+_\d+")
TIE_MASTERS = ("TIEHI", "TIELO")

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# Buffers that the layout flow puts into a net of the netlist
BUFFER_KINDS = ("hold buffers", "load and slew buffers", "timing rebuffers", "long-wire buffers",
                "port buffers, in", "port buffers, out")

KINDS = list(dict.fromkeys(kind for kind, _, _ in NAMED_KINDS)) + ["tie cells", "synthesized logic", "macros"]
LEFT_OUT = "fill, decap and taps"

NAME_RULES = [(kind, stem, re.compile(pattern)) for kind, stem, pattern in NAMED_KINDS]


class KindError(Exception):
    pass


def kind_of(name, master_name, master):
    """Kind and name stem of one placed instance; LEFT_OUT for cells without logic."""
    if not master["class"].startswith("CORE"):
        return "macros", None
    if master["class"].startswith(PHYSICAL_CLASSES) or master_name.startswith(PHYSICAL_PREFIXES):
        return LEFT_OUT, None
    plain = name.replace("\\", "")
    for kind, stem, rule in NAME_RULES:
        if rule.fullmatch(plain):
            return kind, stem
    if SYNTHESIZED.fullmatch(plain):
        return "synthesized logic", None
    if master_name.startswith(TIE_MASTERS) and TIE_COPY.fullmatch(plain):
        return "tie cells", None
    # A name that no rule knows stops the count, so that a new step's cells
    # get a rule before a table is made.
    raise KindError(f"instance {name} ({master_name}) fits no kind")


def classify(layout, masters):
    """Kind of every component, as a list of (component, kind, stem)."""
    unknown_masters = sorted({component["master"] for component in layout["components"]} - masters.keys())
    if unknown_masters:
        raise KindError(f"{len(unknown_masters)} masters have no LEF macro: {', '.join(unknown_masters[:5])}")
    kinds = []
    unplaced = []
    for component in layout["components"]:
        kind, stem = kind_of(component["name"], component["master"], masters[component["master"]])
        if component["at"] is None and kind != LEFT_OUT:
            unplaced.append(component["name"])
        kinds.append((component, kind, stem))
    if unplaced:
        raise KindError(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
    return kinds


def count(kinds):
    counts = dict.fromkeys(KINDS + [LEFT_OUT], 0)
    stems = {}
    for _, kind, stem in kinds:
        counts[kind] += 1
        if stem:
            by_stem = stems.setdefault(kind, {})
            by_stem[stem] = by_stem.get(stem, 0) + 1
    counts["all placed cells"] = sum(counts[kind] for kind in KINDS)
    return counts, stems


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LABEL=DEF",
                        help="a layout and the column label for it")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEF files")
    args = parser.parse_args()

    columns = []
    try:
        masters, _ = check_gaps.read_lefs(args.lef)
        for entry in args.defs:
            label, separator, path = entry.partition("=")
            if not separator or not label or not path:
                raise KindError(f"--def wants LABEL=DEF, not '{entry}'")
            counts, stems = count(classify(check_gaps.read_def(path), masters))
            columns.append((label, path, counts, stems))
    except (check_gaps.CheckError, KindError) as error:
        print(f"cell kinds: {error}")
        return 1

    for label, path, _, stems in columns:
        details = "; ".join(f"{kind}: {', '.join(f'{stem} {number:,}' for stem, number in split.items())}"
                            for kind, split in stems.items() if len(split) > 1)
        print(f"{label}: {path}" + (f" ({details})" if details else ""))
    rows = [[kind] + [f"{counts[kind]:,}" for _, _, counts, _ in columns]
            for kind in KINDS + ["all placed cells", LEFT_OUT]]
    print(rst_table(["kind"] + [label for label, _, _, _ in columns], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
