#!/usr/bin/env python3
"""Writes the kit's RVT cell models under the LVT and SLVT cell names."""

import argparse
import pathlib
import re

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

BLOCK = re.compile(r"^(primitive\b.*?^endprimitive\b|module\b.*?^endmodule\b)", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--flavour", action="append", default=[], help="cell name suffix, such as L or SL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for source in SOURCES:
        text = (pathlib.Path(args.kit) / source).read_text()
        for block in BLOCK.findall(text):
            if block.startswith("primitive"):
                primitives.setdefault(block.split()[1], block)
            else:
                modules.append(block)

    # Each kit file repeats the primitives, which are written once here.
    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in args.flavour:
        for module in modules:
            parts.append("`celldefine\n" + module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n`endcelldefine")
    pathlib.Path(args.out).write_text("\n\n".join(parts) + "\n")


if __name__ == "__main__":
    main()
