#!/usr/bin/env python3
"""Writes a top DEF whose north arm has a 20 x 20 um window without logic."""

import argparse

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
MARGIN = 1080
DIE = (486000, 324000)
NOTCH = (324000, 194400)

MACROS = [
    ("u_bank0", "teruelo_bank", 1080, 191160, "N"),
    ("u_bank1", "teruelo_bank", 193338, 191160, "FN"),
    ("u_bank2", "teruelo_bank", 1080, 1080, "FS"),
    ("u_bank3", "teruelo_bank", 193338, 1080, "S"),
    ("u_staging.u_data0.u_macro", "fakeram7_64x256", 157680, 82080, "N"),
    ("u_staging.u_data1.u_macro", "fakeram7_64x256", 157680, 32400, "N"),
    ("u_staging.u_side0.u_macro", "fakeram7_64x28", 174960, 23760, "N"),
    ("u_staging.u_side1.u_macro", "fakeram7_64x28", 174960, 15120, "N"),
    ("u_staging.u_side2.u_macro", "fakeram7_64x28", 174960, 6480, "N"),
    ("u_footprint.way0", "fakeram_256x64", 466560, 144720, "N"),
    ("u_footprint.way1", "fakeram_256x64", 466560, 97200, "N"),
    ("u_footprint.way2", "fakeram_256x64", 466560, 49680, "N"),
    ("u_footprint.way3", "fakeram_256x64", 466560, 2160, "N"),
]
MACRO_SIZES = {
    "teruelo_bank": (129600, 131760),
    "fakeram7_64x256": (33250, 46800),
    "fakeram7_64x28": (14630, 6000),
    "fakeram_256x64": (16720, 42000),
}

# One buffer every 9.72 um each way leaves no square wider than about
# 9.5 um between them.
LOGIC_CELL = ("BUFx2_ASAP7_75t_L", 270)
PITCH = 9720

# The window keeps its fill, tap and tie cells, which the check must not
# count as logic.
WINDOW = (152280, 248130, 172280, 268130)
WINDOW_CELLS = [
    ("DECAPx10_ASAP7_75t_L", 153360, 250020),
    ("TAPCELL_ASAP7_75t_L", 160002, 255150),
    ("TIELOx1_ASAP7_75t_L", 165024, 260010),
    ("FILLER_ASAP7_75t_L", 170010, 265140),
]


def core_right(y):
    return DIE[0] - MARGIN if y + ROW_HEIGHT <= NOTCH[1] - MARGIN else NOTCH[0] - MARGIN


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-window", action="store_true", help="keep the logic in the window, for a passing layout")
    args = parser.parse_args()

    macro_boxes = []
    for name, master, x, y, orient in MACROS:
        width, height = MACRO_SIZES[master]
        macro_boxes.append((x, y, x + width, y + height))

    rows = []
    y = MARGIN
    while y + ROW_HEIGHT <= DIE[1] - MARGIN:
        sites = (core_right(y) - MARGIN) // SITE_WIDTH
        orient = "FS" if len(rows) % 2 else "N"
        rows.append(f"ROW ROW_{len(rows)} asap7sc7p5t {MARGIN} {y} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
        y += ROW_HEIGHT

    components = [f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in MACROS]
    master, width = LOGIC_CELL
    for y in range(MARGIN, DIE[1] - MARGIN - ROW_HEIGHT + 1, PITCH):
        for x in range(MARGIN, core_right(y) - width + 1, PITCH):
            box = (x, y, x + width, y + ROW_HEIGHT)
            if any(overlaps(box, macro) for macro in macro_boxes):
                continue
            if not args.no_window and overlaps(box, WINDOW):
                continue
            components.append(f"- u_logic_{x}_{y} {master} + PLACED ( {x} {y} ) N ;")
    for index, (master, x, y) in enumerate(WINDOW_CELLS):
        components.append(f"- u_physical_{index} {master} + PLACED ( {x} {y} ) N ;")

    die = f"( 0 0 ) ( 0 {DIE[1]} ) ( {NOTCH[0]} {DIE[1]} ) ( {NOTCH[0]} {NOTCH[1]} ) ( {DIE[0]} {NOTCH[1]} ) ( {DIE[0]} 0 )"
    with open(args.out, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN teruelo_btb ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA {die} ;\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("".join(f"    {line}\n" for line in components))
        out.write("END COMPONENTS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
