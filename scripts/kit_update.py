#!/usr/bin/env python3
"""Late kit update of ASAP7: banned cells out of the Liberty, wire capacitance up."""

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")

BANNED = (
    "INVxp33", "CKINVDCx5p33",
    "BUFx2", "HB1xp67",
    "AO22x1", "AO22x2", "AO211x2", "AO31x2",
    "OA22x2", "OA211x2", "OA31x2",
)

# capacitance factor by routing layer
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.15, 5: 1.15, 6: 1.15, 7: 1.15}
# layers that must have capacitance in the rules and in setRC.tcl
RULES_LAYERS = range(1, 10)
SETRC_LAYERS = range(1, 8)

# The stock set_wire_rc values are fitted figures, not one layer's. We scale
# them by the change of the summed capacitance of the layers each kind of net
# is routed on in our flow, M2 to M7 for signals and M4 to M7 for clocks.
WIRE_RC_LAYERS = {"signal": range(2, 8), "clock": range(4, 8)}

TOLERANCE = 1e-4


def fail(message):
    print(f"kit update: FAIL {message}")
    sys.exit(1)


# Liberty

def cell_libraries(lib_dir):
    """Every cell library of the kit, by group, flavour and corner. The kit
    holds a later issue of some files beside the one the flow reads, and
    both are kept."""
    names = os.listdir(lib_dir)
    found = []
    for group in GROUPS:
        for vt in FLAVOURS.values():
            for corner in CORNERS:
                pattern = re.compile(rf"asap7sc7p5t_{group}_{vt}_{corner}_nldm_\d+\.lib(\.gz)?$")
                matches = sorted(name for name in names if pattern.match(name))
                if not matches:
                    fail(f"no Liberty file for {group} {vt} {corner} in {lib_dir}")
                found.extend(matches)
    return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    if path.endswith(".gz"):
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename=os.path.basename(path)[:-3], mode="wb", fileobj=raw, mtime=0) as handle:
                handle.write(data)
    else:
        with open(path, "wb") as handle:
            handle.write(data)


def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    index = text.index("{", start)
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif char == "/" and text.startswith("/*", index):
            index = text.index("*/", index + 2) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"group at {start} never closes")


CELL_LINE = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?([A-Za-z0-9_]+)\"?[ \t]*\)[ \t]*\{", re.M)
LIBRARY_LINE = re.compile(r"^([ \t]*library[ \t]*\([ \t]*\"?)([A-Za-z0-9_]+)(\"?[ \t]*\))", re.M)


def strip_cells(job):
    """Drops the banned cell groups of one file. The removed groups are also
    written as a library of their own, under a new library name, so that a
    layout that still holds them can be timed beside the updated files."""
    source, target, removed_target, banned = job
    text = read_text(source)
    spans = []
    for match in CELL_LINE.finditer(text):
        if match.group(1) in banned:
            end = group_end(text, match.start())
            if text.startswith("\n", end):
                end += 1
            spans.append((match.start(), end, match.group(1)))

    if not spans:
        shutil.copyfile(source, target)
        return os.path.basename(source), [], len(CELL_LINE.findall(text))

    kept = []
    position = 0
    for start, end, _ in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    write_text(target, "".join(kept))

    first_cell = CELL_LINE.search(text).start()
    header = LIBRARY_LINE.sub(lambda m: m.group(1) + m.group(2) + "_banned" + m.group(3), text[:first_cell], count=1)
    body = "".join(text[start:end] for start, end, _ in spans)
    write_text(removed_target, header + body + "}\n")

    return os.path.basename(source), [name for _, _, name in spans], len(CELL_LINE.findall(text))


def verify_library(path, banned, expected_cells):
    text = read_text(path)
    cells = [match.group(1) for match in CELL_LINE.finditer(text)]
    left = sorted(set(cells) & banned)
    if left:
        fail(f"{path} still holds {left}")
    if len(cells) != expected_cells:
        fail(f"{path} has {len(cells)} cells, {expected_cells} expected")
    if text.count("{") != text.count("}"):
        fail(f"{path} has unbalanced braces")


# Layer RC script

LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+.*-capacitance\s+)(\S+)(.*)$")


def read_layer_rc(text):
    layers = {}
    wires = {}
    for line in text.splitlines():
        match = LAYER_RC.match(line)
        if match:
            layers[int(match.group(2))] = float(match.group(3))
        match = WIRE_RC.match(line)
        if match:
            wires[match.group(2)] = float(match.group(3))
    return layers, wires


def wire_rc_factor(layers, kind):
    span = WIRE_RC_LAYERS[kind]
    base = sum(layers[layer] for layer in span)
    scaled = sum(layers[layer] * CAP_FACTORS.get(layer, 1.0) for layer in span)
    return scaled / base


