#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SIDES = ("west", "north", "east", "south", "over the die")

# Orientation of a pin's shapes about its placement point, as in DEF.
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


# READING
def statements(path):
    """Units, die box and the PINS section's statements as token lists."""
    units = die = None
    in_pins = False
    declared = None
    current, found = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if current:
                    raise DefError(f"{path}:{number}: pin statement not closed by ';'")
                break
            for word in words:
                if word.endswith(";") and word != ";":
                    current.append(word[:-1])
                    word = ";"
                if word == ";":
                    if current:
                        found.append((number, current))
                    current = []
                else:
                    current.append(word)
        else:
            raise DefError(f"{path}: no PINS section" if not in_pins else f"{path}: PINS section has no END PINS")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA ahead of PINS")
    if declared != len(found):
        raise DefError(f"{path}: PINS declares {declared} pins, the section holds {len(found)}")
    return units, die, found


def numbers(tokens, start, count):
    """The first count numbers from tokens[start:], and the index after them and their brackets."""
    values, index = [], start
    while len(values) < count and index < len(tokens):
        token = tokens[index]
        if re.fullmatch(r"-?\d+(\.\d+)?", token):
            values.append(float(token))
        elif token not in ("(", ")"):
            break
        index += 1
    if len(values) < count:
        raise DefError(f"expected {count} coordinates after {tokens[start - 1]}")
    while index < len(tokens) and tokens[index] == ")":
        index += 1
    return values, index


def read_pin(tokens):
    """Name, direction and the die coordinates of each shape, in database units."""
    if tokens[0] != "-":
        raise DefError(f"statement does not start with '-': {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "direction": "-", "shapes": []}
    ports, port = [], None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "PORT" or port is None and token in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            port = {"shapes": [], "place": None}
            ports.append(port)
            if token == "PORT":
                index += 1
                continue
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1].lower()
        elif token in ("LAYER", "POLYGON"):
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values, index = numbers(tokens, index, 4 if token == "LAYER" else 6)
            while token == "POLYGON" and index < len(tokens) and tokens[index] == "(":
                more, index = numbers(tokens, index, 2)
                values += more
            port["shapes"].append((layer, list(zip(values[0::2], values[1::2]))))
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            (x, y), index = numbers(tokens, index + 1, 2)
            orient = tokens[index]
            if orient not in ORIENT:
                raise DefError(f"pin {pin['name']}: unknown orientation {orient}")
            port["place"] = (x, y, orient)
        index += 1
    if not any(port["shapes"] for port in ports):
        raise DefError(f"pin {pin['name']} has no placed shape")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise DefError(f"pin {pin['name']} has no placement (PLACED, FIXED or COVER)")
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for layer, points in port["shapes"]:
            moved = [ORIENT[orient](px, py) for px, py in points]
            xs = [x + px for px, _ in moved]
            ys = [y + py for _, py in moved]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


# GROUPING
def side_of(box, die):
    x1, y1, x2, y2 = box
    touching = [side for side, on in zip(("west", "north", "east", "south"),
                                         (x1 <= die[0], y2 >= die[3], x2 >= die[2], y1 <= die[1])) if on]
    return touching[0] if len(touching) == 1 else SIDES[-1]


def split_bus(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def rows(pins, die, units):
    groups = defaultdict(list)
    for pin in pins:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        sides = sorted({side_of(box, die) for _, box in pin["shapes"]}, key=SIDES.index)
        base, index = split_bus(pin["name"])
        along_x = sides[0] in ("north", "south", SIDES[-1])
        centres = [((box[0] + box[2]) if along_x else (box[1] + box[3])) / 2 / units for _, box in pin["shapes"]]
        key = (base, pin["direction"], " and ".join(sides), " and ".join(layers), along_x)
        groups[key].append((index, min(centres), max(centres), len(centres)))

    table = []
    for (base, direction, side, layer, along_x), members in groups.items():
        members.sort(key=lambda member: (member[0] is None, member[0]))
        runs, start = [], 0
        for position in range(1, len(members) + 1):
            if (position == len(members) or members[position][0] is None
                    or members[position][0] != members[position - 1][0] + 1):
                runs.append(members[start:position])
                start = position
        for run in runs:
            low, high = min(member[1] for member in run), max(member[2] for member in run)
            axis = "x" if along_x else "y"
            position = f"{axis} {low:.2f}" if low == high else f"{axis} {low:.2f} to {high:.2f}"
            if run[0][0] is None:
                name = base
                shapes = sum(member[3] for member in run)
                if shapes > 1:
                    position += f", {shapes} shapes"
            elif len(run) == 1:
                name = f"{base}[{run[0][0]}]"
            else:
                name = f"{base}[{run[0][0]}:{run[-1][0]}]"
                steps = [second[1] - first[1] for first, second in zip(run, run[1:])]
                if all(step > 0 for step in steps):
                    position += ", in index order"
                elif all(step < 0 for step in steps):
                    position += ", in falling index order"
                else:
                    position += ", out of index order"
            table.append((SIDES.index(side.split(" and ")[0]), low, name, direction, side, layer, position))
    table.sort()
    return [row[2:] for row in table]


def main():
    parser = argparse.ArgumentParser(description="Pins of a DEF by side, layer and position, as an rst list-table.")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        units, die, found = statements(args.def_file)
        pins = []
        for number, tokens in found:
            try:
                pins.append(read_pin(tokens))
            except DefError as error:
                raise DefError(f"{args.def_file}:{number}: {error}")
    except (DefError, OSError, ValueError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - pins")
    for cell in ("direction", "side", "layer", "position (um)"):
        print(f"     - {cell}")
    for row in rows(pins, die, units):
        print(f"   * - `{row[0]}`")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
