#!/usr/bin/env python3
"""Compares a hand-off view with the sign-off run of its layout: the
folder's checksums and parasitics (views), or the timing of one mode and
corner in a session that read the hand-off files (timing)."""

import argparse
import sys
from pathlib import Path

from handoff_sdc import checksum, port_delays

SIDES = {"max": "setup", "min": "hold"}


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: unparsed number '{text}'")


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


# Checksums and parasitics

def manifest_faults(folder):
    listed = {}
    path = folder / "MANIFEST"
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise CheckError(f"{path}:{count}: unparsed line")
        listed[fields[1]] = fields[0]
    present = {item.name for item in folder.iterdir() if item.name != "MANIFEST"}
    faults = [f"{name} is not in the MANIFEST" for name in sorted(present - listed.keys())]
    for name, digest in sorted(listed.items()):
        if name not in present:
            faults.append(f"{name} is missing")
        elif checksum(folder / name, "md5") != digest:
            faults.append(f"{name} differs from its MANIFEST checksum")
    return faults


def spef_totals(path):
    """Total capacitance (pF) and resistance (ohm) of every net, by its name
    without escapes."""
    names, nets, net, section = {}, {}, None, None
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            fields = line.split()
            keyword = fields[0] if fields else ""
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if fields[1:] not in (["1", "PF"], ["1", "OHM"]):
                    raise CheckError(f"{where}: unit {' '.join(fields[1:])}, not 1 PF or 1 OHM")
            elif keyword in ("*NAME_MAP", "*PORTS", "*RES"):
                section = keyword
            elif keyword == "*D_NET":
                if len(fields) != 3:
                    raise CheckError(f"{where}: unparsed net")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [number(fields[2], where), 0.0]
                section = None
            elif keyword in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "*NAME_MAP" and keyword.startswith("*"):
                if len(fields) != 2:
                    raise CheckError(f"{where}: unparsed name")
                names[keyword] = fields[1]
            elif section == "*RES" and fields:
                if len(fields) != 4 or net is None:
                    raise CheckError(f"{where}: unparsed resistor")
                nets[net][1] += number(fields[3], where)
    if not nets:
        raise CheckError(f"{path}: no net")
    return nets


def compare_spef(ours, theirs, tolerance):
    """Nets that only one file has, nets beyond the tolerance, and the
    largest capacitance (fF) and resistance (ohm) differences."""
    faults = [f"{len(names)} nets only in {side}, for example {min(names)}"
              for side, names in (("the hand-off SPEF", ours.keys() - theirs.keys()),
                                  ("sign-off's", theirs.keys() - ours.keys())) if names]
    beyond, largest = set(), [0.0, 0.0]
    for net in ours.keys() & theirs.keys():
        for index, scale in ((0, 1000.0), (1, 1.0)):
            gap = abs(ours[net][index] - theirs[net][index])
            largest[index] = max(largest[index], gap * scale)
            if gap > tolerance * abs(theirs[net][index]):
                beyond.add(net)
    if beyond:
        faults.append(f"{len(beyond)} nets with a total capacitance or resistance more than "
                      f"{tolerance:.1%} off sign-off's")
    return faults, largest


def views(args):
    faults = [f"MANIFEST: {fault}" for fault in manifest_faults(args.folder)]
    parsed, lines = {}, []

    def totals(path):
        key = checksum(path, "md5")
        if key not in parsed:
            parsed[key] = spef_totals(path)
        return parsed[key]

    for item in args.spef:
        corner, name = item.split("=", 1)
        ours = totals(args.folder / name)
        corner_faults, largest = compare_spef(ours, totals(args.signoff / f"{corner}.spef"), args.tolerance)
        faults += [f"{corner}: {fault}" for fault in corner_faults]
        lines.append(f"{corner} {len(ours)} nets, largest gap {largest[0]:.4f} fF and {largest[1]:.3f} ohm")
    return faults, lines


# Timing

def signoff_rows(path):
    """Sign-off's worst path of every endpoint, its port directions, its
    registers and its worst slack of each side (ps)."""
    rows, directions, registers, worst, ended = [], {}, 0, {}, False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise CheckError(f"{where}: unparsed slack line")
                rows.append((fields[1], fields[5], fields[6], number(fields[4], where) * 1000))
            elif kind == "port":
                if len(fields) < 3:
                    raise CheckError(f"{where}: unparsed port line")
                directions[fields[1]] = fields[2]
            elif kind == "register":
                registers += 1
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise CheckError(f"{where}: unparsed worst line")
                worst[SIDES[fields[1]]] = number(fields[2], where) * 1000
            elif kind == "end":
                ended = True
    if not ended:
        raise CheckError(f"{path}: ends early")
    if worst.keys() != set(SIDES.values()):
        raise CheckError(f"{path}: no worst slack of each side")
    return rows, directions, registers, worst


def session_rows(path):
    rows, registers, ended = [], [], False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if fields == ["end"]:
                ended = True
            elif ended:
                raise CheckError(f"{where}: line after the end")
            elif fields[0] == "register" and len(fields) == 5:
                clocked = int(number(fields[2], where)) > 0 and "INF" not in fields[3] + fields[4]
                registers.append((fields[1], clocked))
            elif fields[0] in SIDES and len(fields) == 6:
                rows.append((fields[0], fields[1], fields[2], number(fields[3], where)))
            else:
                raise CheckError(f"{where}: unparsed line")
    if not ended:
        raise CheckError(f"{path}: ends early")
    return rows, registers