def update_layer_rc(text):
    layers, wires = read_layer_rc(text)
    missing = [f"M{layer}" for layer in SETRC_LAYERS if layer not in layers]
    if missing:
        fail(f"setRC.tcl has no capacitance for {' '.join(missing)}")
    for kind in WIRE_RC_LAYERS:
        if kind not in wires:
            fail(f"setRC.tcl has no set_wire_rc -{kind}")

    lines = []
    for line in text.splitlines(keepends=True):
        body = line.rstrip("\n")
        match = LAYER_RC.match(body)
        if match:
            factor = CAP_FACTORS.get(int(match.group(2)), 1.0)
        else:
            match = WIRE_RC.match(body)
            factor = wire_rc_factor(layers, match.group(2)) if match else None
        if match and factor != 1.0:
            value = float(match.group(3)) * factor
            body = f"{match.group(1)}{value:.6E}{match.group(4)}"
            line = body + ("\n" if line.endswith("\n") else "")
        lines.append(line)
    header = "# ASAP7 layer RC with the late kit update's wire capacitance, written by scripts/kit_update.py\n"
    return header + "".join(lines)


def measure_layer_rc(base_text, new_text):
    base_layers, base_wires = read_layer_rc(base_text)
    new_layers, new_wires = read_layer_rc(new_text)
    results = []
    bad = []
    for layer in sorted(base_layers):
        if layer not in new_layers:
            bad.append(f"M{layer} missing from the written setRC.tcl")
            continue
        ratio = new_layers[layer] / base_layers[layer]
        expected = CAP_FACTORS.get(layer, 1.0)
        results.append((f"M{layer}", ratio, expected))
        if abs(ratio - expected) > TOLERANCE:
            bad.append(f"M{layer} ratio {ratio:.5f}, {expected:.2f} expected")
    for kind in WIRE_RC_LAYERS:
        ratio = new_wires[kind] / base_wires[kind]
        expected = wire_rc_factor(base_layers, kind)
        results.append((f"wire -{kind}", ratio, expected))
        if abs(ratio - expected) > TOLERANCE:
            bad.append(f"set_wire_rc -{kind} ratio {ratio:.5f}, {expected:.5f} expected")
    return results, bad


# Extraction rules
#
# In the OVER, UNDER, DIAGUNDER and OVER n UNDER m tables a row holds the
# spacing, the coupling to the wires beside it, the fringe (area and fringe
# to the planes above and below, with the last row carrying the total) and the
# resistance. The first two are capacitance and are scaled; spacing and
# resistance are kept. RESOVER tables hold two spacings and a resistance and
# are kept whole.
#
# A table gives the capacitance of a wire on its own metal ("Metal n"), also
# where the other plate is on another layer (M3 over M1 under M4, or the
# diagonal neighbour of DIAGUNDER). Every value of such a table takes the
# factor of that metal, because the update states capacitance per unit length
# of the wire's layer. Coupling between an M3 and an M4 wire thus rises by 10%
# when seen from the M3 table and by 15% from the M4 table. M8, M9 and the pad
# layer stay as they are.

METAL_LINE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
DIST_LINE = re.compile(r"^DIST count (\d+) width \S+")
ROW = re.compile(r"^(\S+) (\S+) (\S+) (\S+)$")


def scan_rules(text):
    """Yields (line, metal, kind, row) for every line, row set inside a DIST table."""
    metal = None
    kind = None
    in_table = False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        body = line.rstrip("\n")
        match = METAL_LINE.match(body)
        if match:
            metal = int(match.group(1))
            kind = "res" if match.group(2) == "RESOVER" else "cap"
            yield line, metal, kind, None
            continue
        if DIST_LINE.match(body):
            if metal is None:
                raise ValueError(f"line {number}: table outside a Metal section")
            in_table = True
            yield line, metal, kind, None
            continue
        if body == "END DIST":
            in_table = False
            yield line, metal, kind, None
            continue
        if in_table:
            row = ROW.match(body)
            if not row:
                raise ValueError(f"line {number}: unparsed table row '{body}'")
            values = [float(value) for value in row.groups()]
            yield line, metal, kind, (row.groups(), values)
            continue
        if body and not re.match(r"^(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|WIDTH Table)", body):
            raise ValueError(f"line {number}: unparsed line '{body}'")
        yield line, metal, kind, None


