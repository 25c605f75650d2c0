#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


def main():
    parser = argparse.ArgumentParser(description="Footprint area and leakage of a block's timing model.")
    parser.add_argument("model", help="the Liberty that the layout tool wrote")
    parser.add_argument("--power", required=True, help="report_power -format json of the same session")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its size")
    parser.add_argument("--header", required=True, help="comment of the written file's first line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", Path(args.lef).read_text(), re.M)
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text, re.M)
    areas = list(re.finditer(r"^([ \t]*)area\s*:\s*[\d.]+\s*;", text, re.M))
    area = areas[0] if len(areas) == 1 else None
    try:
        leakage = float(json.loads(Path(args.power).read_text())["Total"]["leakage"])
    except (OSError, ValueError, KeyError) as error:
        print(f"LIBERTY FAIL: no total leakage in {args.power}: {error}")
        return 1
    if not size or not unit or unit.group(1) not in UNITS or not area or "cell_leakage_power" in text:
        print(f"LIBERTY FAIL: {args.model} or {args.lef} is not as expected (size, leakage unit, one area, no leakage)")
        return 1

    # A hard macro's area is its footprint, as the LEF gives it. The writer puts in the area of the cells inside.
    footprint = float(size.group(1)) * float(size.group(2))
    figures = (f"{area.group(1)}area : {footprint:.3f};\n"
               f"{area.group(1)}cell_leakage_power : {leakage / UNITS[unit.group(1)]:.1f};")
    text = text[:area.start()] + figures + text[area.end():]
    lines = text.split("\n")
    if lines[0].startswith("/*"):
        lines = lines[1:]
    Path(args.output).write_text("\n".join([f"/* {args.header} */"] + lines))
    print(f"LIBERTY {args.output}: area {footprint:.3f} um2, leakage {leakage * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
