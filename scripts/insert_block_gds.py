"""Fills a hardened block's empty cell in a layout from the block's own GDS."""

import argparse
import sys

import klayout.db as db


def same_drawing(a, b):
    """Cells of one name from two files, compared by box and shape count per layer."""
    if a.bbox() != b.bbox() or a.child_cells() != b.child_cells():
        return False
    layout_a = a.layout()
    layout_b = b.layout()
    for index_b in layout_b.layer_indexes():
        index_a = layout_a.find_layer(layout_b.get_info(index_b))
        count_a = 0 if index_a is None else a.shapes(index_a).size()
        if count_a != b.shapes(index_b).size():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="GDS with the block's cell left empty")
    parser.add_argument("--block", required=True, help="the block's GDS")
    parser.add_argument("--cell", required=True, help="name of the block's cell in both")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    block = db.Layout()
    block.read(args.block)
    if layout.dbu != block.dbu:
        sys.exit(f"database units differ: {layout.dbu} and {block.dbu}")

    target = layout.cell(args.cell)
    source = block.cell(args.cell)
    if target is None or source is None:
        sys.exit(f"no cell {args.cell} in {args.layout if target is None else args.block}")
    if not target.is_empty():
        sys.exit(f"cell {args.cell} in {args.layout} is not empty")

    # Cells below the block's own
    # A kit cell that the layout holds already is shared. Any other cell of
    # the same name (the DEF's via cells) may be drawn differently, so the
    # block's copy takes the block's name as a prefix.
    mapping = {source.cell_index(): target.cell_index()}
    shared = 0
    renamed = 0
    for index in source.called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and same_drawing(existing, cell):
            mapping[index] = existing.cell_index()
            shared += 1
            continue
        name = cell.name
        if existing is not None:
            name = f"{args.cell}_{cell.name}"
            renamed += 1
        mapping[index] = layout.add_cell(name)

    # Shapes and instances of every cell that the layout does not share
    copied = [index for index in mapping if index == source.cell_index()
              or layout.cell(mapping[index]).is_empty()]
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    for index in copied:
        from_cell = block.cell(index)
        to_cell = layout.cell(mapping[index])
        for from_layer, to_layer in layers.items():
            to_cell.shapes(to_layer).insert(from_cell.shapes(from_layer))
        for instance in from_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            to_cell.insert(array)

    empty = sorted(layout.cell(index).name for index in mapping.values() if layout.cell(index).is_empty())
    for name in empty:
        print(f"empty cell {name} (no GDS)")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {args.cell} from {args.block}, {shared} cells shared, "
          f"{len(copied) - 1} copied, {renamed} of them renamed")


if __name__ == "__main__":
    main()
