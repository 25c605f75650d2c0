import argparse
import collections
import hashlib
import os
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

# DEF orientations as KLayout transformations
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

UNIT_COLORS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#e377c2", "#bcbd22", "#17becf",
               "#393b79", "#637939", "#843c39", "#7b4173"]
CLOCK_COLOR = "#000000"
HOLD_COLOR = "#8c564b"
REPAIR_COLOR = "#9a9a9a"
UNASSIGNED_COLOR = "#d4d4d4"
PIN_COLOR = "#c00000"
TEXT_COLOR = "#202020"

PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SYNTHESIZED = re.compile(r"_\d+_")
CLOCK_BUFFER = re.compile(r"(clkbuf|clkload|sram_clock_buffer|sram_clock_tap|sram_clock_trim)")
HOLD_BUFFER = re.compile(r"hold")

# Clock tree cells as the tree builder names them, and the clock gates of the RTL with the builder's copies
TREE_BUFFER = re.compile(r"(clkbuf|sram_clock_buffer|sram_clock_tap|sram_clock_trim)")
CLOCK_GATE = re.compile(r"ICG")
DUMMY_LOAD = re.compile(r"clkload")
REGISTER_CLOCK_PINS = {"CLK", "clk"}
GATE_CLOCK_PIN = "CLK"

# Root to leaves, warm to cool
LEVEL_COLORS = ["#a50026", "#f46d43", "#d8a200", "#4daf4a", "#17a5b8", "#3a5fcd", "#984ea3", "#e7298a", "#525252",
                "#8c6d31"]
FAINT_CELL_COLOR = "#e4e4e4"
SPARE_COLOR = "#d62728"
ECO_GATE_COLOR = "#1f77b4"
ECO_NET_COLOR = "#ff9f1c"
FAINT_DIE_COLOR = "#c4c4c4"

# Scan, clock and very wide nets say nothing about which unit a cell belongs to.
IGNORED_PINS = {"CLK", "SE", "SI"}
MAX_VOTING_NET = 64


def plain(name):
    return name.replace("\\", "")


def to_dbu(value, units):
    return int(round(float(value) * units))


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.sites = {}
        self.blocks = set()
        self.pin_boxes = collections.defaultdict(list)
        self.named_pin_boxes = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = site = None
        signal = True
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    self.sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif words[0] == "PIN":
                    pin, signal = words[1], True
                elif words[0] == "USE" and pin is not None:
                    signal = words[1] not in ("POWER", "GROUND")
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif words[0] == "RECT" and pin is not None and signal and macro in self.blocks:
                    box = db.DBox(*map(float, words[1:5]))
                    self.pin_boxes[macro].append(box)
                    self.named_pin_boxes[macro][pin] = self.named_pin_boxes[macro].get(pin, db.DBox()) + box
                elif words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", macro]:
                    macro = None