def port_clocks(effective):
    clocks = {}
    for clock, _, ports in port_delays(effective):
        for port in ports:
            clocks.setdefault(port, set()).add(clock)
    return {port: "/".join(sorted(names)) for port, names in clocks.items()}


def port_figures(rows, directions, clocks):
    """Worst slack by direction, check and clock, over the endpoints whose
    worst path starts at an input port or ends at an output port."""
    worst = {}
    for side, end, start, slack in rows:
        for kind, port in (("input", start), ("output", end)):
            if directions.get(port) != kind:
                continue
            key = (kind, SIDES[side], clocks.get(port, "-"))
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def design_figures(rows):
    worst = {}
    for side, _, _, slack in rows:
        worst[SIDES[side]] = min(worst.get(SIDES[side], slack), slack)
    return worst


def timing(args):
    if not args.rows.is_file():
        reason = "the timer session wrote no rows"
        if args.log and args.log.is_file():
            said = [line for line in args.log.read_text().splitlines() if line.startswith("handoff port timing:")]
            if said:
                reason = said[-1].split(":", 1)[1].strip()
        raise CheckError(reason)
    reference, directions, signoff_registers, signoff_worst = signoff_rows(args.signoff / "sta.tsv")
    clocks = port_clocks(args.signoff / "effective.sdc")
    rows, registers = session_rows(args.rows)
    handed, signed_off = port_figures(rows, directions, clocks), port_figures(reference, directions, clocks)
    if not signed_off:
        raise CheckError(f"{args.signoff}: no port path")
    design = design_figures(rows)

    table = [(("design", check, "all"), design.get(check), signoff_worst[check]) for check in ("setup", "hold")]
    table += [(key, handed.get(key), signed_off.get(key)) for key in sorted(handed.keys() | signed_off.keys())]
    lines = [f"Timing of {args.name}: hand-off views against sign-off (ps)", "",
             f"{'paths':<10} {'check':<6} {'clock':<10} {'hand-off':>10} {'sign-off':>10} {'gap':>8}"]
    gaps, misses, missing = {}, 0, 0
    for key, ours, theirs in table:
        gap = None if ours is None or theirs is None else abs(ours - theirs)
        if gap is None or gap > args.tolerance_ps:
            misses += 1
        if gap is None:
            missing += 1
        else:
            group = "design" if key[0] == "design" else "ports"
            gaps[group] = max(gaps.get(group, 0.0), gap)
        lines.append(f"{key[0]:<10} {key[1]:<6} {key[2]:<10} {signed(ours):>10} {signed(theirs):>10} "
                     f"{'-' if gap is None else f'{gap:.3f}':>8}")

    unclocked = [pin for pin, clocked in registers if not clocked]
    lines += ["", f"registers {len(registers)} (sign-off {signoff_registers}), {len(unclocked)} without "
              "both edges of a clock at the clock pin"]
    lines += [f"  {pin}" for pin in unclocked[:20]]
    if len(unclocked) > 20:
        lines.append(f"  and {len(unclocked) - 20} more")
    failed = misses or unclocked or len(registers) != signoff_registers
    lines += ["", f"{len(table) - misses} of {len(table)} figures within {args.tolerance_ps:g} ps: "
              f"{'FAIL' if failed else 'PASS'}"]
    args.report.write_text("\n".join(lines) + "\n")
    summary = (f"setup {signed(design.get('setup')):>7} ({signed(signoff_worst['setup'])})"
               f"  hold {signed(design.get('hold')):>6} ({signed(signoff_worst['hold'])})"
               f"  largest gap {gaps.get('design', 0):.3f} ps, ports {gaps.get('ports', 0):.3f} ps"
               f" ({missing} missing)  unclocked {len(unclocked)} of {len(registers)}")
    return failed, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    view_parser = commands.add_parser("views", help="checksums and parasitics of a design's folder")
    view_parser.add_argument("--folder", required=True, type=Path, help="hand-off folder of the design")
    view_parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
    view_parser.add_argument("--signoff", required=True, type=Path, help="sign-off parasitics folder")
    view_parser.add_argument("--tolerance", type=float, default=0.001, help="share of a net's total")
    timing_parser = commands.add_parser("timing", help="one mode and corner")
    timing_parser.add_argument("--rows", required=True, type=Path, help="rows of the hand-off session")
    timing_parser.add_argument("--log", type=Path, help="log of the hand-off session")
    timing_parser.add_argument("--signoff", required=True, type=Path, help="sign-off timing folder of the mode and corner")
    timing_parser.add_argument("--tolerance-ps", type=float, default=1.0)
    timing_parser.add_argument("--report", required=True, type=Path)
    for command in (view_parser, timing_parser):
        command.add_argument("--name", required=True, help="design, mode and corner, for the result line")
    args = parser.parse_args()

    label = " ".join(args.name.split())
    try:
        if args.command == "views":
            faults, lines = views(args)
            for line in lines + faults:
                print(f"{label:<18} {line}")
            failed, summary = bool(faults), f"{len(faults)} faults"
        else:
            failed, summary = timing(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"{label:<18} FAIL {error}")
        sys.exit(1)
    print(f"{label:<18} {summary}  {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
