import argparse
import os
import re
import sys

import klayout.db as db


def component_masters(path):
    masters = set()
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) >= 3 and words[0] == "-":
                masters.add(words[2])
    if not masters:
        sys.exit(f"no components in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder. Every LEF is given here by its absolute
    # path instead, so that the DEF's vias are found wherever the stream runs.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Each placed cell takes its layout from the cell libraries; the shapes that the LEF gave it are dropped.
    masters = component_masters(args.def_file)
    placed = {layout.cell(index).name: index for index in top.each_child_cell() if layout.cell(index).name in masters}
    if set(placed) != masters:
        sys.exit(f"masters missing from the read DEF: {' '.join(sorted(masters - set(placed))[:20])}")
    for name, index in placed.items():
        layout.cell(index).clear()
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in placed and cell.name not in found:
                layout.cell(placed[cell.name]).copy_tree(cell)
                found.add(cell.name)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in placed if name not in found and not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"cells without a layout: {' '.join(missing[:20])}")
    empty = sorted(name for name in placed if name not in found)

    # VIAS
    # A DEF streamed without its LEF loses the vias with only a warning, so their absence stops the stream.
    vias = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name.startswith("V") or info.layer in (21, 25, 35, 45, 55, 65, 75, 85, 95):
            vias += sum(1 for _ in top.begin_shapes_rec(layer_index).each())
    if vias == 0:
        sys.exit("no via shapes in the stream: the LEF vias were not found")

    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell is not None and cell.name != args.top and cell.name not in placed and cell.parent_cells() == 0:
            cell.delete()
    layout.write(args.output)
    print(f"GDS {args.output}: {len(placed)} cell masters, {vias} via shapes, empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
