#!/usr/bin/env python3
"""Copies a flat netlist with some output ports made internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():body_end]

    for port in args.port:
        if port not in ports:
            sys.exit(f"error: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"error: no output declaration of {port}")

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.out, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
