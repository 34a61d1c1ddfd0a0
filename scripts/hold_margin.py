#!/usr/bin/env python3
"""Hold margin of each repair stage, from its endpoints' stage and routed slack."""

import argparse
import glob
import math
import os
import sys


class InputError(Exception):
    pass


def number(text, path, line_number, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                yield line_number, line.split()


def read_table(path, header_keys, columns, optional_keys=()):
    """Header lines, rows of one endpoint each, and the closing count."""
    header = {}
    rows = []
    extra = []
    count = None
    for line_number, words in read_lines(path):
        if count is not None:
            raise InputError(f"{path}:{line_number}: line after the endpoint count")
        key = words[0]
        if key in header_keys + optional_keys and len(words) >= 2 and not rows:
            header[key] = " ".join(words[1:])
        elif words[0] == "endpoint" and not rows:
            continue
        elif key == "endpoints" and len(words) == 2:
            count = number(words[1], path, line_number, int)
        elif key == "untimed" and len(words) == 2:
            extra.append((key, words[1]))
        elif len(words) == len(columns):
            rows.append([words[0]] + [convert(word, path, line_number) for convert, word in zip(columns[1:], words[1:])])
        else:
            raise InputError(f"{path}:{line_number}: cannot parse '{' '.join(words)}'")
    if count is None:
        raise InputError(f"{path}: no endpoint count, the file is empty or cut short")
    if count != len(rows):
        raise InputError(f"{path}: {len(rows)} endpoints listed, the count says {count}")
    missing = [key for key in header_keys if key not in header]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} line")
    return header, rows, extra


def slack_or_none(text, path, line_number):
    return None if text == "-" else number(text, path, line_number)


def whole_number(text, path, line_number):
    return number(text, path, line_number, int)


def read_stage_call(path):
    columns = (str, slack_or_none, number, whole_number)
    header, rows, extra = read_table(path, ("design", "stage", "call", "margin_ps", "new_instances"), columns)
    return {
        "design": header["design"],
        "stage": header["stage"],
        "call": header["call"],
        "margin": number(header["margin_ps"], path, 0),
        "new_instances": whole_number(header["new_instances"], path, 0),
        "slacks": {name: slack for name, _, slack, buffers in rows if buffers},
        "before": {name: before for name, before, _, buffers in rows if buffers},
        "all": {name: slack for name, _, slack, _ in rows},
        "untimed": [value for key, value in extra if key == "untimed"],
    }


def read_routed(path):
    header, rows, _ = read_table(path, ("design", "mode", "layout", "parasitics", "sdc"), (str, number),
                                 ("unannotated_drivers", "worst_ps"))
    if not rows:
        raise InputError(f"{path}: no endpoint")
    return header, {name: slack for name, slack in rows}


def read_signoff_run(run_dir):
    """Hold slack per endpoint at FF from each mode of a sign-off run."""
    paths = sorted(glob.glob(os.path.join(run_dir, "timing", "*", "FF", "sta.tsv")))
    if not paths:
        raise InputError(f"{run_dir}: no timing/<mode>/FF/sta.tsv")
    slacks = {}
    for path in paths:
        found = 0
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                    continue
                if len(fields) != 7:
                    raise InputError(f"{path}:{line_number}: slack line with {len(fields)} fields")
                slack = number(fields[4], path, line_number) * 1000.0
                found += 1
                if slack < slacks.get(fields[5], math.inf):
                    slacks[fields[5]] = slack
        if not found:
            raise InputError(f"{path}: no hold slack line")
    return paths, slacks


def percentile(values, share):
    """Nearest rank on sorted values."""
    rank = max(1, math.ceil(share * len(values)))
    return values[rank - 1]


def spread_row(label, values):
    values = sorted(values)
    if not values:
        return f"{label:<24} {0:>6}" + "".join(f" {'-':>7}" for _ in range(5))
    figures = (values[0], percentile(values, 0.5), percentile(values, 0.95), percentile(values, 0.99), values[-1])
    return f"{label:<24} {len(values):>6}" + "".join(f" {figure:>7.1f}" for figure in figures)


SPREAD_HEADER = f"{'':<24} {'count':>6} {'min':>7} {'median':>7} {'95th':>7} {'99th':>7} {'max':>7}"


