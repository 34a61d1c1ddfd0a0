#!/usr/bin/env python3
"""The nets of the netlist that the layout flow's buffers split, by kind of buffer, from a routed DEF."""

import argparse
import collections
import sys

import cell_kinds
import cells_image
import check_gaps

SPAN_BINS = (25, 50, 100, 200, 400)
LONG_SPAN = 100.0
WIRE_REGIONS = ("banks", "hub", "horizontal channel", "vertical channel", "east region", "elsewhere")
TRACED_KINDS = ("load and slew buffers", "timing rebuffers", "long-wire buffers", "hold buffers")
SHORT_NAMES = {"load and slew buffers": "load/slew", "timing rebuffers": "rebuffer",
               "long-wire buffers": "long-wire", "hold buffers": "hold"}
# Nets wider than this, such as the resets and scan enable, stay out of the
# inference of units.
UNIT_NET_LIMIT = 64


class NetError(Exception):
    pass


# LEF pins

def read_lef_pins(paths):
    """Direction and the centre of the first shape, in microns, of every pin of every macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        properties = False
        try:
            handle = open(path)
        except OSError as error:
            raise NetError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if properties or words == ["PROPERTYDEFINITIONS"]:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                try:
                    if words[0] == "MACRO" and macro is None:
                        macro = words[1]
                        pins[macro] = {}
                    elif words[0] == "PIN" and macro and pin is None:
                        pin = words[1]
                        pins[macro][pin] = {"direction": None, "at": None}
                    elif words[0] == "DIRECTION" and pin:
                        pins[macro][pin]["direction"] = words[1]
                    elif words[0] == "RECT" and pin and pins[macro][pin]["at"] is None:
                        x0, y0, x1, y1 = (float(word) for word in words[1:5])
                        pins[macro][pin]["at"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                    elif words[0] == "END" and len(words) > 1:
                        if pin and words[1] == pin:
                            pin = None
                        elif macro and words[1] == macro:
                            macro = None
                except (IndexError, ValueError):
                    raise NetError(f"{path}:{number}: cannot read '{line.strip()}'")
    return pins


# DEF pins and nets

def read_def_nets(path, dbu):
    """Ports as {name: (direction, point)} and nets as {name: {"pins": [...], "segments": [...]}}."""
    ports = {}
    nets = {}
    section = None
    current = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            try:
                if section == "PINS":
                    if words[0] == "-":
                        current = words[1]
                        ports[current] = [None, None]
                    if "DIRECTION" in words:
                        ports[current][0] = words[words.index("DIRECTION") + 1]
                    for status in ("PLACED", "FIXED"):
                        if status in words:
                            at = words.index(status)
                            ports[current][1] = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
                elif section == "NETS":
                    if words[0] == "-":
                        current = {"pins": [], "segments": []}
                        nets[words[1]] = current
                        connecting = True
                        words = words[2:]
                    if connecting:
                        connecting = add_connections(current, words)
                    elif words[0] in ("+", "NEW"):
                        add_segments(current, words)
            except (IndexError, ValueError):
                raise NetError(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
    if not nets:
        raise NetError(f"{path}: no NETS section")
    return {name: (direction, at) for name, (direction, at) in ports.items()}, nets


def add_connections(net, words):
    """Adds the ( instance pin ) pairs of a line; False once the connections end."""
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            if words[index + 3] != ")":
                raise ValueError
            net["pins"].append((words[index + 1], words[index + 2]))
            index += 4
        elif word in ("+", ";"):
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                add_segments(net, words[index:])
            return False
        else:
            raise ValueError
    return True


def add_segments(net, words):
    """Straight pieces of wire of one routing statement, as (layer, x0, y0, x1, y1) in database units."""
    if words[0] == "+":
        words = words[1:]
    if words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
        return
    layer = words[1]
    points = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            if words[index - 1] in ("RECT", "VIRTUAL"):
                index = end + 1
                continue
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else None
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            index = end + 1
        else:
            index += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if (x0, y0) != (x1, y1):
            net["segments"].append((layer, x0, y0, x1, y1))


# Geometry

def pin_point(component, master_name, masters, lef_pins, pin, dbu):
    """Where a pin of a placed instance is, in microns: a macro's pin shape, or a cell's centre."""
    master = masters[master_name]
    x0, y0, x1, y1 = cells_image.placed_box(component, master, dbu)
    shape = lef_pins.get(master_name, {}).get(pin)
    if master["class"].startswith("CORE") or shape is None or shape["at"] is None:
        return ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)
    width, height = master["size"]
    px, py = shape["at"]
    placed = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[component["orient"]]
    return (x0 / dbu + placed[0], y0 / dbu + placed[1])


def overlap(segment, box):
    """Length of an axis-parallel segment inside a box, in database units."""
    _, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0
        return max(0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0
        return max(0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    return 0


def wire_by_region(segments, banks, regions):
    """Routed wire of a net in microns, split over WIRE_REGIONS (the hub is not counted in the channels)."""
    lengths = dict.fromkeys(WIRE_REGIONS, 0)
    for segment in segments:
        _, x0, y0, x1, y1 = segment
        total = abs(x1 - x0) + abs(y1 - y0)
        over_banks = sum(overlap(segment, bank) for bank in banks)
        hub = overlap(segment, regions["hub"])
        horizontal = overlap(segment, regions["horizontal_channel"]) - hub
        vertical = overlap(segment, regions["vertical_channel"]) - hub
        east = overlap(segment, regions["east_region"])
        lengths["banks"] += over_banks
        lengths["hub"] += hub
        lengths["horizontal channel"] += horizontal
        lengths["vertical channel"] += vertical
        lengths["east region"] += east
        lengths["elsewhere"] += total - over_banks - hub - horizontal - vertical - east
    return lengths


# Units

def unit_of_name(name):
    plain = name.replace("\\", "")
    return plain.split(".")[0] if "." in plain else None


def infer_units(instances, nets, drivers):
    """Unit of every instance: from its name, else the commonest unit of its neighbours, inputs first."""
    # Synthesis gives the logic between registers generated names, _<n>_,
    # which carry no unit. Such a cell takes its unit from its drivers, else
    # its loads, pass by pass, as the first placement does with regions.
    units = {name: unit_of_name(name) for name in instances}
    for name, info in instances.items():
        if info["kind"] == "macros":
            units[name] = units[name] or name
    fan_in = collections.defaultdict(set)
    fan_out = collections.defaultdict(set)
    for net_name, net in nets.items():
        driver = drivers.get(net_name)
        if driver is None or driver[0] == "PIN" or len(net["pins"]) > UNIT_NET_LIMIT:
            continue
        for instance, _ in net["pins"]:
            if instance not in ("PIN", driver[0]) and instance in instances:
                fan_in[instance].add(driver[0])
                fan_out[driver[0]].add(instance)
    unknown = [name for name, unit in units.items() if unit is None]
    while unknown:
        settled = {}
        for name in unknown:
            for neighbours in (fan_in[name], fan_out[name]):
                votes = collections.Counter(units[other] for other in neighbours if units.get(other))
                if votes:
                    settled[name] = min(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0]
                    break
        if not settled:
            break
        units.update(settled)
        unknown = [name for name in unknown if name not in settled]
    for name in unknown:
        units[name] = "(none)"
    return units


# Tracing

def find_drivers(nets, instances, ports, lef_pins):
    """Driver of every net as (instance, pin), with PIN for a port."""

    def direction(instance, pin):
        if instance == "PIN":
            if pin not in ports:
                raise NetError(f"net pin PIN {pin} is no port")
            return "OUTPUT" if ports[pin][0] == "INPUT" else "INPUT"
        master = instances[instance]["component"]["master"]
        shape = lef_pins.get(master, {}).get(pin)
        if shape is None or shape["direction"] is None:
            raise NetError(f"pin {pin} of {instance} ({master}) has no direction in the LEF")
        return shape["direction"]

    drivers = {}
    for name, net in nets.items():
        found = [(instance, pin) for instance, pin in net["pins"] if direction(instance, pin) == "OUTPUT"]
        if len(found) > 1:
            raise NetError(f"net {name} has {len(found)} drivers")
        if found:
            drivers[name] = found[0]
    return drivers


def trace(layout, masters, sites, lef_pins, ports, nets, bank_master):
    dbu = layout["dbu"]
    instances = {component["name"]: {"component": component, "kind": kind}
                 for component, kind, _ in cell_kinds.classify(layout, masters) if kind != cell_kinds.LEFT_OUT}
    for net in nets.values():
        net["pins"] = [(instance, pin) for instance, pin in net["pins"] if instance == "PIN" or instance in instances]
    banks = [cells_image.placed_box(info["component"], masters[bank_master], dbu)
             for info in instances.values() if info["component"]["master"] == bank_master]
    regions = check_gaps.find_regions(layout, banks, check_gaps.row_boxes(layout, sites))

    drivers = find_drivers(nets, instances, ports, lef_pins)
    buffer_output = {driver[0]: name for name, driver in drivers.items()
                     if driver[0] != "PIN" and instances[driver[0]]["kind"] in cell_kinds.BUFFER_KINDS}
    missing = [name for name, info in instances.items()
               if info["kind"] in cell_kinds.BUFFER_KINDS and name not in buffer_output]
    if missing:
        raise NetError(f"{len(missing)} buffers drive no net, first {missing[0]}")
    units = infer_units(instances, nets, drivers)

    def is_bank(instance):
        return instance != "PIN" and instances[instance]["component"]["master"] == bank_master

    def is_sram(instance):
        return instance != "PIN" and instances[instance]["kind"] == "macros" and not is_bank(instance)

    def point(instance, pin):
        if instance == "PIN":
            return ports[pin][1]
        component = instances[instance]["component"]
        return pin_point(component, component["master"], masters, lef_pins, pin, dbu)

    def unit(instance, pin):
        return "port " + pin.split("_")[0] if instance == "PIN" else units[instance]

    # Each net that no flow buffer drives is an original net of the netlist.
    # Its tree of nets through the buffers gives the buffers by kind, the
    # original loads and the routed wire.
    originals = []
    for net_name, driver in drivers.items():
        if driver[0] != "PIN" and instances[driver[0]]["kind"] in cell_kinds.BUFFER_KINDS:
            continue
        buffers = collections.Counter()
        at_banks = collections.Counter()
        wire = dict.fromkeys(WIRE_REGIONS, 0.0)
        loads = []
        on_scan_hops = set()
        stack = [(net_name, ())]
        while stack:
            name, upstream = stack.pop()
            for region, length in wire_by_region(nets[name]["segments"], banks, regions).items():
                wire[region] += length / dbu
            if name != net_name and any(is_bank(instance) for instance, _ in nets[name]["pins"]):
                at_banks[instances[drivers[name][0]]["kind"]] += 1
            for instance, pin in nets[name]["pins"]:
                if (instance, pin) == drivers[name]:
                    continue
                kind = instances[instance]["kind"] if instance != "PIN" else None
                if kind in cell_kinds.BUFFER_KINDS:
                    buffers[kind] += 1
                    stack.append((buffer_output[instance], upstream + (instance,)))
                else:
                    loads.append((instance, pin))
                    if pin == "SI":
                        on_scan_hops.update(upstream)
        if not buffers or not loads:
            continue
        places = [point(*driver)] + [point(*load) for load in loads]
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        originals.append({
            "net": net_name, "driver": driver, "fanout": len(loads), "buffers": buffers, "at_banks": at_banks,
            "wire": wire, "span": max(xs) - min(xs) + max(ys) - min(ys),
            "driver_unit": unit(*driver), "load_units": sorted({unit(*load) for load in loads}),
            "bank_loads": sum(1 for instance, _ in loads if is_bank(instance)),
            "sram_loads": sum(1 for instance, _ in loads if is_sram(instance)),
            "scan_hop_holds": sum(1 for name in on_scan_hops if instances[name]["kind"] == "hold buffers"),
            "inferred": driver[0] != "PIN" and unit_of_name(driver[0]) is None
                        and instances[driver[0]]["kind"] != "macros",
        })
    return originals


# Tables

def load_label(units):
    return ", ".join(units) if len(units) <= 3 else f"{', '.join(units[:2])} and {len(units) - 2} more"


def kind_counts(group):
    return [f"{sum(original['buffers'][kind] for original in group):,}" for kind in TRACED_KINDS]


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2] if ordered else 0.0


def dominant_region(original):
    return max(WIRE_REGIONS, key=lambda region: original["wire"][region])


def report(originals, top_pairs):
    kinds = [SHORT_NAMES[kind] for kind in TRACED_KINDS]
    tables = []

    rows = []
    for kind in TRACED_KINDS:
        served = [original for original in originals if original["buffers"][kind]]
        long_nets = [original for original in served if original["span"] > LONG_SPAN]
        over_banks = [original for original in served if original["wire"]["banks"] > 1.0]
        count = sum(original["buffers"][kind] for original in served)
        rows.append([
            SHORT_NAMES[kind], f"{count:,}", f"{len(served):,}", f"{count / max(len(served), 1):.1f}",
            f"{max((original['buffers'][kind] for original in served), default=0):,}",
            f"{len(long_nets):,} / {sum(original['buffers'][kind] for original in long_nets):,}",
            f"{sum(original['at_banks'][kind] for original in served):,}",
            f"{len(over_banks):,} / {sum(original['buffers'][kind] for original in over_banks):,}",
        ])
    hops = [original for original in originals if original["scan_hop_holds"]]
    rows.append(["hold on scan hops", f"{sum(original['scan_hop_holds'] for original in hops):,}", f"{len(hops):,}"]
                + [""] * 5)
    tables.append(("Buffers by kind and the original nets they split", cell_kinds.rst_table(
        ["kind", "buffers", "nets", "per net", "most on a net", f"nets / buffers over {LONG_SPAN:.0f} um",
         "last before a bank pin", "nets / buffers with wire over a bank"], rows)))

    pairs = collections.defaultdict(list)
    for original in originals:
        pairs[(original["driver_unit"], load_label(original["load_units"]))].append(original)
    repair_kinds = TRACED_KINDS[:3]
    ranked = sorted(pairs.items(), key=lambda item: -sum(original["buffers"][kind] for original in item[1]
                                                         for kind in repair_kinds))
    rows = [[driver, loads, f"{len(group):,}"] + kind_counts(group)
            + [f"{median(original['span'] for original in group):.0f}"]
            for (driver, loads), group in ranked[:top_pairs]]
    tables.append((f"The {top_pairs} driver and load units with the most repair buffers", cell_kinds.rst_table(
        ["driver unit", "load units", "nets"] + kinds + ["median span, um"], rows)))

    rows = []
    edges = (0,) + SPAN_BINS + (None,)
    for low, high in zip(edges, edges[1:]):
        group = [original for original in originals
                 if original["span"] >= low and (high is None or original["span"] < high)]
        rows.append([f"{low} to {high}" if high else f"{low} and more", f"{len(group):,}"] + kind_counts(group))
    tables.append(("Span of the original nets (um)", cell_kinds.rst_table(["span, um", "nets"] + kinds, rows)))

    # Each net counts under the region that holds most of its wire, and then
    # in each of the groups below that apply to it.
    groups = [(region, [original for original in originals if dominant_region(original) == region], region)
              for region in WIRE_REGIONS]
    groups += [
        ("any wire over a bank", [original for original in originals if original["wire"]["banks"] > 1.0], "banks"),
        ("loads on bank pins", [original for original in originals if original["bank_loads"]], None),
        ("loads on SRAM pins", [original for original in originals if original["sram_loads"]], None),
    ]
    rows = []
    for label, group, region in groups:
        wire = sum(original["wire"][region] if region else sum(original["wire"].values()) for original in group)
        rows.append([label, f"{len(group):,}", f"{wire:,.0f}"] + kind_counts(group))
    tables.append(("Where the routed wire of the original nets runs", cell_kinds.rst_table(
        ["region or group", "nets", "wire there (all of it for the last two), um"] + kinds, rows)))

    rows = [[original["net"], original["driver_unit"], f"{original['fanout']:,}", load_label(original["load_units"]),
             f"{original['span']:.0f}"] + kind_counts([original])
            for original in sorted(originals, key=lambda original: -original["fanout"])[:10]]
    tables.append(("The ten original nets with the most loads", cell_kinds.rst_table(
        ["net", "driver unit", "loads", "load units", "span, um"] + kinds, rows)))
    return tables


def write_nets(path, originals):
    header = (["net", "driver", "driver_unit", "load_units", "loads", "bank_loads", "span_um"]
              + [SHORT_NAMES[kind] for kind in TRACED_KINDS]
              + [f"wire_{region.replace(' ', '_')}_um" for region in WIRE_REGIONS])
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for original in sorted(originals, key=lambda original: original["net"]):
            fields = [original["net"], "/".join(original["driver"]), original["driver_unit"],
                      ",".join(original["load_units"]), str(original["fanout"]), str(original["bank_loads"]),
                      f"{original['span']:.1f}"]
            fields += [str(original["buffers"][kind]) for kind in TRACED_KINDS]
            fields += [f"{original['wire'][region]:.1f}" for region in WIRE_REGIONS]
            handle.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a routed layout")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEF files")
    parser.add_argument("--bank", default="teruelo_bank", help="master of the four banks")
    parser.add_argument("--top-pairs", type=int, default=20)
    parser.add_argument("--nets", help="also writes one line for each original net to this file")
    args = parser.parse_args()

    try:
        masters, sites = check_gaps.read_lefs(args.lef)
        lef_pins = read_lef_pins(args.lef)
        layout = check_gaps.read_def(args.def_file)
        ports, nets = read_def_nets(args.def_file, layout["dbu"])
        originals = trace(layout, masters, sites, lef_pins, ports, nets, args.bank)
    except (check_gaps.CheckError, cell_kinds.KindError, NetError) as error:
        print(f"repair nets: {error}")
        return 1
    if not originals:
        print(f"repair nets: no net of {args.def_file} holds a buffer")
        return 1

    inferred = sum(1 for original in originals if original["inferred"])
    print(f"{args.def_file}: {len(originals):,} original nets hold buffers, "
          f"{inferred:,} of them with a driver whose unit is inferred from its neighbours")
    for title, table in report(originals, args.top_pairs):
        print(f"\n{title}\n\n{table}")
    if args.nets:
        write_nets(args.nets, originals)
        print(f"\n{args.nets}: one line for each original net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
