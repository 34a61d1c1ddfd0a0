#!/usr/bin/env python3
"""Picture of the top's logic cells and macros, spare gates marked, from its DEF."""

import argparse
import struct
import sys
import zlib

import check_gaps

BACKGROUND = (16, 16, 24)
MACRO = (70, 90, 150)
LOGIC = (200, 200, 200)
SPARE = (230, 60, 50)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    """Pixels over the die's bounding box, north up, painted in database units."""

    def __init__(self, die, width):
        xs = [point[0] for point in die]
        ys = [point[1] for point in die]
        self.origin = (min(xs), min(ys))
        self.scale = width / (max(xs) - min(xs))
        self.width = width
        self.height = round((max(ys) - min(ys)) * self.scale)
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def paint(self, box, colour, outline=False):
        x0, y0, x1, y1 = (round((value - origin) * self.scale) for value, origin in zip(box, self.origin * 2))
        x1 = min(max(x1, x0 + 1), self.width)
        y1 = min(max(y1, y0 + 1), self.height)
        for y in range(max(y0, 0), y1):
            row = (self.height - 1 - y) * self.width
            for x in range(max(x0, 0), x1):
                if outline and x0 < x < x1 - 1 and y0 < y < y1 - 1:
                    continue
                self.pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def mark(self, box, colour):
        """A square three pixels wide on the centre of box, so that a small cell shows."""
        mark = round(1.5 / self.scale)
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        self.paint((x - mark, y - mark, x + mark, y + mark), colour)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def placed_box(component, master, dbu):
    w, h = (round(size * dbu) for size in master["size"])
    if component["orient"] in check_gaps.SWAPPED_ORIENTATIONS:
        w, h = h, w
    x, y = component["at"]
    return (x, y, x + w, y + h)


def picture_arguments(width):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=width)
    return parser


def main():
    parser = picture_arguments(960)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    try:
        masters, _ = check_gaps.read_lefs(args.lef)
        layout = check_gaps.read_def(args.def_file)
    except check_gaps.CheckError as error:
        print(f"cells image: {error}")
        return 1
    canvas = Canvas(layout["die"], args.width)

    marked = []
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or component["at"] is None or master["size"] is None:
            continue
        macro = not master["class"].startswith("CORE")
        if not macro and not check_gaps.is_logic(component["master"], master):
            continue
        box = placed_box(component, master, layout["dbu"])
        if component["name"].startswith(args.spare_prefix):
            marked.append(box)
            continue
        canvas.paint(box, MACRO if macro else LOGIC, outline=macro)

    # Spare gates are drawn last, so that they show.
    for box in marked:
        canvas.mark(box, SPARE)
    canvas.write(args.out)
    print(f"{args.out}: {canvas.width} x {canvas.height}, {len(marked)} spare gates marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