def read_inputs(args):
    calls = [read_stage_call(os.path.join(args.reports, f"{label}_hold_endpoints.txt"))
             for label in args.calls.split()]
    if not calls:
        raise InputError("no repair call named")
    designs = {call["design"] for call in calls}

    routed_files = []
    timer = {}
    layout_view = {}
    for path in args.routed:
        header, slacks = read_routed(path)
        routed_files.append((path, header))
        designs.add(header["design"])
        target = layout_view if header["mode"] == "layout" else timer
        for name, slack in slacks.items():
            target[name] = min(slack, target.get(name, math.inf))
    if len(designs) > 1:
        raise InputError(f"inputs of several designs: {', '.join(sorted(designs))}")

    signoff_paths = []
    if args.signoff_run:
        signoff_paths, reference = read_signoff_run(args.signoff_run)
    elif timer:
        reference = timer
    else:
        raise InputError("no routed slack of a sign-off mode given (--routed or --signoff-run)")
    return designs.pop(), calls, routed_files, timer, layout_view, signoff_paths, reference


def group_stages(calls):
    """Stages in flow order. An endpoint keeps its slack before the first
    call of a stage that buffered it and after the last one."""
    stages = {}
    for call in calls:
        stage = stages.setdefault(call["stage"], {"calls": [], "new": 0, "margin": call["margin"],
                                                  "slacks": {}, "before": {}})
        stage["calls"].append(call["call"])
        stage["new"] += call["new_instances"]
        stage["margin"] = max(stage["margin"], call["margin"])
        stage["slacks"].update(call["slacks"])
        stage["all"] = call["all"]
        for name, before in call["before"].items():
            stage["before"].setdefault(name, before)
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="folder of the stage endpoint files")
    parser.add_argument("--calls", required=True, help="repair calls in flow order, e.g. 'cts route'")
    parser.add_argument("--routed", action="append", default=[], help="routed slack report, one a mode")
    parser.add_argument("--signoff-run", help="sign-off run folder of the same layout")
    parser.add_argument("--near", type=float, default=10.0,
                        help="endpoints less than this over their stage's margin count as held at it (ps)")
    parser.add_argument("--guard", type=float, default=3.0, help="ps added to the measured cover")
    parser.add_argument("--out", help="report file; standard output as well, without the endpoint lists")
    args = parser.parse_args()

    try:
        design, calls, routed_files, timer, layout_view, signoff_paths, reference = read_inputs(args)
    except InputError as error:
        print(f"hold_margin: {error}", file=sys.stderr)
        return 1
    stages = group_stages(calls)
    names = list(stages)

    # Endpoints that no sign-off mode times (scan enables, held constant in
    # both modes) are kept apart, with their slack in the stages' own view.
    buffered = sorted({name for stage in stages.values() for name in stage["slacks"]})
    near_any = {name for stage in stages.values() for name, slack in stage["all"].items()
                if slack < stage["margin"] + args.near}
    unchecked = {name for name in near_any.union(buffered) if name not in reference and name in layout_view}
    missing = sorted(name for name in near_any.union(buffered) if name not in reference and name not in unchecked)
    if missing:
        print(f"hold_margin: {len(missing)} buffered or near endpoints have no routed slack, first: "
              + ", ".join(missing[:10]), file=sys.stderr)
        return 1

    for index, name in enumerate(names):
        stage = stages[name]
        later = {}
        for other in names[index + 1:]:
            for endpoint in stages[other]["slacks"]:
                later.setdefault(endpoint, other)
        stage["again"] = {endpoint: later[endpoint] for endpoint in stage["slacks"] if endpoint in later}
        stage["clean"] = [endpoint for endpoint in stage["slacks"]
                          if endpoint not in stage["again"] and endpoint not in unchecked]
        stage["near"] = [endpoint for endpoint in stage["clean"]
                         if stage["slacks"][endpoint] < stage["margin"] + args.near]
        stage["near_all"] = [endpoint for endpoint, slack in stage["all"].items()
                             if slack < stage["margin"] + args.near and endpoint in reference and endpoint not in later]

    lines = []
    say = lines.append
    say(f"Hold repair endpoints of {design} against the routed hold slack at FF (ps)")
    say("")
    if signoff_paths:
        say("Routed slack from sign-off, the worse of its modes at each endpoint:")
        for path in signoff_paths:
            say(f"  {path}")
    else:
        say("Routed slack from our timer, the worse of its modes at each endpoint:")
        for path, header in routed_files:
            if header["mode"] != "layout":
                say(f"  {path} ({header['mode']}: {header['layout']}, {header['parasitics']})")
    say(f"  {len(reference)} endpoints, worst {min(reference.values()):.1f}")
    say("Difference: stage slack minus routed slack, positive where the stage was optimistic.")
    say(f"Near the margin: stage slack under the stage's margin plus {args.near:g}. The rows 'any, near' take")
    say("every endpoint that is near the margin after the stage, buffered or not, and not buffered later.")
    say("")

    say("Calls and endpoints")
    say(f"{'stage':<7} {'calls':<17} {'margin':>6} {'new cells':>9} {'endpoints':>9} {'met before':>10} "
        f"{'again later':>11} {'no sign-off':>11}")
    for name in names:
        stage = stages[name]
        met = sum(1 for before in stage["before"].values() if before is not None and before >= 0)
        skipped = sum(1 for endpoint in stage["slacks"] if endpoint in unchecked)
        say(f"{name:<7} {' '.join(stage['calls']):<17} {stage['margin']:>6g} {stage['new']:>9} "
            f"{len(stage['slacks']):>9} {met:>10} {len(stage['again']):>11} {skipped:>11}")
    untimed = sum(len(call["untimed"]) for call in calls)
    say("Met before: hold slack at or above 0 before the call, so buffered for the margin alone.")
    say(f"Register or macro pins behind new cells that the stage did not time: {untimed}")
    say("")

    say("Difference at the endpoints that sign-off checks and no later stage buffered again")
    say(SPREAD_HEADER)
    for name in names:
        stage = stages[name]
        say(spread_row(f"{name}", [stage["slacks"][e] - reference[e] for e in stage["clean"]]))
        say(spread_row(f"{name} near the margin", [stage["slacks"][e] - reference[e] for e in stage["near"]]))
        say(spread_row(f"{name} any, near", [stage["all"][e] - reference[e] for e in stage["near_all"]]))
    say("")

    say("Stage and routed slack at the same endpoints")
    say(SPREAD_HEADER)
    for name in names:
        stage = stages[name]
        say(spread_row(f"{name} at the stage", [stage["slacks"][e] for e in stage["clean"]]))
        say(spread_row(f"{name} routed", [reference[e] for e in stage["clean"]]))
    say("")

    say("Endpoints buffered again later: stage slack minus the slack that the later stage found")
    say(SPREAD_HEADER)
    for name in names:
        stage = stages[name]
        drops = [stage["slacks"][e] - stages[later]["before"][e] for e, later in stage["again"].items()
                 if stages[later]["before"][e] is not None]
        say(spread_row(name, drops))
    say("")

    if unchecked:
        say("Difference at the endpoints that sign-off does not check, against the stages' own view")
        say(SPREAD_HEADER)
        for name in names:
            stage = stages[name]
            say(spread_row(name, [stage["slacks"][e] - layout_view[e] for e in stage["slacks"]
                                  if e in unchecked and e not in stage["again"]]))
        say("")

    say(f"Margin that covers the differences at every endpoint near the margin, with a guard of {args.guard:g}")
    say("(the 99th percentile where a later stage repairs again, the largest where none does)")
    say(f"{'stage':<7} {'margin':>6} {'near':>6} {'99th':>7} {'max':>7} {'cover 99th':>10} {'cover max':>9} {'routed<0':>8}")
    for name in names:
        stage = stages[name]
        near = sorted(stage["all"][e] - reference[e] for e in stage["near_all"])
        negative = sum(1 for e in stage["near_all"] if reference[e] < 0)
        if not near:
            say(f"{name:<7} {stage['margin']:>6g} {0:>6} {'-':>7} {'-':>7} {'-':>10} {'-':>9} {negative:>8}")
            continue
        cover_99 = max(0, math.ceil(percentile(near, 0.99) + args.guard))
        cover_max = max(0, math.ceil(near[-1] + args.guard))
        say(f"{name:<7} {stage['margin']:>6g} {len(near):>6} {percentile(near, 0.99):>7.1f} {near[-1]:>7.1f} "
            f"{cover_99:>10} {cover_max:>9} {negative:>8}")
    say("")

    if signoff_paths and timer:
        say("Our routed timer against sign-off (timer minus sign-off)")
        say(SPREAD_HEADER)
        common = [name for name in reference if name in timer]
        say(spread_row("every endpoint", [timer[e] - reference[e] for e in common]))
        say(spread_row("buffered endpoints", [timer[e] - reference[e] for e in buffered if e in timer]))
        say(f"Endpoints only in sign-off: {len(set(reference) - set(timer))}, "
            f"only in our timer: {len(set(timer) - set(reference))}")
        say(f"Worst: timer {min(timer.values()):.1f}, sign-off {min(reference.values()):.1f}")
        say("")

    say("Endpoints buffered again by a later stage: stage slack, the later stage's slack before its call,")
    say("routed slack (which includes the later buffers)")
    for name in names:
        stage = stages[name]
        say(f"{name}: {len(stage['again'])}")
        for endpoint, later in sorted(stage["again"].items()):
            before = stages[later]["before"][endpoint]
            routed = reference[endpoint] if endpoint in reference else layout_view[endpoint]
            say(f"  {endpoint} {stage['slacks'][endpoint]:.1f} {later} "
                f"{'-' if before is None else f'{before:.1f}'} {routed:.1f}")

    text = "\n".join(lines) + "\n"
    if args.out:
        sys.stdout.write(text[:text.index("Endpoints buffered again by a later stage")])
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
