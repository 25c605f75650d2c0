#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_boundary_timing.py"


# LIBERTY EDITS
def group_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit("test_check_boundary_timing: unbalanced braces in the model")


def timing_groups(text, pin):
    """Spans and attributes of the timing groups of one pin."""
    found = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
    if not found:
        raise SystemExit(f"test_check_boundary_timing: the model has no pin {pin}")
    end = group_end(text, found.start())
    groups = []
    for opened in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", text[found.start():end], re.M):
        start = found.start() + opened.start()
        stop = group_end(text, start)
        body = text[start:stop]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        groups.append((start, stop, kind.group(1) if kind else "", "sdf_cond" in body))
    return groups


def drop_arc(text, pin, kind):
    for start, stop, found, _ in timing_groups(text, pin):
        if found == kind:
            return text[:start] + text[stop:]
    raise SystemExit(f"test_check_boundary_timing: {pin} has no {kind} arc")


def slow_arc(text, pin, kind, added):
    """Adds to every delay of the pin's late arc of that kind; the early one carries an sdf_cond."""
    for start, stop, found, early in timing_groups(text, pin):
        if found != kind or early:
            continue
        body = text[start:stop]

        def shift(table):
            numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda value: f"{float(value.group()) + added:g}",
                             table.group(2))
            return table.group(1) + numbers + table.group(3)

        body = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\))", shift, body, flags=re.S)
        return text[:start] + body + text[stop:]
    raise SystemExit(f"test_check_boundary_timing: {pin} has no late {kind} arc")


# RUNS
def run(name, model, corner, arguments, work):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(CHECK), *arguments, "--model", f"{corner}={model}", "--work", str(folder)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "check.log").write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="The boundary timing check must fail on a model with a fault.")
    parser.add_argument("--model", required=True, help="a model that passes the check")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--dropped", default="pix_in_data[0]:setup_rising", help="PIN:TIMING_TYPE to take out")
    parser.add_argument("--slowed", default="grid_ready:rising_edge", help="PIN:TIMING_TYPE to make slower")
    parser.add_argument("--added", type=float, default=20.0, help="ps added to the slowed arc")
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's arguments but --model and --work")
    args = parser.parse_args()
    arguments = args.check[1:] if args.check[:1] == ["--"] else args.check
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    text = Path(args.model).read_text()
    dropped_pin, dropped_kind = args.dropped.rsplit(":", 1)
    slowed_pin, slowed_kind = args.slowed.rsplit(":", 1)
    side = {"setup_rising": "max", "hold_rising": "min"}.get(dropped_kind, "max")
    cases = [
        ("clean", args.model, None),
        ("dropped_arc", work / "dropped_arc.lib",
         f"{args.corner} {dropped_pin} {side}: no arc in the model"),
        ("slowed_arc", work / "slowed_arc.lib",
         f"{args.corner} {slowed_pin} max: differs by -"),
    ]
    (work / "dropped_arc.lib").write_text(drop_arc(text, dropped_pin, dropped_kind))
    (work / "slowed_arc.lib").write_text(slow_arc(text, slowed_pin, slowed_kind, args.added))

    passed = failed = 0
    for name, model, expected in cases:
        status, output = run(name, model, args.corner, arguments, work)
        if expected is None:
            good = status == 0
            verdict = "passes" if good else f"fails (exit {status}), so no fault below can be told apart"
        else:
            good = status == 1 and expected in output
            verdict = (f"fails with '{expected}'" if good else
                       f"exit {status} without '{expected}'")
        print(f"TEST {name}: {verdict}; see {work / name / 'check.log'}")
        for line in output.splitlines():
            if line.startswith("BOUNDARY FAIL") and (expected is None or dropped_pin in line or slowed_pin in line):
                print(f"  {line}")
        passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