class Def:
    def __init__(self, path, lef, wired=()):
        self.lef = lef
        self.units = 1000
        self.die = None
        self.rows = db.Box()
        self.components = []  # name, master, x, y, orientation
        self.pins = []        # name, use, layer, box
        self.nets = {}        # net name to (instance, pin) pairs
        self.pin_nets = {}    # port name to net name
        self.wired = set(wired)
        self.wires = collections.defaultdict(list)  # net name to paths of points in dbu, for the nets in wired
        self.read(path)
        if self.die is None or not self.components:
            sys.exit(f"{path}: no die area or no placed components")

    def read(self, path):
        section = None
        words = []
        net = None
        routed = None
        with open(path) as file:
            for line in file:
                tokens = line.split()
                if not tokens:
                    continue
                if section is None:
                    if tokens[0] == "UNITS":
                        self.units = int(tokens[3])
                    elif tokens[0] == "DIEAREA":
                        numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                        self.die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                    elif tokens[0] == "ROW":
                        self.add_row(tokens)
                    elif tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = tokens[0]
                    continue
                if tokens[:2] == ["END", section]:
                    section = None
                    continue
                if section == "NETS":
                    if tokens[0] == "-":
                        net = tokens[1]
                        routed = None
                        self.nets[net] = []
                        tokens = tokens[2:]
                    if net is not None:
                        if plain(net) in self.wired:
                            routed = net
                        net = self.add_connections(net, tokens)
                    if routed is not None:
                        self.add_wires(routed, tokens)
                        if tokens and tokens[-1] == ";":
                            routed = None
                    continue
                words += tokens
                if words[-1] == ";":
                    if section == "COMPONENTS":
                        self.add_component(words)
                    else:
                        self.add_pin(words)
                    words = []

    def add_row(self, tokens):
        width, height = self.lef.sites[tokens[2]]
        x, y = int(tokens[3]), int(tokens[4])
        count_x, count_y = int(tokens[7]), int(tokens[9])
        self.rows += db.Box(x, y, x + to_dbu(count_x * width, self.units), y + to_dbu(count_y * height, self.units))

    def add_connections(self, net, tokens):
        for index, token in enumerate(tokens):
            if token in ("+", ";"):
                return None
            if token == "(" and tokens[index + 1] == "PIN":
                self.pin_nets[plain(tokens[index + 2])] = net
            elif token == "(":
                self.nets[net].append((tokens[index + 1], tokens[index + 2]))
        return net

    # Each wire segment is a run of points after a layer name; '*' repeats the last coordinate.
    def add_wires(self, net, tokens):
        paths = self.wires[net]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                paths.append([])
                index += 2
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "(" and paths:
                x, y = tokens[index + 1], tokens[index + 2]
                last = paths[-1][-1] if paths[-1] else (0, 0)
                paths[-1].append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = tokens.index(")", index) + 1
                continue
            index += 1

    def add_component(self, words):
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                index = words.index(key)
                self.components.append((words[1], words[2], int(words[index + 2]), int(words[index + 3]),
                                        words[index + 5]))
                return

    def add_pin(self, words):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            return
        origin = db.Vector(int(words[place + 2]), int(words[place + 3]))
        turn = db.Trans(ORIENTATIONS[words[place + 5]], origin)
        for index, word in enumerate(words):
            if word == "LAYER":
                corners = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                self.pins.append((plain(name), use, words[index + 1], turn * db.Box(*corners)))


def placed_box(lef, design, master, x, y, orientation):
    width, height = lef.sizes[master]
    outline = db.Box(0, 0, to_dbu(width, design.units), to_dbu(height, design.units))
    turn = db.Trans(ORIENTATIONS[orientation], db.Vector(0, 0))
    turned = turn * outline
    return db.Trans(db.Vector(x, y) - turned.p1) * turn


def rgb(color):
    return int(color.lstrip("#"), 16)


def tint(color, share=0.5):
    channels = [(rgb(color) >> shift) & 0xff for shift in (16, 8, 0)]
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in channels)


def new_view():
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("text-visible", "true"),
                       ("text-color", TEXT_COLOR)):
        view.set_config(key, value)
    return view


