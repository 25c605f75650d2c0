import argparse
import re
import sys


# Each signal pin's shapes in an abstract whose origin is the die's lower-left corner, one line a shape:
# name, layer and the rectangle in um.
def pin_shapes(path):
    text = open(path).read()
    shapes = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a shape before any layer")
                shapes.append((name, layer, *found.groups()))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="The signal pins' shapes of a LEF abstract.")
    parser.add_argument("lef")
    args = parser.parse_args()
    try:
        shapes = pin_shapes(args.lef)
    except (OSError, ValueError) as error:
        print(f"PINS FAIL {error}", file=sys.stderr)
        return 1
    if not shapes:
        print(f"PINS FAIL {args.lef}: no signal pin", file=sys.stderr)
        return 1
    for shape in shapes:
        print("\t".join(shape))
    return 0


if __name__ == "__main__":
    sys.exit(main())
