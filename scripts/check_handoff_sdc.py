#!/usr/bin/env python3
"""Compares the port paths of a hand-off view, timed with its own SDC, with
those of the sign-off run at the same mode and corner."""

import argparse
import sys
from pathlib import Path

from handoff_sdc import port_delays

SIDES = {"max": "setup", "min": "hold"}


class CheckError(Exception):
    pass


def signoff_rows(path):
    """Sign-off's worst path of every endpoint, and its port directions."""
    rows, directions, ended = [], {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise CheckError(f"{path}:{number}: unparsed slack line")
                try:
                    slack = float(fields[4]) * 1000
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed slack '{fields[4]}'")
                rows.append((fields[1], fields[5], fields[6], slack))
            elif kind == "port":
                if len(fields) < 3:
                    raise CheckError(f"{path}:{number}: unparsed port line")
                directions[fields[1]] = fields[2]
            elif kind == "end":
                ended = True
    if not ended:
        raise CheckError(f"{path}: ends early")
    return rows, directions


def session_rows(path):
    rows, ended = [], False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
                continue
            if ended or len(fields) != 6 or fields[0] not in SIDES:
                raise CheckError(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed slack '{fields[3]}'")
            rows.append((fields[0], fields[1], fields[2], slack))
    if not ended:
        raise CheckError(f"{path}: ends early")
    return rows


def port_clocks(effective):
    clocks = {}
    for clock, _, ports in port_delays(effective):
        for port in ports:
            clocks.setdefault(port, set()).add(clock)
    return {port: "/".join(sorted(names)) for port, names in clocks.items()}


def figures(rows, directions, clocks):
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


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="design, mode and corner, for the result line")
    parser.add_argument("--rows", required=True, type=Path, help="rows of the hand-off session")
    parser.add_argument("--log", type=Path, help="log of the hand-off session")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off timing folder of the mode and corner")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    label = " ".join(args.name.split())
    try:
        if not args.rows.is_file():
            reason = "the timer session wrote no rows"
            if args.log and args.log.is_file():
                said = [line for line in args.log.read_text().splitlines() if line.startswith("handoff port timing:")]
                if said:
                    reason = said[-1].split(":", 1)[1].strip()
            raise CheckError(reason)
        reference, directions = signoff_rows(args.signoff / "sta.tsv")
        clocks = port_clocks(args.signoff / "effective.sdc")
        handed = figures(session_rows(args.rows), directions, clocks)
        signed_off = figures(reference, directions, clocks)
        if not signed_off:
            raise CheckError(f"{args.signoff}: no port path")
    except (CheckError, OSError) as error:
        print(f"{label:<18} FAIL {error}")
        sys.exit(1)

    lines = [f"Port paths of {label}: hand-off SDC against sign-off (ps)", "",
             f"{'direction':<10} {'check':<6} {'clock':<10} {'hand-off':>10} {'sign-off':>10} {'gap':>8}"]
    gaps, misses = [], 0
    for key in sorted(handed.keys() | signed_off.keys()):
        ours, theirs = handed.get(key), signed_off.get(key)
        gap = None if ours is None or theirs is None else abs(ours - theirs)
        if gap is None or gap > args.tolerance_ps:
            misses += 1
        if gap is not None:
            gaps.append(gap)
        lines.append(f"{key[0]:<10} {key[1]:<6} {key[2]:<10} {signed(ours):>10} {signed(theirs):>10} "
                     f"{'-' if gap is None else f'{gap:.3f}':>8}")
    verdict = "FAIL" if misses else "PASS"
    lines += ["", f"{len(gaps)} figures in both, {misses} missing or more than {args.tolerance_ps:g} ps apart: {verdict}"]
    args.report.write_text("\n".join(lines) + "\n")

    def worst(table, check):
        values = [value for key, value in table.items() if key[1] == check]
        return min(values) if values else None

    print(f"{label:<18} setup {signed(worst(handed, 'setup')):>7} ({signed(worst(signed_off, 'setup'))})"
          f"  hold {signed(worst(handed, 'hold')):>7} ({signed(worst(signed_off, 'hold'))})"
          f"  largest gap {max(gaps, default=0):.3f} ps of {len(gaps)}  {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