def add_layer(view, layer, fill, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = rgb(fill)
    node.frame_color = rgb(frame or fill)
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


def text(shapes, string, x, y, size, rotation=db.DTrans.R0, halign=db.HAlign.HAlignLeft,
         valign=db.VAlign.VAlignBottom):
    label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


# UNIT OF EACH CELL
def assign_units(design, logic):
    """Cells with hierarchical names give their unit. Cells that synthesis named flat take, level by level, the
    unit most of their already assigned neighbours on signal nets have."""
    nets_of = collections.defaultdict(list)
    members = {}
    for net, connections in design.nets.items():
        cells = sorted({cell for cell, pin in connections if cell in logic and pin not in IGNORED_PINS})
        if 2 <= len(cells) <= MAX_VOTING_NET:
            members[net] = cells
            for cell in cells:
                nets_of[cell].append(net)

    unit = {cell: plain(cell).split(".")[0] for cell in logic if "." in cell}
    frontier = set(unit)
    levels = 0
    while frontier:
        candidates = {other for cell in frontier for net in nets_of[cell] for other in members[net]
                      if other not in unit}
        chosen = {}
        for cell in candidates:
            votes = collections.Counter(unit[other] for net in nets_of[cell] for other in members[net]
                                        if other in unit)
            chosen[cell] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        unit.update(chosen)
        frontier = set(chosen)
        levels += 1 if chosen else 0
    return unit, levels


def group_of(cell, unit):
    name = plain(cell)
    if "." in name:
        return unit[cell]
    if SYNTHESIZED.fullmatch(name):
        return unit.get(cell, "unassigned")
    if CLOCK_BUFFER.match(name):
        return "clock tree"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    return "repair buffers"


def pin_edge(die, box):
    center = box.center()
    distances = {"west": center.x - die.left, "east": die.right - center.x,
                 "south": center.y - die.bottom, "north": die.top - center.y}
    return min(distances, key=distances.get)


def pin_groups(names):
    """Buses and ports that share their leading words are labelled as one group, such as pix_in_*."""
    keys = {}
    for name in names:
        words = re.sub(r"\[\d+\]$", "", name).split("_")
        keys[name] = "_".join(words[:2 if len(words) > 2 else 1]) + "_*" if len(words) > 1 else words[0]
    members = collections.defaultdict(set)
    for name, key in keys.items():
        members[key].add(name)
    return {name: key if len(members[key]) > 1 else name for name, key in keys.items()}


# UNIT PICTURE
def draw_units(design, lef, layout, top, logic):
    unit, levels = assign_units(design, logic)
    units = sorted({plain(name).split(".")[0] for name in logic if "." in plain(name)})
    if len(units) > len(UNIT_COLORS):
        sys.exit(f"{len(units)} units and only {len(UNIT_COLORS)} colours")
    colors = dict(zip(units, UNIT_COLORS))
    colors.update({"hold buffers": HOLD_COLOR, "repair buffers": REPAIR_COLOR, "clock tree": CLOCK_COLOR,
                   "unassigned": UNASSIGNED_COLOR})

    number_of = {group: 100 + index for index, group in enumerate(colors)}
    counts = collections.Counter()
    inferred = 0
    for name, master, x, y, orientation in design.components:
        if name not in logic:
            continue
        group = group_of(name, unit)
        counts[group] += 1
        inferred += SYNTHESIZED.fullmatch(plain(name)) is not None and group in units
        width, height = lef.sizes[master]
        box = placed_box(lef, design, master, x, y, orientation) * db.Box(
            0, 0, to_dbu(width, design.units), to_dbu(height, design.units))
        top.shapes(layout.layer(number_of[group], 0)).insert(box)
    synthesized = sum(1 for name in logic if SYNTHESIZED.fullmatch(plain(name)))
    print(f"PICTURE cells {len(logic)}, flat synthesized {synthesized}, given a unit {inferred} "
          f"in {levels} levels, unassigned {counts['unassigned']}")

    under = [(2, "#f3f3f3", "#b0b0b0", 1)] + [(number_of[group], colors[group], None, 1) for group in colors]
    entries = []
    for group in colors:
        if counts[group]:
            cells = "cell" if counts[group] == 1 else "cells"
            entries.append((number_of[group], f"{group} ({counts[group]:,} {cells})"))
    notes = ["Synthesized cells with flat names take the unit of the cells they connect to.",
             "Macros are outlined with their pin edge in red. Power grid, routing, fillers, decaps and taps "
             "are not drawn."]
    return under, [], entries, 4, notes


# SPARE PICTURE
# Spare cells are named GROUP_NN and the ECO's own gates by ECO_PATTERN. Each group is framed and numbered, since
# its cells are a few um wide.
def draw_spares(design, lef, layout, top, logic, spare_pattern, eco_pattern, eco_cells=(), eco_nets=()):
    spare, eco = re.compile(spare_pattern), re.compile(eco_pattern)
    eco_cells = set(eco_cells)
    layers = {"other": 100, "spare": 101, "eco": 102}
    groups = collections.defaultdict(db.Box)
    counts = collections.Counter()
    for name, master, x, y, orientation in design.components:
        if name not in logic:
            continue
        width, height = lef.sizes[master]
        box = placed_box(lef, design, master, x, y, orientation) * db.Box(
            0, 0, to_dbu(width, design.units), to_dbu(height, design.units))
        found = spare.match(plain(name))
        kind = "eco" if plain(name) in eco_cells or eco.match(plain(name)) else "spare" if found else "other"
        if found:
            groups[found.group(1)] += box
        counts[kind] += 1
        top.shapes(layout.layer(layers[kind], 0)).insert(box)
        if kind == "eco" and eco_cells:
            # A used spare is a few um wide: a ring around it shows where it is.
            ring = box.enlarged(3 * design.units, 3 * design.units)
            top.shapes(layout.layer(105, 0)).insert(db.Region(ring) - db.Region(ring.enlarged(-design.units // 2,
                                                                                               -design.units // 2)))
    if not groups:
        sys.exit(f"no cell matches {spare_pattern}")
    missing = sorted(eco_cells - {plain(name) for name, *_ in design.components})
    if missing:
        sys.exit(f"ECO cells not in the layout: {' '.join(missing)}")
    wire_count = 0
    for net in eco_nets:
        paths = next((paths for name, paths in design.wires.items() if plain(name) == net), None)
        if not paths:
            sys.exit(f"ECO net {net} has no routed wire in the layout")
        for path in paths:
            points = [db.Point(x, y) for x, y in path]
            if len(points) > 1:
                top.shapes(layout.layer(106, 0)).insert(db.Path(points, design.units * 6 // 10))
                wire_count += 1
    um = 1.0 / design.units
    frame_layer, label_layer = layout.layer(103, 0), layout.layer(104, 0)
    margin = design.units
    for group, box in sorted(groups.items()):
        outer = box.enlarged(margin, margin)
        top.shapes(frame_layer).insert(db.Region(outer) - db.Region(outer.enlarged(-margin // 3, -margin // 3)))
        text(top.shapes(label_layer), group, outer.right * um + 0.4, outer.center().y * um, 2.0,
             valign=db.VAlign.VAlignCenter)
    print(f"PICTURE spare cells {counts['spare']} in {len(groups)} groups, ECO gates {counts['eco']}")
    under = [(2, "#f3f3f3", "#b0b0b0", 1), (100, FAINT_CELL_COLOR, None, 1)]
    over = [(101, SPARE_COLOR, None, 1), (106, ECO_NET_COLOR, None, 1), (102, ECO_GATE_COLOR, None, 1),
            (105, ECO_GATE_COLOR, None, 1), (103, TEXT_COLOR, None, 1), (104, "#ffffff", None, 1)]
    entries = [(101, f"spare cells ({counts['spare']:,} unused in {len(groups)} groups, framed and numbered)")]
    if eco_cells:
        entries.append((102, f"spare cells that the ECO connects ({counts['eco']}, ringed)"))
    elif counts["eco"]:
        entries.append((102, f"SRAM enable gates of the ECO ({counts['eco']} cells)"))
    if eco_nets:
        entries.append((106, f"routed wires of the {len(eco_nets)} nets that the ECO connects ({wire_count} segments)"))
    entries.append((100, f"other cells ({counts['other']:,})"))
    notes = ["Macros are outlined with their pin edge in red. Power grid, routing, fillers, decaps and taps "
             "are not drawn."]
    return under, over, entries, 2, notes


# CLOCK TREE PICTURE
def is_tree_cell(name, master):
    return TREE_BUFFER.match(plain(name)) is not None or CLOCK_GATE.match(master) is not None


def trace_clock_tree(design, lef, masters, port):
    """Levels of the tree cells, breadth first from the port, which is driver None."""
    root = design.pin_nets.get(port)
    if root is None or not design.nets.get(root):
        sys.exit(f"clock tree: no net with loads on the {port} pin, so the tree cannot be traced")
    output_net = {}
    for net, connections in design.nets.items():
        for cell, pin in connections:
            if pin in lef.outputs[masters[cell]] and is_tree_cell(cell, masters[cell]):
                output_net[cell] = net

    level = {}
    children = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    dummies = 0
    frontier = [(None, root)]
    depth = 0
    while frontier:
        depth += 1
        following = []
        for driver, net in frontier:
            for cell, pin in design.nets[net]:
                master = masters[cell]
                if pin in lef.outputs[master]:
                    continue
                if is_tree_cell(cell, master):
                    if cell in level:
                        sys.exit(f"clock tree: {plain(cell)} is reached twice, the second time from net {net}")
                    if CLOCK_GATE.match(master) and pin != GATE_CLOCK_PIN:
                        sys.exit(f"clock tree: net {net} reaches clock gate {plain(cell)} on pin {pin}")
                    level[cell] = depth
                    children[driver].append(cell)
                    if cell in output_net:
                        following.append((cell, output_net[cell]))
                elif pin in REGISTER_CLOCK_PINS:
                    registers[driver].append((cell, pin))
                elif DUMMY_LOAD.match(plain(cell)):
                    dummies += 1
                else:
                    sys.exit(f"clock tree: net {net} reaches {plain(cell)} on pin {pin}, which is neither a tree "
                             f"cell nor a register clock pin")
        frontier = following
    if not registers:
        sys.exit(f"clock tree: no register clock pin is reached from the {port} pin")
    return level, children, registers, dummies


KINDS = ("buffer", "clock gate", "SRAM tap")


def kind_of(name, master, sram_drivers):
    if name in sram_drivers:
        return "SRAM tap"
    return "clock gate" if CLOCK_GATE.match(master) else "buffer"


def draw_clock_tree(design, lef, layout, top, logic, port):
    um = 1.0 / design.units
    masters = {name: master for name, master, *_ in design.components}
    level, children, registers, dummies = trace_clock_tree(design, lef, masters, port)
    depth = max(level.values())
    if depth > len(LEVEL_COLORS):
        sys.exit(f"clock tree of {depth} levels and only {len(LEVEL_COLORS)} colours")
    stray = sorted(plain(name) for name in logic if is_tree_cell(name, masters[name]) and name not in level)

    # Other cells
    places = {}
    cell_layer = layout.layer(40, 0)
    for name, master, x, y, orientation in design.components:
        if PHYSICAL_CELL.match(master):
            continue
        width, height = lef.sizes[master]
        places[name] = placed_box(lef, design, master, x, y, orientation)
        if name in logic and name not in level:
            box = places[name] * db.Box(0, 0, to_dbu(width, design.units), to_dbu(height, design.units))
            top.shapes(cell_layer).insert(box)

    def point(cell, pin=None):
        if cell is None:
            box = next((box for name, _, _, box in design.pins if name == port), None)
            if box is None:
                sys.exit(f"clock tree: the {port} pin is not placed")
            return db.DPoint(box.center().x * um, box.center().y * um)
        master = masters[cell]
        if pin in lef.named_pin_boxes[master]:
            return places[cell] * lef.named_pin_boxes[master][pin].to_itype(layout.dbu).center() * um
        width, height = lef.sizes[master]
        return (places[cell] * db.Box(0, 0, to_dbu(width, design.units),
                                      to_dbu(height, design.units))).center() * um

    def line(number, start, end, width):
        top.shapes(layout.layer(number, 0)).insert(db.DPath([start, end], width).to_itype(layout.dbu))

    # Drive lines
    for driver, cells in children.items():
        start = point(driver)
        number = 300 + (level[driver] if driver else 0)
        width = max(0.2, 1.0 - 0.16 * (level[driver] if driver else 0))
        for cell in cells:
            line(number, start, point(cell), width)

    # Thousands of flop drive lines would hide the tree: a leaf net is drawn as the bounding box of its flop clock
    # pins instead, with one line from the driver to the box centre. SRAM clock pins get a drive line each.
    for driver, loads in registers.items():
        depth_of_driver = level[driver] if driver else 0
        bounds = db.DBox()
        for cell, pin in loads:
            if masters[cell] in lef.blocks:
                line(300 + depth_of_driver, point(driver), point(cell, pin), 0.3)
            else:
                bounds += point(cell, pin)
        if bounds.empty():
            continue
        corners = [bounds.p1, db.DPoint(bounds.left, bounds.top), bounds.p2, db.DPoint(bounds.right, bounds.bottom),
                   bounds.p1]
        top.shapes(layout.layer(200 + depth_of_driver, 0)).insert(db.DPath(corners, 0.15).to_itype(layout.dbu))
        line(200 + depth_of_driver, point(driver), bounds.center(), 0.12)

    # Tree cell marks
    counts = collections.defaultdict(collections.Counter)
    sram_drivers = {driver for driver, loads in registers.items() if any(masters[cell] in lef.blocks for cell, _ in loads)}
    for cell, depth_of_cell in level.items():
        kind = kind_of(cell, masters[cell], sram_drivers)
        counts[depth_of_cell][kind] += 1
        center = point(cell)
        shapes = top.shapes(layout.layer(400 + depth_of_cell, 0))
        half = max(0.45, 1.4 - 0.2 * (depth_of_cell - 1))
        if kind == "clock gate":
            corners = [(0, -half), (half, 0), (0, half), (-half, 0)]
            shapes.insert(db.DPolygon([center + db.DVector(x, y) for x, y in corners]).to_itype(layout.dbu))
        else:
            half = max(half, 1.3) if kind == "SRAM tap" else half
            box = db.DBox(center.x - half, center.y - half, center.x + half, center.y + half).to_itype(layout.dbu)
            shapes.insert(box)
            if kind == "SRAM tap":
                frame = design.units // 4
                top.shapes(layout.layer(50, 0)).insert(db.Region(box) - db.Region(box.enlarged(-frame, -frame)))

    per_driver = sorted(len(loads) for loads in registers.values())
    srams = sum(1 for loads in registers.values() for cell, _ in loads if masters[cell] in lef.blocks)
    flops = sum(per_driver) - srams
    median = statistics.median(per_driver)
    for depth_of_cell in sorted(counts):
        print(f"PICTURE clock tree level {depth_of_cell}: " +
              ", ".join(f"{kind} {counts[depth_of_cell][kind]}" for kind in KINDS if counts[depth_of_cell][kind]))
    print(f"PICTURE clock tree {len(level)} cells in {depth} levels, {len(per_driver)} leaf drivers, registers per "
          f"leaf driver min {per_driver[0]} median {median:g} max {per_driver[-1]}, flops {flops}, SRAMs {srams}, "
          f"dummy loads {dummies}, tree cells not reached {len(stray)}")
    if stray:
        print(f"PICTURE tree cells not reached from {port}: {' '.join(stray[:20])}")

    under = [(40, FAINT_CELL_COLOR, None, 1)]
    over = [(200 + index, tint(LEVEL_COLORS[index - 1] if index else CLOCK_COLOR), None, 1)
            for index in range(depth + 1)]
    over += [(300 + index, LEVEL_COLORS[index - 1] if index else CLOCK_COLOR, None, 1)
             for index in range(depth, -1, -1)]
    over += [(400 + index, LEVEL_COLORS[index - 1], None, 1) for index in range(depth, 0, -1)]
    over += [(50, "#000000", None, 1)]
    entries = []
    for depth_of_cell in sorted(counts):
        kinds = ", ".join(f"{counts[depth_of_cell][kind]:,} {kind}{'s' if counts[depth_of_cell][kind] > 1 else ''}"
                          for kind in KINDS if counts[depth_of_cell][kind])
        entries.append((400 + depth_of_cell, f"level {depth_of_cell}: {kinds}"))
    notes = [f"{len(level):,} tree cells in {depth} levels from the {port} pin, driving {flops:,} flops and "
             f"{srams} SRAMs from {len(per_driver)} leaf drivers.",
             f"Registers per leaf driver: min {per_driver[0]}, median {median:g}, max {per_driver[-1]}.",
             "Buffers are squares, clock gates diamonds and SRAM clock taps framed squares, coloured by level.",
             "Lines run from each tree cell to the tree cells it drives, in the colour of the driver's level.",
             "Each leaf net is outlined by the bounding box of its flop clock pins. Other cells are grey."]
    if stray:
        notes.append(f"{len(stray)} tree cells are not reached from the {port} pin and are drawn grey.")
    return under, over, entries, 3, notes


def main():
    parser = argparse.ArgumentParser(description="Draws a placed or routed DEF with its cells coloured by unit, "
                                                 "or its clock tree.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="", help="first line under the layout")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--clock-tree", action="store_true", help="draw the clock tree by level instead of units")
    parser.add_argument("--clock-port", default="clk", help="root of the clock tree")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="draw the spare cells, whose names match PATTERN with the group as its first group")
    parser.add_argument("--eco-cells", default=r"scan_hold_", help="names of the ECO's own gates, with --spares")
    parser.add_argument("--eco-list", metavar="FILE",
                        help="with --spares, a table whose lines 'cell NAME' and 'net NAME' mark the spare cells that "
                             "a metal-only ECO connects and the nets whose wires it routes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    eco_cells, eco_nets = [], []
    if args.eco_list:
        with open(args.eco_list) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) < 2 or fields[0] not in ("cell", "net"):
                    sys.exit(f"{args.eco_list}:{number}: expected 'cell NAME' or 'net NAME'")
                (eco_cells if fields[0] == "cell" else eco_nets).append(fields[1])
        if not eco_cells:
            sys.exit(f"{args.eco_list}: no ECO cell")

    lef = Lef(args.lef)
    design = Def(args.def_file, lef, eco_nets)
    missing = sorted({master for _, master, *_ in design.components if master not in lef.sizes})
    if missing:
        sys.exit(f"masters without a LEF size: {' '.join(missing[:20])}")

    macros = [item for item in design.components if item[1] in lef.blocks]
    logic = {name for name, master, *_ in design.components
             if master not in lef.blocks and not PHYSICAL_CELL.match(master)}

    # CELLS
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("picture")
    if args.clock_tree:
        under, over, entries, columns, notes = draw_clock_tree(design, lef, layout, top, logic, args.clock_port)
    elif args.spares:
        under, over, entries, columns, notes = draw_spares(design, lef, layout, top, logic, args.spares,
                                                           args.eco_cells, eco_cells, eco_nets)
    else:
        under, over, entries, columns, notes = draw_units(design, lef, layout, top, logic)

    # OUTLINES AND MACROS
    die_layer, core_layer = layout.layer(1, 0), layout.layer(2, 0)
    macro_layer, macro_pin_layer, label_layer = layout.layer(10, 0), layout.layer(11, 0), layout.layer(12, 0)
    ring = design.units * 3 // 10
    top.shapes(die_layer).insert(db.Region(design.die) - db.Region(design.die.enlarged(-ring, -ring)))
    top.shapes(core_layer).insert(design.rows)
    um = 1.0 / design.units
    for name, master, x, y, orientation in macros:
        width, height = lef.sizes[master]
        place = placed_box(lef, design, master, x, y, orientation)
        box = place * db.Box(0, 0, to_dbu(width, design.units), to_dbu(height, design.units))
        top.shapes(macro_layer).insert(box)
        pins = db.DBox()
        for pin in lef.pin_boxes[master]:
            pins += pin
        if not pins.empty():
            # The pins are a few nm deep: draw the pin edge as a band inside the macro.
            band = db.DBox(pins.left, pins.bottom, pins.left + 1.2, pins.top) if pins.width() < pins.height() \
                else db.DBox(pins.left, pins.bottom, pins.right, pins.bottom + 1.2)
            top.shapes(macro_pin_layer).insert(place * band.to_itype(layout.dbu))
        center = box.center()
        text(top.shapes(label_layer), plain(name), center.x * um, center.y * um, 2.0, db.DTrans.R90,
             db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # PINS
    die = design.die
    pin_layer = layout.layer(20, 0)
    marker = 2 * design.units
    signal_pins = [pin for pin in design.pins if pin[1] not in ("POWER", "GROUND")
                   and (pin[0] == args.clock_port or not args.clock_tree)]
    group = pin_groups({pin[0] for pin in signal_pins})
    along_edge = collections.defaultdict(list)
    for name, use, layer, box in signal_pins:
        edge = pin_edge(die, box)
        half = max(box.width(), box.height(), 300) // 2
        center = box.center()
        if edge in ("west", "east"):
            inside = die.left if edge == "west" else die.right - marker // 2
            mark = db.Box(inside, center.y - half, inside + marker // 2, center.y + half)
            outside = die.left - marker if edge == "west" else die.right
            mark += db.Box(outside, center.y - half, outside + marker, center.y + half)
            along_edge[edge].append((center.y, group[name]))
        else:
            inside = die.bottom if edge == "south" else die.top - marker // 2
            mark = db.Box(center.x - half, inside, center.x + half, inside + marker // 2)
            outside = die.bottom - marker if edge == "south" else die.top
            mark += db.Box(center.x - half, outside, center.x + half, outside + marker)
            along_edge[edge].append((center.x, group[name]))
        top.shapes(pin_layer).insert(mark)

    # Pins closer than 12 um along an edge share one label.
    pin_text_layer = layout.layer(21, 0)
    for edge, pins in along_edge.items():
        pins.sort()
        clusters = [[pins[0]]]
        for pin in pins[1:]:
            if pin[0] - clusters[-1][-1][0] > 12 * design.units:
                clusters.append([])
            clusters[-1].append(pin)
        for cluster in clusters:
            label = ", ".join(sorted({name for _, name in cluster}))
            middle = (cluster[0][0] + cluster[-1][0]) / 2 * um
            shapes = top.shapes(pin_text_layer)
            if edge == "west":
                text(shapes, label, die.left * um - 3, middle, 2.4, db.DTrans.R90,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
            elif edge == "east":
                text(shapes, label, die.right * um + 3, middle, 2.4, db.DTrans.R90,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
            elif edge == "south":
                text(shapes, label, middle, die.bottom * um - 3, 2.4,
                     halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignTop)
            else:
                text(shapes, label, middle, die.top * um + 3, 2.4,
                     halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignBottom)

    # LEGEND
    legend_layer = layout.layer(30, 0)
    left, bottom, right = die.left * um, die.bottom * um, die.right * um
    # Labels are about 0.85 of the text size wide a character: take fewer columns where the longest would run into
    # the next one.
    longest = max((len(label) for _, label in entries), default=0)
    columns = max(1, min(columns, int((right - left) // (4.5 + 0.85 * 2.4 * longest + 3))))
    entry_width = (right - left) / columns
    for index, (number, label) in enumerate(entries):
        x = left + entry_width * (index % columns)
        y = bottom - 13 - 5 * (index // columns)
        top.shapes(layout.layer(number, 0)).insert(db.DBox(x, y - 1.6, x + 3.2, y + 1.6).to_itype(layout.dbu))
        text(top.shapes(legend_layer), label, x + 4.5, y, 2.4, valign=db.VAlign.VAlignCenter)
    with open(args.def_file, "rb") as file:
        layout_digest = hashlib.sha256(file.read()).hexdigest()
    notes = [args.title, f"Layout {os.path.normpath(args.def_file)} (sha256 {layout_digest[:12]})."] + notes
    y = bottom - 13 - 5 * ((len(entries) + columns - 1) // columns) - 1
    for index, note in enumerate(line for line in notes if line):
        text(top.shapes(legend_layer), note, left, y - 4.2 * index, 2.6 if index == 0 and args.title else 2.2,
             valign=db.VAlign.VAlignCenter)
    y -= 4.2 * (len([line for line in notes if line]) - 1)

    # The text's origin is drawn in the frame colour of its layer, so text layers have a white frame and the
    # scale bar a layer of its own.
    bar = 20
    top.shapes(layout.layer(31, 0)).insert(db.DBox(right - bar, y - 0.5, right, y + 0.5).to_itype(layout.dbu))
    text(top.shapes(legend_layer), f"{bar} um", right - bar / 2, y + 1.5, 2.2,
         halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignBottom)

    # DRAWING
    view = new_view()
    view.show_layout(layout, False)
    view.max_hier()
    # show_layout lists every layer in default colours: start from an empty list.
    view.clear_layers()
    for number, fill, frame, width in under:
        add_layer(view, number, fill, frame, width)
    add_layer(view, 10, "#ffffff", "#303030", width=2)
    add_layer(view, 11, tint(PIN_COLOR, 0.6) if args.clock_tree else PIN_COLOR)
    add_layer(view, 12, "#ffffff")
    for number, fill, frame, width in over:
        add_layer(view, number, fill, frame, width)
    add_layer(view, 1, FAINT_DIE_COLOR if args.clock_tree else "#000000")
    add_layer(view, 20, PIN_COLOR)
    add_layer(view, 21, "#ffffff")
    add_layer(view, 30, "#ffffff")
    add_layer(view, 31, TEXT_COLOR)

    frame = db.DBox(left - 8, y - 4, right + 8, die.top * um + 8)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, frame, False)
    print(f"PICTURE {args.output} {args.width} x {height}")


if __name__ == "__main__":
    main()
