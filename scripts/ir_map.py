import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

# DEF and LEF readers and drawing helpers of the layout picture
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402

VIRIDIS = ["#440154", "#3b528b", "#21918c", "#5ec962", "#fde725"]
MARKER_COLOR = "#ff1a1a"
PANEL_GAP = 24


def colormap(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    index = min(int(position), len(VIRIDIS) - 2)
    low, high = (picture.rgb(color) for color in VIRIDIS[index:index + 2])
    weight = position - index
    channels = [round(((low >> shift) & 255) * (1 - weight) + ((high >> shift) & 255) * weight)
                for shift in (16, 8, 0)]
    return "#" + "".join(f"{channel:02x}" for channel in channels)


def supply_volts(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    sys.exit(f"{path}: no supply voltage line")


def read_voltages(path):
    names, points, volts = [], [], []
    with open(path) as file:
        reader = csv.DictReader(file)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            sys.exit(f"{path}: expected the columns {', '.join(sorted(wanted))}")
        for line, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"])))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                sys.exit(f"{path}:{line}: unreadable row {row}")
            names.append(picture.plain(row["Instance"]))
    if not volts:
        sys.exit(f"{path}: no voltages")
    return names, np.array(points), np.array(volts)


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def check_layout(report, def_file, layout_digest):
    """The DEF must be the one that the sign-off run read, or the map would be drawn on another layout."""
    with open(report) as file:
        inputs = json.load(file).get("inputs", {})
    key = os.path.normpath(def_file)
    if key not in inputs:
        sys.exit(f"{report}: the run names no input {key}")
    if layout_digest != inputs[key]:
        sys.exit(f"{def_file} changed after the sign-off run of {report}")


def outline(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def core_bins(design, macros, width, columns, rows):
    """Bins whose centre lies in the core and outside every macro."""
    um = 1.0 / design.units
    centers_x = design.die.left * um + (np.arange(columns) + 0.5) * width
    centers_y = design.die.bottom * um + (np.arange(rows) + 0.5) * width
    x, y = np.meshgrid(centers_x, centers_y, indexing="ij")
    core = design.rows
    inside = (x > core.left * um) & (x < core.right * um) & (y > core.bottom * um) & (y < core.top * um)
    for box in macros.values():
        inside &= ~((x > box.left * um) & (x < box.right * um) & (y > box.bottom * um) & (y < box.top * um))
    return inside


def fill_gaps(grid, inside, passes=3):
    """A core bin that holds no node, under a wide cell or in a macro's halo, takes the worst of its
    neighbours."""
    for _ in range(passes):
        empty = inside & (grid < 0)
        if not empty.any():
            return
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dx:padded.shape[0] - 1 + dx, 1 + dy:padded.shape[1] - 1 + dy]
                             for dx in (-1, 0, 1) for dy in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]


def nice_step(top):
    for step in (0.5, 1, 2, 2.5, 5, 10, 20, 50):
        if top / step <= 8:
            return step
    return 100


def main():
    parser = argparse.ArgumentParser(description="Draws the static IR drop of each supply net over the die.")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.log of each net")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="the sign-off run's report.json, to confirm that it read this DEF")
    parser.add_argument("--bin", type=float, default=1.08, help="bin size in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for net in args.nets:
        for suffix in ("log", "voltage.csv"):
            path = os.path.join(args.ir, f"{net}.{suffix}")
            if not os.path.isfile(path):
                sys.exit(f"{path} is missing: the IR drop of {net} comes from a sign-off run")
    layout_digest = digest(args.def_file)
    if args.report:
        check_layout(args.report, args.def_file, layout_digest)

    lef = picture.Lef(args.lef)
    design = picture.Def(args.def_file, lef)
    physical = {picture.plain(name) for name, master, *_ in design.components if picture.PHYSICAL_CELL.match(master)}
    macros = {picture.plain(name): picture.placed_box(lef, design, master, x, y, orientation) * db.Box(
        0, 0, picture.to_dbu(lef.sizes[master][0], design.units), picture.to_dbu(lef.sizes[master][1], design.units))
        for name, master, x, y, orientation in design.components if master in lef.blocks}

    # DROP OF EACH NET
    nets = {}
    for net in args.nets:
        supply = supply_volts(os.path.join(args.ir, f"{net}.log"))
        names, points, volts = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
        drop = np.abs(supply - volts) * 1000
        nets[net] = (supply, names, points, drop)
    nominal = max(supply for supply, *_ in nets.values())
    worst = max(float(drop.max()) for *_, drop in nets.values())
    step = nice_step(worst)
    top_mv = step * math.ceil(worst / step)
    levels = int(round(top_mv / step)) * 4

    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("ir_map")
    level_layers = [layout.layer(100 + level, 0) for level in range(levels)]
    frame_layer, strap_layer = layout.layer(1, 0), layout.layer(2, 0)
    marker_layer, text_layer = layout.layer(3, 0), layout.layer(4, 0)
    um = layout.dbu
    die = design.die
    shift_x = die.width() + PANEL_GAP * design.units

    def level_of(value):
        return min(int(value / top_mv * levels), levels - 1)

    # PANELS
    for panel, (net, (supply, names, points, drop)) in enumerate(nets.items()):
        offset = db.Vector(panel * shift_x, 0)
        width = args.bin
        columns = int(math.ceil(die.width() * um / width))
        rows = int(math.ceil(die.height() * um / width))
        grid = np.full((columns, rows), -1.0)
        on_macro = np.array([name in macros for name in names])
        cells = ~on_macro
        ix = np.clip(((points[cells, 0] - die.left * um) / width).astype(int), 0, columns - 1)
        iy = np.clip(((points[cells, 1] - die.bottom * um) / width).astype(int), 0, rows - 1)
        np.maximum.at(grid, (ix, iy), drop[cells])
        fill_gaps(grid, core_bins(design, macros, width, columns, rows))
        for column, row in zip(*np.nonzero(grid >= 0)):
            box = db.DBox(die.left * um + column * width, die.bottom * um + row * width,
                          die.left * um + (column + 1) * width, die.bottom * um + (row + 1) * width)
            top.shapes(level_layers[level_of(grid[column, row])]).insert(box.to_itype(layout.dbu).moved(offset))

        # Each macro is one node of the analysis, so it takes that node's colour whole.
        for name, value in zip(np.array(names)[on_macro], drop[on_macro]):
            box = macros[name].moved(offset)
            top.shapes(level_layers[level_of(value)]).insert(box)
            top.shapes(frame_layer).insert(outline(box, design.units // 4))
        top.shapes(frame_layer).insert(outline(die.moved(offset), design.units * 3 // 10))

        for name, use, layer, box in design.pins:
            if name == net:
                top.shapes(strap_layer).insert(outline(box.moved(offset), design.units // 5))

        # Where nodes tie for the worst drop, a cell that draws current is named rather than a filler.
        ties = np.flatnonzero(drop >= drop.max() - 1e-6)
        index = next((int(tie) for tie in ties if names[tie] not in physical), int(ties[0]))
        spot = db.DPoint(*points[index]) + offset.to_dtype(layout.dbu)
        marker = db.DBox(spot.x - 3, spot.y - 3, spot.x + 3, spot.y + 3).to_itype(layout.dbu)
        top.shapes(marker_layer).insert(outline(marker, design.units * 6 // 10))
        for arm in (db.DBox(spot.x - 0.3, spot.y - 6, spot.x + 0.3, spot.y + 6),
                    db.DBox(spot.x - 6, spot.y - 0.3, spot.x + 6, spot.y + 0.3)):
            top.shapes(marker_layer).insert(arm.to_itype(layout.dbu))

        left = die.left * um + offset.x * um
        shapes = top.shapes(text_layer)
        picture.text(shapes, f"{net}", left, die.top * um + 3, 4)
        picture.text(shapes, f"worst {drop[index]:.1f} mV ({drop[index] / nominal / 10:.2f}% of {nominal:.2f} V) "
                     f"at {names[index]}", left, die.bottom * um - 5, 3, valign=db.VAlign.VAlignCenter)
        picture.text(shapes, f"({points[index][0]:.1f}, {points[index][1]:.1f}) um, mean {drop.mean():.1f} mV "
                     f"over {len(drop):,} instances", left, die.bottom * um - 10, 3, valign=db.VAlign.VAlignCenter)
        print(f"IR_MAP {net} worst {drop[index]:.2f} mV at {names[index]} "
              f"({points[index][0]:.3f}, {points[index][1]:.3f}), {len(drop)} instances, "
              f"{int((grid >= 0).sum())} bins")

    # COLOUR SCALE
    scale_left = die.right * um + (len(nets) - 1) * shift_x * um + 10
    scale_height = die.height() * um
    for level in range(levels):
        bottom = die.bottom * um + scale_height * level / levels
        box = db.DBox(scale_left, bottom, scale_left + 6, bottom + scale_height / levels)
        top.shapes(level_layers[level]).insert(box.to_itype(layout.dbu))
    ticks = int(round(top_mv / step))
    for tick in range(ticks + 1):
        y = die.bottom * um + scale_height * tick / ticks
        top.shapes(frame_layer).insert(db.DBox(scale_left + 6, y - 0.15, scale_left + 8, y + 0.15)
                                       .to_itype(layout.dbu))
        picture.text(top.shapes(text_layer), f"{tick * step:g}", scale_left + 9, y, 3,
                     valign=db.VAlign.VAlignCenter)
    picture.text(top.shapes(text_layer), "drop, mV", scale_left, die.top * um + 3, 3)

    # NOTES
    right = scale_left + 20
    notes = [args.title,
             f"Layout {os.path.normpath(args.def_file)} (sha256 {layout_digest[:12]}), voltages from "
             f"{os.path.normpath(args.ir)}.",
             f"Static IR drop at the supply node of each instance, the worst in each {args.bin:g} um bin. "
             "Empty core bins take the worst of their neighbours.",
             "Each SRAM is a single node and takes its colour whole. The M9 straps, which are the block's "
             "supply pins and feed each net, are outlined in white.",
             "The red square marks the worst drop."]
    y = die.bottom * um - 19
    for note in (line for line in notes if line):
        picture.text(top.shapes(text_layer), note, die.left * um, y, 3, valign=db.VAlign.VAlignCenter)
        y -= 5

    # DRAWING
    view = picture.new_view()
    view.show_layout(layout, False)
    view.max_hier()
    for level, layer in enumerate(level_layers):
        picture.add_layer(view, layout.get_info(layer).layer, colormap((level + 0.5) / levels))
    picture.add_layer(view, 1, "#000000")
    picture.add_layer(view, 2, "#ffffff")
    picture.add_layer(view, 3, MARKER_COLOR)
    picture.add_layer(view, 4, "#ffffff")

    frame = db.DBox(die.left * um - 6, y, right + 6, die.top * um + 9)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, frame, False)
    print(f"IR_MAP {args.output} {args.width} x {height}, scale 0 to {top_mv:g} mV")


if __name__ == "__main__":
    main()
