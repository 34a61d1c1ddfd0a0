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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    try:
        masters, _ = check_gaps.read_lefs(args.lef)
        layout = check_gaps.read_def(args.def_file)
    except check_gaps.CheckError as error:
        print(f"cells image: {error}")
        return 1
    xs = [point[0] for point in layout["die"]]
    ys = [point[1] for point in layout["die"]]
    scale = args.width / (max(xs) - min(xs))
    width = args.width
    height = round((max(ys) - min(ys)) * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(box, colour, outline=False):
        x0, y0, x1, y1 = (round((value - origin) * scale) for value, origin in
                          zip(box, (min(xs), min(ys), min(xs), min(ys))))
        x1 = min(max(x1, x0 + 1), width)
        y1 = min(max(y1, y0 + 1), height)
        for y in range(max(y0, 0), y1):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), x1):
                if outline and x0 < x < x1 - 1 and y0 < y < y1 - 1:
                    continue
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    marked = []
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or component["at"] is None or master["size"] is None:
            continue
        macro = not master["class"].startswith("CORE")
        if not macro and not check_gaps.is_logic(component["master"], master):
            continue
        w, h = (round(size * layout["dbu"]) for size in master["size"])
        if component["orient"] in check_gaps.SWAPPED_ORIENTATIONS:
            w, h = h, w
        x, y = component["at"]
        if component["name"].startswith(args.spare_prefix):
            marked.append((x, y, w, h))
            continue
        paint((x, y, x + w, y + h), MACRO if macro else LOGIC, outline=macro)

    # Spare gates are drawn last and three pixels wide, so that they show.
    mark = round(1.5 / scale)
    for x, y, w, h in marked:
        paint((x + w // 2 - mark, y + h // 2 - mark, x + w // 2 + mark, y + h // 2 + mark), SPARE)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height}, {len(marked)} spare gates marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
