#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import numpy


def read_components(path):
    text = Path(path).read_text()
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)
    placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
    cells = [(found.group(1), found.group(2), int(found.group(3)), int(found.group(4)))
             for found in placed.finditer(text, start, end)]
    return cells, int(units)


# UNITS
# Flat synthesis keeps the unit's name on registers only. Every other logic cell joins the unit of the register
# nearest to it. The enable copies and the reset synchronizer's flops form units of their own, named enable and
# reset.
def plain(name):
    return name.replace("\\", "")


def unit_of(name, reached):
    for unit, patterns in reached.items():
        if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns):
            return unit
    found = re.match(r"(u_[a-z_]+)\.", plain(name))
    return found.group(1) if found else None


def assign_units(cells, skipped, reached):
    named = [(unit_of(name, reached), x, y) for name, master, x, y in cells
             if unit_of(name, reached) and not skipped(master)]
    unnamed = [(x, y) for name, master, x, y in cells if not unit_of(name, reached) and not skipped(master)]
    names = sorted({unit for unit, _, _ in named})
    anchor = numpy.array([(x, y) for _, x, y in named], dtype=float)
    anchor_unit = numpy.array([names.index(unit) for unit, _, _ in named])
    points = [numpy.array([(x, y) for unit, x, y in named if unit == name], dtype=float) for name in names]
    others = numpy.array(unnamed, dtype=float)
    for first in range(0, len(others), 2000):
        chunk = others[first:first + 2000]
        distance = ((chunk[:, None, :] - anchor[None, :, :]) ** 2).sum(axis=2)
        nearest = anchor_unit[distance.argmin(axis=1)]
        for index, name in enumerate(names):
            points[index] = numpy.vstack([points[index], chunk[nearest == index]])
    return dict(zip(names, points))


# GROUPS
# Groups are shared among the units by their cell count (largest remainder), at least one for every unit of
# MIN_UNIT_CELLS or more. Each unit's cells are split by k-means, started from evenly spaced quantiles along the
# unit's main axis so that the result is fixed for a given layout. A group sits on the unit's cell nearest to
# its cluster's centre.
def share(counts, total, minimum):
    eligible = {unit: count for unit, count in counts.items() if count >= minimum}
    if total < len(eligible):
        raise ValueError(f"{total} groups left for {len(eligible)} units")
    groups = {unit: 1 for unit in eligible}
    left = total - len(groups)
    whole = sum(eligible.values())
    quota = {unit: left * count / whole for unit, count in eligible.items()}
    for unit in eligible:
        groups[unit] += int(quota[unit])
    remainder = total - sum(groups.values())
    for unit in sorted(eligible, key=lambda unit: (int(quota[unit]) - quota[unit], unit))[:remainder]:
        groups[unit] += 1
    return groups


def clusters(points, count, rounds=30):
    axis = numpy.linalg.svd(points - points.mean(axis=0), full_matrices=False)[2][0]
    order = numpy.argsort((points - points.mean(axis=0)) @ axis, kind="stable")
    centres = points[order[[int((index + 0.5) * len(points) / count) for index in range(count)]]]
    for _ in range(rounds):
        label = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        centres = numpy.array([points[label == index].mean(axis=0) if (label == index).any() else centres[index]
                               for index in range(count)])
    sites = []
    for index, centre in enumerate(centres):
        members = points[label == index]
        nearest = members[((members - centre) ** 2).sum(axis=1).argmin()]
        sites.append((int(nearest[0]), int(nearest[1]), len(members)))
    return sites


# GROUPS WITHIN REACH
# The enable copies stand beside the loads of each unit, far apart, and the reset synchronizer stands by the rst_n
# pin, away from the units' groups. Each set is split by k-means over its own cells into the fewest groups that
# put every cell within the given reach of a group's site.
def sites_within(points, reach):
    for count in range(1, len(points) + 1):
        sites = clusters(points, count)
        centres = numpy.array([(x, y) for x, y, _ in sites], dtype=float)
        farthest = numpy.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).min(axis=1)).max()
        if farthest <= reach:
            return sites, farthest


def main():
    parser = argparse.ArgumentParser(description="Choose the sites of the spare-cell groups on a placed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--min-unit-cells", type=int, default=100)
    parser.add_argument("--enable", nargs="+", required=True, metavar="PATTERN",
                        help="name patterns of the enable copies, which get groups of their own")
    parser.add_argument("--reset", nargs="+", required=True, metavar="PATTERN",
                        help="name patterns of the reset synchronizer's flops, which get groups of their own")
    parser.add_argument("--reach", type=float, required=True, metavar="UM",
                        help="farthest an enable copy or reset flop may stand from the site of a group of its own")
    parser.add_argument("--skip", nargs="*", default=["FILLER", "DECAP", "TAPCELL", "fakeram"])
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells, units = read_components(arguments.def_file)
    if not cells:
        print(f"SPARE FAIL no placed components in {arguments.def_file}")
        return 1
    skipped = tuple(arguments.skip)
    reached = {"enable": arguments.enable, "reset": arguments.reset}
    by_unit = assign_units(cells, lambda master: master.startswith(skipped), reached)
    near = {}
    for unit, patterns in reached.items():
        points = numpy.array([(x, y) for name, master, x, y in cells
                              if unit_of(name, reached) == unit and not master.startswith(skipped)], dtype=float)
        if not len(points):
            print(f"SPARE FAIL no placed cell matches {' '.join(patterns)}")
            return 1
        near[unit] = sites_within(points, arguments.reach * units)
    counts = {unit: len(points) for unit, points in by_unit.items()}
    try:
        groups = share({unit: count for unit, count in counts.items() if unit not in reached},
                       arguments.groups - sum(len(sites) for sites, _ in near.values()), arguments.min_unit_cells)
    except ValueError as error:
        print(f"SPARE FAIL {error}")
        return 1
    for unit, (sites, _) in near.items():
        groups[unit] = len(sites)

    rows = ["group\tunit\tx\ty\tcells"]
    number = 0
    for unit in sorted(groups):
        for x, y, members in near[unit][0] if unit in near else clusters(by_unit[unit], groups[unit]):
            rows.append(f"{number}\t{unit}\t{x}\t{y}\t{members}")
            number += 1
        print(f"SPARE unit {unit}: {counts[unit]} cells, {groups[unit]} group{'s' if groups[unit] > 1 else ''}")
    for unit, (_, farthest) in near.items():
        print(f"SPARE {unit}: each cell within {farthest / units:.1f} um of a group's site")
    for unit in sorted(set(counts) - set(groups)):
        print(f"SPARE unit {unit}: {counts[unit]} cells, no group of its own (under {arguments.min_unit_cells})")
    Path(arguments.output).write_text("\n".join(rows) + "\n")
    print(f"SPARE {number} group sites in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