def update_rules(text):
    lines = []
    for line, metal, kind, row in scan_rules(text):
        if row is None or kind == "res" or CAP_FACTORS.get(metal, 1.0) == 1.0:
            lines.append(line)
            continue
        words, values = row
        factor = CAP_FACTORS[metal]
        coupling = f"{values[1] * factor:.7g}" if values[1] else words[1]
        fringe = f"{values[2] * factor:.7g}" if values[2] else words[2]
        lines.append(f"{words[0]} {coupling} {fringe} {words[3]}\n")
    return "".join(lines)


def measure_rules(base_text, new_text):
    base = list(scan_rules(base_text))
    new = list(scan_rules(new_text))
    if len(base) != len(new):
        return {}, [f"written rules have {len(new)} lines, {len(base)} in the kit"]
    ratios = {}
    bad = []
    for (base_line, metal, kind, base_row), (new_line, new_metal, _, new_row) in zip(base, new):
        if base_row is None:
            if base_line != new_line:
                bad.append(f"line changed outside a table: {base_line.strip()}")
            continue
        base_words, base_values = base_row
        new_words, new_values = new_row
        if base_words[0] != new_words[0] or base_words[3] != new_words[3]:
            bad.append(f"Metal {metal}: spacing or resistance changed in '{base_line.strip()}'")
        if kind == "res":
            if base_words != new_words:
                bad.append(f"Metal {metal}: resistance table changed in '{base_line.strip()}'")
            continue
        expected = CAP_FACTORS.get(metal, 1.0)
        entry = ratios.setdefault(metal, {"count": 0, "sum": 0.0, "low": None, "high": None, "expected": expected})
        for column in (1, 2):
            if base_values[column] == 0.0:
                if new_values[column] != 0.0:
                    bad.append(f"Metal {metal}: zero became {new_values[column]}")
                continue
            ratio = new_values[column] / base_values[column]
            entry["count"] += 1
            entry["sum"] += ratio
            entry["low"] = ratio if entry["low"] is None else min(entry["low"], ratio)
            entry["high"] = ratio if entry["high"] is None else max(entry["high"], ratio)
            if abs(ratio - expected) > TOLERANCE:
                bad.append(f"Metal {metal}: ratio {ratio:.6f} in '{new_line.strip()}', {expected:.2f} expected")
    for metal in RULES_LAYERS:
        if metal not in ratios or ratios[metal]["count"] == 0:
            bad.append(f"Metal {metal} has no capacitance table in the rules")
    return ratios, bad


# Tcl fragment

def tcl_fragment(banned_masters):
    names = "\n".join(f"  {name}" for name in banned_masters)
    return f"""# Late kit update of ASAP7, written by scripts/kit_update.py. Source it
# after flow/kit.tcl.

set kit_update_dir [file dirname [file normalize [info script]]]

# Standard cell Liberty without the banned cells. The macros' Liberty stays
# in the kit, so the kit's own lookup is pointed back there. Where the top's
# settings have already wrapped that lookup (kit_sram_lib), the wrapped one is
# replaced instead, which keeps the bank's abstract in place.
set kit_macro_lib_dir $lib_dir
set lib_dir $kit_update_dir/lib
set kit_macro_lookup [expr {{[llength [info procs kit_sram_lib]] ? "kit_sram_lib" : "kit_macro_lib"}}]
proc $kit_macro_lookup {{name}} {{ return $::kit_macro_lib_dir/$name.lib }}

# wire capacitance
set layer_rc_script $kit_update_dir/setRC.tcl
set rc_rules $kit_update_dir/rcx_patterns.rules

# banned cells
set kit_banned_cells {{
{names}
}}
lappend dont_use_cells {{*}}$kit_banned_cells
"""


