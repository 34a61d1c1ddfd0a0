#!/usr/bin/env python3
"""Picture of a layout's repair and port buffers by kind, over its logic and macros, from its DEF."""

import sys

import cell_kinds
import cells_image
import check_gaps

COLOURS = {
    "hold buffers": (70, 200, 255),
    "load and slew buffers": (255, 160, 0),
    "timing rebuffers": (235, 60, 200),
    "long-wire buffers": (60, 230, 60),
    "port buffers, in": (255, 255, 90),
    "port buffers, out": (255, 255, 90),
}


def main():
    parser = cells_image.picture_arguments(1440)
    parser.add_argument("--kind", action="append", choices=list(COLOURS),
                        help="kinds drawn, in this order (all buffer kinds, most numerous first, if not given)")
    args = parser.parse_args()

    try:
        masters, _ = check_gaps.read_lefs(args.lef)
        layout = check_gaps.read_def(args.def_file)
        kinds = cell_kinds.classify(layout, masters)
    except (check_gaps.CheckError, cell_kinds.KindError) as error:
        print(f"repair image: {error}")
        return 1
    canvas = cells_image.Canvas(layout["die"], args.width)

    buffers = {kind: [] for kind in COLOURS}
    for component, kind, _ in kinds:
        if kind in (cell_kinds.LEFT_OUT, "spare gates and ties"):
            continue
        box = cells_image.placed_box(component, masters[component["master"]], layout["dbu"])
        if kind in buffers:
            buffers[kind].append(box)
        elif kind == "macros":
            canvas.paint(box, cells_image.MACRO, outline=True)
        else:
            canvas.paint(box, cells_image.LOGIC)

    # The fewer a kind's buffers, the later they are drawn, so that none is
    # hidden under a crowd.
    drawn = args.kind or sorted(COLOURS, key=lambda kind: -len(buffers[kind]))
    for kind in drawn:
        for box in buffers[kind]:
            canvas.mark(box, COLOURS[kind])
    canvas.write(args.out)
    summary = ", ".join(f"{kind} {len(buffers[kind]):,}" for kind in drawn)
    print(f"{args.out}: {canvas.width} x {canvas.height}, drawn in this order: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
