#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


# FAULTS
def slower(text, pin, step):
    """Every value of the first table under the pin's first timing group, step later."""
    start = text.index(f'pin("{pin}")')
    table = re.compile(r'values\("([^)]*)"\)', re.S).search(text, text.index("timing()", start))

    def shift(found):
        return f"{float(found.group(0)) + step:g}"

    shifted = re.sub(r"-?\d+(\.\d+)?", shift, table.group(1))
    return text[:table.start(1)] + shifted + text[table.end(1):]


def without_arc(text, pin):
    start = text.index("timing()", text.index(f'pin("{pin}")'))
    depth, position = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
        if depth == 0:
            return text[:start] + text[position:]


def main():
    parser = argparse.ArgumentParser(description="Check that the Liberty comparison fails on a changed model.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--pin", required=True, help="a pin whose arcs the explained list does not name")
    parser.add_argument("--work", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and further options of compare_liberty.py")
    arguments = parser.parse_args()
    passed = [item for item in arguments.arguments if item != "--"]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.reference).read_text()
    script = str(Path(__file__).resolve().parent / "compare_liberty.py")

    cases = {"same": (text, "LIBERTY PASS"),
             "slower": (slower(text, arguments.pin, 1.5), f"LIBERTY problem {re.escape(arguments.pin)}/.* changed by 1.500"),
             "missing": (without_arc(text, arguments.pin), f"LIBERTY problem {re.escape(arguments.pin)}/.* only in the reference")}
    missed = 0
    for name, (model, expected) in cases.items():
        path = work / f"{name}.lib"
        path.write_text(model)
        result = subprocess.run([sys.executable, script, arguments.reference, str(path), *passed],
                                capture_output=True, text=True)
        (work / f"{name}.log").write_text(result.stdout + result.stderr)
        should_pass = name == "same"
        if (result.returncode == 0) == should_pass and re.search(expected, result.stdout):
            print(f"{'PASSED' if should_pass else 'DETECTED'} {name}")
        else:
            print(f"MISSED {name}: exit {result.returncode}, expected /{expected}/")
            missed += 1
    if missed:
        print(f"LIBERTY FAULTS FAIL {missed} of {len(cases)} cases")
        return 1
    print(f"LIBERTY FAULTS PASS {len(cases)} of {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