def read_banned(path):
    if path is None:
        return list(BANNED)
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        fail(f"{path} names no cell")
    return names


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms", "asap7"), help="platform folder of the kit")
    parser.add_argument("--out", default="build/kit_update", help="output folder")
    parser.add_argument("--banned", help="file of banned cell names without the flavour suffix, one a line (default: the update's list)")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    out = os.path.abspath(args.out)
    if os.path.realpath(out).startswith(os.path.realpath(kit) + os.sep) or os.path.realpath(out) == os.path.realpath(kit):
        fail(f"output folder {out} lies in the kit")
    lib_dir = os.path.join(kit, "lib", "NLDM")
    for path in (lib_dir, os.path.join(kit, "setRC.tcl"), os.path.join(kit, "rcx_patterns.rules")):
        if not os.path.exists(path):
            fail(f"{path} not found")

    ready = os.path.join(out, "READY")
    if os.path.exists(ready):
        os.remove(ready)
    for folder in ("lib", "removed"):
        shutil.rmtree(os.path.join(out, folder), ignore_errors=True)
        os.makedirs(os.path.join(out, folder))

    banned_bases = read_banned(args.banned)
    banned_masters = [f"{base}_ASAP7_75t_{suffix}" for base in banned_bases for suffix in FLAVOURS]
    banned_set = set(banned_masters)

    # Liberty
    libraries = cell_libraries(lib_dir)
    jobs = []
    for name in libraries:
        jobs.append((os.path.join(lib_dir, name), os.path.join(out, "lib", name),
                     os.path.join(out, "removed", name.removesuffix(".gz")), banned_set))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(strip_cells, jobs))

    files_by_cell = {name: [] for name in banned_masters}
    cells_by_file = {}
    for file_name, removed, total in results:
        cells_by_file[file_name] = total - len(removed)
        for name in removed:
            files_by_cell[name].append(file_name)

    print("Removed cells (master, files)")
    problems = []
    for name in banned_masters:
        files = files_by_cell[name]
        corners = sorted({corner for corner in CORNERS for file_name in files if f"_{corner}_" in file_name})
        print(f"  {name:28s} {len(files)}")
        if corners != sorted(CORNERS):
            problems.append(f"{name} found in {len(files)} files ({', '.join(files) or 'none'}), every corner expected")
    for problem in problems:
        print(f"kit update: {problem}")
    if problems:
        fail(f"{len(problems)} banned cells not found where expected")
    removed_total = sum(len(files) for files in files_by_cell.values())
    print(f"  {len(banned_masters)} masters, {removed_total} cell groups from {sum(1 for r in results if r[1])} of {len(results)} files")

    for file_name, total in cells_by_file.items():
        verify_library(os.path.join(out, "lib", file_name), banned_set, total)

    with open(os.path.join(out, "banned.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in banned_masters))

    # Layer RC
    with open(os.path.join(kit, "setRC.tcl")) as handle:
        base_setrc = handle.read()
    new_setrc = update_layer_rc(base_setrc)
    with open(os.path.join(out, "setRC.tcl"), "w") as handle:
        handle.write(new_setrc)

    # Extraction rules
    with open(os.path.join(kit, "rcx_patterns.rules")) as handle:
        base_rules = handle.read()
    try:
        new_rules = update_rules(base_rules)
    except ValueError as error:
        fail(f"rcx_patterns.rules: {error}")
    with open(os.path.join(out, "rcx_patterns.rules"), "w") as handle:
        handle.write(new_rules)

    with open(os.path.join(out, "kit_update.tcl"), "w") as handle:
        handle.write(tcl_fragment(banned_masters))

    # Ratios measured back from the written files
    with open(os.path.join(out, "setRC.tcl")) as handle:
        setrc_results, setrc_bad = measure_layer_rc(base_setrc, handle.read())
    with open(os.path.join(out, "rcx_patterns.rules")) as handle:
        rules_ratios, rules_bad = measure_rules(base_rules, handle.read())

    print("Capacitance ratio, written over kit")
    print(f"  {'layer':12s} {'setRC.tcl':>10s} {'expected':>9s}   {'rules mean':>10s} {'min':>9s} {'max':>9s} {'values':>7s}")
    setrc_by_layer = {name: (ratio, expected) for name, ratio, expected in setrc_results}
    for metal in sorted(set(rules_ratios) | {int(name[1:]) for name in setrc_by_layer if name.startswith("M")}):
        layer = f"M{metal}"
        setrc = setrc_by_layer.get(layer)
        rules = rules_ratios.get(metal)
        expected = CAP_FACTORS.get(metal, 1.0)
        setrc_text = f"{setrc[0]:10.5f}" if setrc else f"{'-':>10s}"
        if rules and rules["count"]:
            rules_text = f"{rules['sum'] / rules['count']:10.5f} {rules['low']:9.5f} {rules['high']:9.5f} {rules['count']:7d}"
        else:
            rules_text = f"{'-':>10s} {'-':>9s} {'-':>9s} {0:7d}"
        name = layer if metal <= 9 else f"{layer} (pad)"
        print(f"  {name:12s} {setrc_text} {expected:9.2f}   {rules_text}")
    for name, ratio, expected in setrc_results:
        if name.startswith("wire"):
            print(f"  {name:12s} {ratio:10.5f} {expected:9.5f}")

    bad = setrc_bad + rules_bad
    for problem in bad[:20]:
        print(f"kit update: {problem}")
    if bad:
        fail(f"{len(bad)} faults in the written RC files")

    with open(ready, "w") as handle:
        handle.write(f"kit update of {kit}, written by scripts/kit_update.py\n")
    print(f"kit update: PASS, written to {out}")


if __name__ == "__main__":
    main()
