#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their plusargs."""

import argparse
import gzip
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


LIBERTY_TOKEN = re.compile(
    r'(?P<group>\b(?P<kind>cell|pin|bus|ff|latch)\s*\(\s*"?(?P<names>[^)]*?)"?\s*\)\s*\{)'
    r'|(?P<attr>\b(?P<key>direction|function|next_state)\s*:\s*"?(?P<value>[^";]*)"?\s*;)'
    r'|(?P<open>\{)|(?P<close>\})'
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> function
        self.state = None       # (variable, complement, next_state)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("kind")
                names = [name.strip().strip('"') for name in match.group("names").split(",")]
                if kind == "cell":
                    cells[names[0]] = Cell(names[0])
                stack.append((kind, names))
            elif match.group("open"):
                stack.append((None, None))
            elif match.group("close"):
                if stack:
                    stack.pop()
            elif match.group("attr"):
                scopes = [entry for entry in stack if entry[0] in ("cell", "pin", "bus", "ff", "latch")]
                if not scopes or scopes[0][0] != "cell":
                    continue
                cell = cells[scopes[0][1][0]]
                key, value = match.group("key"), match.group("value").strip()
                inner = scopes[-1]
                if inner[0] in ("pin", "bus") and len(scopes) == 2:
                    if key == "direction":
                        cell.pins[inner[1][0]] = value
                    elif key == "function":
                        cell.functions[inner[1][0]] = value
                elif inner[0] == "ff" and key == "next_state":
                    cell.state = (inner[1][0], inner[1][1], value)
    return cells


def evaluate(expression, values):
    """Evaluates a Liberty function with 0/1 values."""
    text = expression.replace("'", " ' ")
    text = re.sub(r"(\w+|\))\s+(?=[\w(!])", r"\1 * ", text)
    tokens = re.findall(r"\w+|[!*&+|^()']", text)
    python = []
    for token in tokens:
        if token in ("!",):
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token == "'":
            python[-1] = "(not " + python[-1] + ")"
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append("(" + token + "==1)")
        else:
            python.append("(" + repr(bool(values[token])) + ")")
    return bool(eval("".join(python)))


def buffer_polarity(cell):
    """Inversion (0 or 1) of a single-input cell, or None if it is no buffer or inverter."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions or cell.state:
        return None
    function = cell.functions[outputs[0]]
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if (low, high) == (False, True):
        return 0
    if (low, high) == (True, False):
        return 1
    return None


def scan_flop_polarity(cell, output):
    """Inversion from SI to the output in shift mode, or None."""
    if not cell.state or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    variable, complement, next_state = cell.state
    function = cell.functions.get(output, "")
    results = []
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {pin: 0 for pin in cell.pins}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            state = evaluate(next_state, values)
            values[variable] = state
            values[complement] = not state
            results.append(evaluate(function, values))
    if results == [False, False, True, True]:
        return 0
    if results == [True, True, False, False]:
        return 1
    return None


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port -> (direction, msb, lsb)
        self.widths = {}        # net -> (msb, lsb)
        self.instances = {}     # instance -> (cell, {pin: [bits]})
        self.assigns = []       # (target bits, source bits)


def bits_of(module, name, msb=None, lsb=None):
    if msb is not None:
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    modules = {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module, start):
        """Reads a net expression; returns its bits (msb first) and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            position = start + 1
            while tokens[position] != "}":
                part, position = expression(module, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            count = int(width)
            return [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)], start + 1
        net = name(token)
        if tokens[start + 1] == "[" and not token.startswith("\\"):
            msb = int(tokens[start + 2])
            if tokens[start + 3] == ":":
                lsb = int(tokens[start + 4])
                return bits_of(module, net, msb, lsb), start + 6
            return [f"{net}[{msb}]"], start + 4
        return bits_of(module, net), start + 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while True:
                    net = name(tokens[position])
                    if msb is not None:
                        module.widths[net] = (msb, lsb)
                    if token != "wire":
                        module.ports[net] = (token, msb, lsb)
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif token == "assign":
                target, position = expression(module, position + 1)
                source, position = expression(module, position + 1)
                module.assigns.append((target, source))
                position += 1
            else:
                cell = name(token)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += tokens[position] == "("
                        depth -= tokens[position] == ")"
                        if depth == 0:
                            break
                    position += 1
                instance = name(tokens[position])
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = name(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = expression(module, position)
                    position += 1
                module.instances[instance] = (cell, pins)
                position += 2
        position += 1
    return modules


# Tracing

class Design:
    def __init__(self, cells, modules, reports):
        self.cells = cells
        self.modules = modules
        self.reports = reports
        self.drivers = {}
        self.traced = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input",))[0]
        if cell in self.cells:
            return self.cells[cell].pins.get(pin)
        raise SystemExit(f"error: no view of cell {cell}")

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in bits_of(module, port, msb, lsb):
                    drivers[bit] = ("port", bit)
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                if cell in self.modules:
                    _, msb, lsb = self.modules[cell].ports[pin]
                    names = bits_of(self.modules[cell], pin, msb, lsb)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for bit, pin_bit in zip(bits, names):
                    drivers[bit] = ("cell", instance, pin_bit)
        for target, source in module.assigns:
            for bit, source_bit in zip(target, source):
                drivers[bit] = ("assign", source_bit)
        self.drivers[module.name] = drivers
        return drivers

    def input_net(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            return pins[pin_bit][0]
        if not match or match.group(1) not in pins:
            raise SystemExit(f"error: {instance} has no connection on {pin_bit}")
        base, index = match.group(1), int(match.group(2))
        _, msb, lsb = self.modules[cell].ports[base]
        names = bits_of(self.modules[cell], base, msb, lsb)
        return pins[base][names.index(f"{base}[{index}]")]

    def trace(self, module_name, out_bit):
        """Follows a scan output back to its scan input: (input bit, flops, inversion, segments)."""
        key = (module_name, out_bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        net = out_bit
        flops = 0
        inversion = 0
        segments = []
        seen = set()
        while True:
            if net in seen:
                raise SystemExit(f"error: {module_name} {out_bit} loops at {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise SystemExit(f"error: {module_name} {out_bit}: net {net} has no driver")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin_bit = driver
            cell = module.instances[instance][0]
            if cell in self.modules:
                source, count, flipped, inner = self.trace(cell, pin_bit)
                flops += count
                inversion ^= flipped
                segments.append((instance, cell, pin_bit, count))
                net = self.input_net(module, instance, source)
                continue
            library_cell = self.cells.get(cell)
            flop = scan_flop_polarity(library_cell, pin_bit) if library_cell else None
            if flop is not None:
                flops += 1
                inversion ^= flop
                net = self.input_net(module, instance, "SI")
                continue
            buffer = buffer_polarity(library_cell) if library_cell else None
            if buffer is None:
                raise SystemExit(f"error: {module_name} {out_bit} passes through {instance} ({cell})")
            inversion ^= buffer
            input_pin = [pin for pin, direction in library_cell.pins.items() if direction == "input"][0]
            net = self.input_net(module, instance, input_pin)
        result = (driver[1], flops, inversion, segments)
        self.traced[key] = result
        return result

    def expected_length(self, module_name, chain, segments):
        own = self.reports.get(module_name, {}).get(chain, 0)
        total = own
        for _, cell, pin_bit, _ in segments:
            index = int(re.fullmatch(r".*\[(\d+)\]", pin_bit).group(1))
            _, _, _, inner = self.trace(cell, pin_bit)
            total += self.expected_length(cell, index, inner)
        return total


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE, the flow's scan report")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    reports = {}
    for item in args.report:
        module, path = item.split("=", 1)
        reports[module] = read_report(path)
    design = Design(read_liberty(args.liberty), modules, reports)

    top = modules[args.top]
    _, msb, lsb = top.ports[SCAN_OUT]
    count = abs(msb - lsb) + 1
    errors = 0
    lines = [f"+chains={count}"]
    print("chain  length  report  inverted  through")
    for chain in range(count):
        source, flops, inversion, segments = design.trace(args.top, f"{SCAN_OUT}[{chain}]")
        expected = design.expected_length(args.top, chain, segments)
        through = " ".join(f"{instance}:{pin}" for instance, _, pin, _ in segments)
        print(f"{chain:5d}  {flops:6d}  {expected:6d}  {inversion:8d}  {through}")
        if source != f"{SCAN_IN}[{chain}]":
            print(f"error: chain {chain} starts at {source}, not at {SCAN_IN}[{chain}]")
            errors += 1
        if flops != expected:
            print(f"error: chain {chain} holds {flops} flops in the netlist and {expected} in the scan report")
            errors += 1
        lines.append(f"+length{chain}={expected}")
        lines.append(f"+invert{chain}={inversion}")
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
