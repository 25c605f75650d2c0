#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


# PARSER
# A Liberty file is groups (name (arguments) { ... }), simple attributes (name : value ;) and complex attributes
# (name (arguments) ;). Comments and line continuations are dropped first. ASAP7's cell libraries leave the
# semicolon off some simple attributes (area), so one is added at the end of such a line.
def parse(path):
    text = gzip.open(path, "rt").read() if str(path).endswith(".gz") else Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                items.append(("attribute", name, " ".join(value)))
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner = body()
                    position += 1
                    items.append(("group", name, values, inner))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append(("complex", name, values))
            else:
                raise LibertyError(f"{path}: cannot read near {' '.join(tokens[position - 3:position + 3])}")
        return items

    try:
        return body()
    except IndexError:
        raise LibertyError(f"{path}: ends inside a group")


def attributes(items):
    return {item[1]: item[2] for item in items if item[0] == "attribute"}


def table_axes(items):
    axes = {}
    for item in items:
        if item[0] == "complex" and item[1] in ("index_1", "index_2"):
            axes[item[1]] = [float(number) for number in item[2][0].split(",")]
    return [axes[name] for name in ("index_1", "index_2") if name in axes]


# INTERPOLATION
# The model writer picks each table's load points, so the same arc can come with other indexes. Such a table is
# read at the reference's points, linearly between its own and beyond its ends.
def segment(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((index for index, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(values, axes, point):
    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = segment(axes[0], point[0])
        return values[low] + share * (values[high] - values[low])
    columns = len(axes[1])
    row_low, row_high, row_share = segment(axes[0], point[0])
    column_low, column_high, column_share = segment(axes[1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def grid(axes):
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(value,) for value in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


# ARCS
# Every timing table of every pin, keyed by pin, related pin, timing type and sense, condition and table name.
def arcs(path):
    library = [item for item in parse(path) if item[0] == "group" and item[1] == "library"]
    if len(library) != 1:
        raise LibertyError(f"{path}: expected one library group")
    cells = [item for item in library[0][3] if item[0] == "group" and item[1] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell, found {len(cells)}")
    found = {}
    capacitance = {}
    templates = {}
    for item in library[0][3]:
        if item[0] == "group" and item[1] == "lu_table_template":
            templates[item[2][0]] = table_axes(item[3])

    def pins(items, prefix=""):
        for item in items:
            if item[0] != "group":
                continue
            if item[1] == "bus":
                pins(item[3], item[2][0])
            elif item[1] == "pin":
                name = item[2][0]
                pin_attributes = attributes(item[3])
                if "capacitance" in pin_attributes:
                    capacitance[name] = float(pin_attributes["capacitance"])
                for timing in item[3]:
                    if timing[0] != "group" or timing[1] != "timing":
                        continue
                    keys = attributes(timing[3])
                    arc = (name, keys.get("related_pin", "-"), keys.get("timing_type", "combinational"),
                           keys.get("timing_sense", "-"), keys.get("sdf_cond", "-"))
                    for table in timing[3]:
                        if table[0] == "group" and table[1] in TABLES:
                            values = [complex_item[2] for complex_item in table[3]
                                      if complex_item[0] == "complex" and complex_item[1] == "values"]
                            numbers = [float(number) for row in (values[0] if values else []) for number in
                                       row.split(",")]
                            axes = templates.get(table[2][0], []) if table[2] else []
                            own = table_axes(table[3])
                            indexes = own or axes
                            key = arc + (table[1],)
                            if key in found:
                                raise LibertyError(f"{path}: arc {key} twice")
                            found[key] = (numbers, indexes)
    pins(cells[0][3])
    if not found:
        raise LibertyError(f"{path}: no timing tables")
    return found, capacitance


# EXPLAINED ARCS
# Tab-separated: corner, arc as this script prints it, largest change allowed, reason.
def read_explained(path, corner):
    explained = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[3].strip():
            raise LibertyError(f"{path}:{number}: expected corner, arc, bound and reason")
        if fields[0] == corner:
            explained[fields[1]] = float(fields[2])
    return explained


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two single-cell Liberty models.")
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest allowed change of a table value")
    parser.add_argument("--list", type=int, default=10, help="arcs to print, largest change first")
    parser.add_argument("--explained", help="table of arcs allowed to move more, each up to its bound, with a reason")
    parser.add_argument("--corner", default="", help="the corner's name in the --explained table")
    arguments = parser.parse_args()

    try:
        before, before_caps = arcs(arguments.reference)
        after, after_caps = arcs(arguments.model)
        explained = read_explained(arguments.explained, arguments.corner) if arguments.explained else {}
    except (LibertyError, OSError, ValueError) as error:
        print(f"LIBERTY FAIL {error}")
        return 1

    problems = []
    for key in sorted(set(before) ^ set(after)):
        problems.append(f"{'/'.join(key)} only in {'the reference' if key in before else 'the model'}")
    changes = []
    reread = 0
    for key in sorted(set(before) & set(after)):
        (old, old_axes), (new, new_axes) = before[key], after[key]
        if len(old_axes) != len(new_axes) or len(old) != len(grid(old_axes)) or len(new) != len(grid(new_axes)):
            problems.append(f"{'/'.join(key)}: the table's shape does not match its indexes")
            continue
        if old_axes == new_axes:
            change = max((abs(a - b) for a, b in zip(old, new)), default=0.0)
        else:
            reread += 1
            change = max(abs(value - lookup(new, new_axes, point)) for value, point in zip(old, grid(old_axes)))
        changes.append((change, key))
    changes.sort(key=lambda item: (-item[0], item[1]))
    for change, key in changes[:arguments.list]:
        print(f"LIBERTY arc {'/'.join(key)}: largest change {change:.3f}")
    over = [(change, key) for change, key in changes if change > arguments.tolerance]
    used = set()
    for change, key in over:
        arc = "/".join(key)
        if arc in explained and change <= explained[arc]:
            used.add(arc)
            print(f"LIBERTY explained {arc}: changed by {change:.3f}, listed up to {explained[arc]}")
        else:
            problems.append(f"{arc} changed by {change:.3f}, over {explained.get(arc, arguments.tolerance)}")
    for arc in sorted(set(explained) - used):
        problems.append(f"{arc} is listed as explained but moved no more than {arguments.tolerance}")
    cap_changes = sorted(((abs(before_caps[pin] - after_caps[pin]), pin) for pin in set(before_caps) & set(after_caps)),
                         reverse=True)
    if cap_changes:
        print(f"LIBERTY pin capacitance: largest change {cap_changes[0][0]:.4f} on {cap_changes[0][1]}")
    largest = changes[0] if changes else (0.0, ("none",))
    print(f"LIBERTY {len(changes)} tables compared ({reread} with other indexes, read at the reference's points), "
          f"largest change {largest[0]:.3f} on {'/'.join(largest[1])}")
    if problems:
        for problem in problems[:20]:
            print(f"LIBERTY problem {problem}")
        print(f"LIBERTY FAIL {len(problems)} problems")
        return 1
    print(f"LIBERTY PASS every table within {arguments.tolerance} or its listed bound ({len(used)} listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
