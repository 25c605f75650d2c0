import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import CLASSES, path_class  # noqa: E402

SCENES = [("func_fast", "FF func"), ("func_slow", "SS func"), ("shift_fast", "FF shift"), ("shift_slow", "SS shift")]
BUFFER_COLUMNS = ["buffer", "master", "endpoints", "slack", "end", "end_kind", "start", "start_kind"]
ENDPOINT_COLUMNS = ["pass", "scene", "end", "end_kind", "start", "start_kind", "slack", "launch", "capture", "crpr",
                    "data", "requirement"]
KINDS = {"port", "sram", "gate", "register"}


def read_table(path, columns):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != columns:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows or rows[-1][columns[0]] != "end" or any(rows[-1][column] for column in columns[1:]):
        raise ValueError(f"{path}: no end line, the table is cut short")
    if len(rows) == 1:
        raise ValueError(f"{path}: no rows")
    return rows[:-1]


def number(row, key, where):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        raise ValueError(f"{where}: {key} {row[key]!r} is not a number")


def kind(row, key, where):
    if row[key] not in KINDS:
        raise ValueError(f"{where}: unknown {key} {row[key]!r}")
    return row[key]


def cts_buffers(def_file):
    names = set()
    with open(def_file) as file:
        for line in file:
            match = re.match(r"^\s*- (hold\d+) ", line)
            if match:
                names.add(match[1])
    if not names:
        raise ValueError(f"{def_file}: no hold buffers")
    return names


def median(values):
    return f"{statistics.median(values):+.1f}" if values else "n/a"


def simple_table(head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers and hold need by path class.")
    parser.add_argument("folder", type=Path, help="the folder of buffers.tsv and endpoints.tsv")
    parser.add_argument("--cts-def", type=Path, help="the clock tree stage's DEF, to tell when each buffer went in")
    parser.add_argument("--margin", type=float, default=15.0, help="the hold margin of the repair, in ps")
    args = parser.parse_args()

    buffers = read_table(args.folder / "buffers.tsv", BUFFER_COLUMNS)
    endpoints = read_table(args.folder / "endpoints.tsv", ENDPOINT_COLUMNS)
    at_cts = cts_buffers(args.cts_def) if args.cts_def else None

    # BUFFERS BY THE CLASS OF THEIR WORST PATH
    counts = defaultdict(int)
    early = defaultdict(int)
    through = defaultdict(list)
    untimed = 0
    for line, row in enumerate(buffers, start=2):
        where = f"{args.folder / 'buffers.tsv'}:{line}"
        if row["end"] == "-":
            untimed += 1
            continue
        label = path_class(row["start"], kind(row, "start_kind", where), row["end"], kind(row, "end_kind", where))
        counts[label] += 1
        through[label].append(number(row, "slack", where))
        if at_cts is not None and row["buffer"] in at_cts:
            early[label] += 1

    # ENDPOINTS WITHOUT THE BUFFERS
    worst = {}
    need = defaultdict(lambda: defaultdict(set))
    relaxed = defaultdict(set)
    underated = {}
    scenes = {scene for scene, _ in SCENES}
    for line, row in enumerate(endpoints, start=2):
        where = f"{args.folder / 'endpoints.tsv'}:{line}"
        if row["scene"] not in scenes or row["pass"] not in ("derated", "clock_derates_off"):
            raise ValueError(f"{where}: unknown pass or scene")
        label = path_class(row["start"], kind(row, "start_kind", where), row["end"], kind(row, "end_kind", where))
        slack = number(row, "slack", where)
        if row["pass"] == "clock_derates_off":
            underated[row["scene"], row["end"]] = slack
            if slack < 0:
                relaxed[label].add(row["end"])
            continue
        if slack < 0:
            need[label][row["scene"]].add(row["end"])
        values = {key: number(row, key, where) for key in ("launch", "capture", "crpr", "data", "requirement")}
        values.update(slack=slack, label=label, scene=row["scene"])
        if row["end"] not in worst or slack < worst[row["end"]]["slack"]:
            worst[row["end"]] = values

    for end, values in worst.items():
        if (values["scene"], end) not in underated:
            raise ValueError(f"{end} has no slack without clock derates in {values['scene']}")
        values["derate"] = underated[values["scene"], end] - values["slack"]

    by_class = defaultdict(list)
    for end, values in worst.items():
        by_class[values["label"]].append(values)

    main_rows, part_rows = [], []
    for label in CLASSES:
        rows = by_class[label]
        short = [values for values in rows if values["slack"] < 0]
        chosen = short or rows
        mark = "" if short or not rows else " *"
        skew = [values["capture"] - values["launch"] for values in chosen]
        data = [values["data"] for values in chosen]
        main_rows.append([label, counts[label]] + [len(need[label][scene]) for scene, _ in SCENES] +
                         [median(skew) + mark, median(data) + mark])
        stage = f"{early[label]} / {counts[label] - early[label]}" if at_cts is not None else "n/a"
        part_rows.append([label, stage, median(through[label]), len(rows),
                          f"{-min(values['slack'] for values in short):.1f}" if short else "none",
                          f"{-sum(values['slack'] for values in short):.1f}" if short else "0.0",
                          median([values["crpr"] for values in chosen]) + mark,
                          median([values["requirement"] for values in chosen]) + mark,
                          median([values["derate"] for values in chosen]) + mark,
                          len(relaxed[label])])

    total_need = {scene: sum(len(need[label][scene]) for label in CLASSES) for scene, _ in SCENES}
    main_rows.append(["all", sum(counts.values())] + [total_need[scene] for scene, _ in SCENES] + ["", ""])

    print(f"Generated by scripts/hold_buffers.py from {args.folder}.")
    print()
    print(simple_table(["class", "buffers"] + [f"need {title}" for _, title in SCENES] +
                       ["median skew (ps)", "median data path (ps)"], main_rows))
    print()
    print(simple_table(["class", "buffers at CTS / groute", "median slack through buffers (ps)",
                        f"endpoints under {args.margin:g} ps", "worst need (ps)", "total need (ps)",
                        "median CRPR (ps)", "median hold check (ps)", "median clock derate cost (ps)",
                        "need without clock derates"], part_rows))
    print()
    print(f"Hold buffers: {len(buffers)}, of which {untimed} on no timed path.")
    print(f"""
A buffer is classed by the worst hold path through it in the loaded layout. An endpoint needs hold in a scene
where its slack is below 0 ps with every hold buffer removed. The margin column counts the endpoints below the
repair's margin of {args.margin:g} ps in any scene. Skew is the capture clock arrival minus the launch clock arrival,
and the data path is the arrival minus the launch clock arrival, clock to output included. At an input port the
launch is the arrival at the port. Medians are taken at each endpoint's worst scene, and the total need adds the
negative slack of each endpoint there. CRPR is the credit for the common clock path. The hold check is the
library's hold time, or the output delay at a port. The clock derate cost is the slack that the 5% derates on
the clock paths take, net of CRPR. A * marks medians over the endpoints under the margin, in a class where no
endpoint needs hold.""".rstrip())
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        sys.exit(1)
