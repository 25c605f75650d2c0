#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north")


class AbstractError(Exception):
    pass


def grid(value):
    return round(value * 1000)                   # nm, the LEF's database unit


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# TECHNOLOGY
def read_tech(path):
    layers = []
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"] and name not in dict(layers):
            layers.append((name, words[1]))
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers


def used_layers(obstructed, layers):
    """The writer's occupied layers, the cut layers between two of them, and the base layers under the cells."""
    used = set(obstructed)
    kinds = dict(layers)
    order = [name for name, _ in layers]
    if any(kinds[name] in ("IMPLANT", "ROUTING") for name in obstructed):
        used |= {name for name, kind in layers if kind == "MASTERSLICE"}
    for position, (name, kind) in enumerate(layers):
        if kind != "CUT":
            continue
        below = next((order[i] for i in range(position - 1, -1, -1) if kinds[order[i]] in ("ROUTING", "MASTERSLICE")), None)
        above = next((order[i] for i in range(position + 1, len(order)) if kinds[order[i]] == "ROUTING"), None)
        if below in used and above in used:
            used.add(name)
    return [name for name in order if name in used]


# ABSTRACT
def read_abstract(path):
    lines = Path(path).read_text().splitlines()
    size = obs_start = obs_end = None
    pins, obstructed = {}, []
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            size = (grid(float(words[1])), grid(float(words[3])))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[:1] == ["USE"]:
            pins[pin]["use"] = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            pins[pin]["rects"].append((layer, tuple(grid(float(value)) for value in words[1:5])))
        elif pin and words == ["END", pin]:
            pin = None
        elif words == ["OBS"]:
            obs_start = number
        elif obs_start is not None and obs_end is None and words[:1] == ["LAYER"]:
            obstructed.append(words[1])
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
    if size is None or obs_start is None or obs_end is None or not pins:
        raise AbstractError(f"{path}: no SIZE, OBS or PIN")
    return lines, size, pins, obstructed, (obs_start, obs_end)


def side_of(rect, size):
    x1, y1, x2, y2 = rect
    touching = [side for side, on in zip(SIDES, (x1 == 0, x2 == size[0], y1 == 0, y2 == size[1])) if on]
    return touching[0] if len(touching) == 1 else None


def check_pins(pins, size, side_layers):
    faults, summary = [], defaultdict(int)
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            summary[("supply", pin["rects"][0][0], name)] += len(pin["rects"])
            continue
        sides = {side_of(rect, size) for _, rect in pin["rects"]}
        layers = {layer for layer, _ in pin["rects"]}
        if len(sides) != 1 or None in sides:
            faults.append(f"{name} does not sit on one edge of the die")
            continue
        side = sides.pop()
        if layers != {side_layers[side]}:
            faults.append(f"{name} is on {', '.join(sorted(layers))} at the {side} edge, not on {side_layers[side]}")
        base = name.split("[")[0]
        summary[(side, side_layers[side], base.rsplit("_", 1)[0] + "_*" if "_" in base else base)] += 1
    return faults, summary


# OBSTRUCTIONS
# Each layer is covered whole, pins included. The detailed router reaches pins on the die's edge through the cover,
# and a cover cut open by one pitch around each pin left the clock pin without an access point (DRT-0073).
def obstructions(size, layers):
    die = f"0 0 {microns(size[0])} {microns(size[1])}"
    body = ["  OBS"]
    for layer in layers:
        body += [f"    LAYER {layer} ;", f"     RECT  {die} ;"]
    body.append("  END")
    return body


def main():
    parser = argparse.ArgumentParser(description="Obstructions of a block's abstract on every layer that it uses.")
    parser.add_argument("abstract", help="the LEF that the layout tool wrote")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--horizontal-layer", required=True, help="pin layer of the west and east edges")
    parser.add_argument("--vertical-layer", required=True, help="pin layer of the south and north edges")
    parser.add_argument("--header", required=True, help="first line of the written file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers = read_tech(args.tech_lef)
        lines, size, pins, obstructed, (start, end) = read_abstract(args.abstract)
        side_layers = {"west": args.horizontal_layer, "east": args.horizontal_layer,
                       "south": args.vertical_layer, "north": args.vertical_layer}
        faults, summary = check_pins(pins, size, side_layers)
        if faults:
            raise AbstractError("; ".join(faults[:10]))
        used = used_layers(obstructed, layers)
        body = obstructions(size, used)
    except (AbstractError, OSError, KeyError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    head = lines[1:start] if lines[0].startswith("#") else lines[:start]
    Path(args.output).write_text("\n".join([f"# {args.header}"] + head + body + lines[end + 1:]) + "\n")
    for (side, layer, group), count in sorted(summary.items()):
        print(f"ABSTRACT pins {side:<6} {layer:<4} {group:<14} {count}")
    added = [layer for layer in used if layer not in obstructed]
    print(f"ABSTRACT obstructions on {len(used)} layers ({', '.join(used)}); added {', '.join(added) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
