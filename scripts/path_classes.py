import argparse
import csv
import sys
from pathlib import Path

CLASSES = ["pix_out_ready", "other inputs", "outputs", "enable", "SRAM reads", "SRAM inputs", "clock gates",
           "within a unit", "across units", "scan"]
ENABLE_UNIT = "u_enable"
SRAM_MASTER = "fakeram_256x128"


def unit(name):
    return name.split("/")[0].split(".")[0]


def path_class(row):
    start, end = row["start"], row["end"]
    if row["end_master"] != "port" and end.rsplit("/", 1)[-1] in ("SI", "SE"):
        return "scan"
    if start == "pix_out_ready":
        return "pix_out_ready"
    if row["start_master"] == "port":
        return "other inputs"
    if row["end_master"] == "port":
        return "outputs"
    if unit(start) == ENABLE_UNIT:
        return "enable"
    if row["start_master"] == SRAM_MASTER:
        return "SRAM reads"
    if row["end_master"] == SRAM_MASTER:
        return "SRAM inputs"
    if row["end_master"].startswith("ICG"):
        return "clock gates"
    return "within a unit" if unit(start) == unit(end) else "across units"


def read_rows(file):
    with open(file, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"path_classes: {file} holds no endpoint")
    for row in rows:
        if row.get("query") not in ("endpoint", "from_sram"):
            sys.exit(f"path_classes: {file}: unknown query in row {row}")
        try:
            row["slack"] = float(row["slack_ps"])
            row["levels"] = int(row["levels"])
            row["hold_buffers"] = int(row["hold_buffers"])
        except (KeyError, ValueError) as error:
            sys.exit(f"path_classes: {file}: unreadable row {row}: {error}")
    return rows


# Sign-off's sta.tsv gives each endpoint's worst slack and start, without the path: the masters are inferred from its
# lists of ports and macro pins, and the depth is not known.
def read_signoff(file, side):
    ports, macro_pins, rows = set(), set(), []
    with open(file) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    for words in lines:
        if words[0] == "port":
            ports.add(words[1])
        elif words[0] == "macro_pin":
            macro_pins.add(words[1])
    for words in lines:
        if words[0] != "slack" or words[1] != side:
            continue
        if len(words) != 7:
            sys.exit(f"path_classes: {file}: unreadable slack line {words}")
        end, start = words[5], words[6]

        def master(pin):
            if pin in ports:
                return "port"
            if pin in macro_pins:
                return SRAM_MASTER
            return "ICG" if pin.endswith("/ENA") else "register"

        rows.append({"query": "endpoint", "side": side, "slack": float(words[4]) * 1000, "start": start,
                     "start_master": master(start), "end": end, "end_master": master(end), "levels": "-",
                     "hold_buffers": 0})
    if not rows:
        sys.exit(f"path_classes: {file} holds no {side} slack")
    return rows


def table(rows, title):
    classes = {name: [] for name in CLASSES}
    for row in rows:
        if row["query"] == "endpoint" and path_class(row) != "SRAM reads":
            classes[path_class(row)].append(row)
        elif row["query"] == "from_sram":
            classes["SRAM reads"].append(row)
    lines = [title, "", "SRAM reads: the worst path to each endpoint that an SRAM output reaches; every other class: each "
             "endpoint's worst path.", "", "| class | endpoints | failing | worst slack (ps) | total negative (ps) | worst path | levels |",
             "|---|---|---|---|---|---|---|"]
    for name in CLASSES:
        members = classes[name]
        if not members:
            lines.append(f"| {name} | 0 | 0 | no path | | | |")
            continue
        worst = min(members, key=lambda row: row["slack"])
        failing = [row for row in members if row["slack"] < 0]
        levels = str(worst["levels"]) if worst["levels"] != "-" else "not known"
        if worst["hold_buffers"]:
            levels += f" ({worst['hold_buffers']} hold)"
        lines.append(f"| {name} | {len(members)} | {len(failing)} | {worst['slack']:+.1f} | "
                     f"{sum(row['slack'] for row in failing):.0f} | `{worst['start']}` to `{worst['end']}` | {levels} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Endpoints' worst slacks by path class.")
    parser.add_argument("--setup", type=Path, required=True, help="the flow's table, or sign-off's sta.tsv")
    parser.add_argument("--hold", type=Path, required=True, help="the flow's table, or sign-off's sta.tsv")
    parser.add_argument("--signoff", action="store_true", help="the files are sign-off's sta.tsv")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    for side, file in (("setup", args.setup), ("hold", args.hold)):
        if args.signoff:
            rows = read_signoff(file, "max" if side == "setup" else "min")
            print(table(rows, f"{side}, {args.title} ({file})"))
            print()
            continue
        rows = read_rows(file)
        expected = "max" if side == "setup" else "min"
        if any(row["side"] != expected for row in rows):
            sys.exit(f"path_classes: {file} holds paths of the other check")
        print(table(rows, f"{side}, {args.title} ({file})"))
        print()


if __name__ == "__main__":
    main()
