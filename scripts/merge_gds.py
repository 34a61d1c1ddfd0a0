"""Streams a final DEF to GDS and fills its cells from the kit's GDS."""

import argparse
import os
import sys

import klayout.db as db


def read_views(path):
    views = {"top": None, "lef": [], "gds": []}
    with open(path) as lines:
        for line in lines:
            kind, value = line.split(None, 1)
            value = value.strip()
            if kind == "top":
                views["top"] = value
            else:
                views[kind].append(value)
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", help="view list written by the final stage; default beside the DEF")
    parser.add_argument("--tech", help="KLayout technology file; default the platform's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views_file = args.views or os.path.join(os.path.dirname(args.def_file), "final_views.txt")
    views = read_views(views_file)
    tech_file = args.tech or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")

    # DEF with the platform's layer map. The LEF files are named in full,
    # since the technology file gives its own relative to the DEF's folder.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = views["lef"]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(views["top"])
    if top is None:
        sys.exit(f"no cell {views['top']} in {args.def_file}")

    # Cells
    # Each cell that the DEF made from its LEF is emptied and takes the
    # kit's drawing of the same name. Vias stay as the DEF drew them.
    placed = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        placed[cell.name] = cell.cell_index()
        cell.clear()

    for gds in views["gds"]:
        layout.read(gds)

    # Only the top's tree is written, without the kit's unused cells.
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(views["top"])
    out_top.copy_tree(top)

    empty = sorted(cell.name for cell in out.each_cell() if cell.is_empty())
    for name in empty:
        print(f"empty cell {name} (no GDS in the kit)")

    orphans = [cell.name for cell in out.each_cell()
               if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"cells outside the top: {' '.join(orphans)}")

    # No time stamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    out.write(args.out, save)
    drawn = len(placed) - len([name for name in empty if name in placed])
    print(f"wrote {args.out}: {drawn} cells from the kit's GDS, {len(empty)} empty")


if __name__ == "__main__":
    main()
