#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import re
import sys
from pathlib import Path


# LIBERTY
def pin_directions(paths):
    directions = collections.defaultdict(dict)
    token = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            for found in token.finditer(file.read()):
                if found.group(1):
                    cell = found.group(1)
                elif found.group(2):
                    pin = found.group(2)
                elif cell and pin:
                    directions[cell][pin] = found.group(3)
    return directions


# NETLIST
# A flat gate-level netlist: ports, and every cell with its pins' nets. Escaped names lose their backslash.
def read_netlist(path, directions):
    text = Path(path).read_text()
    header = text.index(");")
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    cells = {}
    drivers = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for found in instance.finditer(text, header + 2):
        master, name, body = found.groups()
        if master in ("wire", "input", "output", "module", "assign"):
            continue
        if master not in directions:
            raise ValueError(f"{path}: no Liberty cell {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body, re.S):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} \n").split(",")]
                pins.update({f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
            else:
                pins[pin] = net.lstrip("\\").strip()
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin.split("[")[0]) == "output" or directions[master].get(pin) == "output":
                drivers[net] = (name, pin)
    if not cells:
        raise ValueError(f"{path}: no cells read")
    return cells, drivers, outputs


# CONES
# Each endpoint (a register, clock gate or macro input, or an output port) gets a hash of its fan-in cone. Leaves
# are ports and register outputs by name. Inner nets and cells go by their function alone, so the names that
# synthesis gives them do not count. The cell is taken whole, without its Vt, or without Vt and drive strength.
def cell_kind(master, level):
    if level == "master":
        return master
    master = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return master if level == "size" else re.sub(r"x\d+\w*$|xp\d+$", "", master)


def is_endpoint(master):
    return master.startswith(("DFF", "SDF", "ICG", "fakeram"))


def cone_hashes(netlist, directions, level):
    cells, drivers, outputs = netlist
    memo = {}

    def net_hash(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            driver = drivers.get(current)
            if driver is None or is_endpoint(cells[driver[0]][0]):
                memo[current] = f"port:{current}" if driver is None else f"reg:{driver[0]}/{driver[1]}"
                pending.pop()
                continue
            master, pins = cells[driver[0]]
            inputs = sorted((pin, value) for pin, value in pins.items() if directions[master].get(pin) != "output")
            missing = [value for _, value in inputs if value not in memo]
            if missing:
                pending.extend(missing)
                continue
            text = cell_kind(master, level) + "|" + "|".join(f"{pin}={memo[value]}" for pin, value in inputs)
            memo[current] = hashlib.sha1(text.encode()).hexdigest()[:16]
            pending.pop()
        return memo[net]

    ends = {}
    for name, (master, pins) in cells.items():
        if is_endpoint(master):
            for pin, net in pins.items():
                if directions[master].get(pin) != "output":
                    ends[f"{name}/{pin}"] = net_hash(net)
    for net in drivers:
        if net.split("[")[0] in outputs:
            ends[f"output {net}"] = net_hash(net)
    return ends


def family(endpoint):
    return re.sub(r"\[\d+\]", "[*]", endpoint.split("$")[0].split("/")[0])


def main():
    parser = argparse.ArgumentParser(description="Compare the fan-in cones of every endpoint of two netlists.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--listing", help="write every endpoint whose cone differs by function to this file")
    arguments = parser.parse_args()

    directions = pin_directions(arguments.liberty)
    sys.setrecursionlimit(10000)
    first = read_netlist(arguments.first, directions)
    second = read_netlist(arguments.second, directions)
    print(f"CONES cells: {len(first[0])} in {arguments.first}, {len(second[0])} in {arguments.second}")
    for level, label in (("master", "by master"), ("size", "by cell without Vt"), ("function", "by function")):
        one = cone_hashes(first, directions, level)
        other = cone_hashes(second, directions, level)
        if not one or not other:
            print("CONES no endpoint found")
            return 1
        unmatched = set(one) ^ set(other)
        differ = sorted(end for end in set(one) & set(other) if one[end] != other[end])
        families = collections.Counter(family(end) for end in differ)
        print(f"CONES {label}: {len(differ)} of {len(one)} endpoints differ, {len(unmatched)} in one netlist only")
        print("CONES   " + ", ".join(f"{name} {count}" for name, count in families.most_common(12)))
        if level == "function" and arguments.listing:
            Path(arguments.listing).write_text("".join(f"{end}\n" for end in differ))
    return 0


if __name__ == "__main__":
    sys.exit(main())
