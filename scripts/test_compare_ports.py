#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


# FAULTS
def group_end(text, start):
    depth, position = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
        if depth == 0:
            return position


def shifted(text, pin, timing_type, step):
    """Every value of the pin's timing groups of one type, step later."""
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    body = text[start:end]
    pieces, position = [], 0
    for found in re.finditer(r"timing\(\)", body):
        timing_end = group_end(body, found.start())
        if f"timing_type : {timing_type};" not in body[found.start():timing_end]:
            continue
        group = re.sub(r'values\("([^)]*)"\)',
                       lambda table: re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + step:g}",
                                            table.group(0)), body[found.start():timing_end])
        pieces += [body[position:found.start()], group]
        position = timing_end
    if not pieces:
        raise ValueError(f"{pin} has no {timing_type} group")
    return text[:start] + "".join(pieces) + body[position:] + text[end:]


def without_pin(text, pin):
    start = text.index(f'pin("{pin}")')
    return text[:start] + text[group_end(text, start):]


def garbled(text, pin):
    start = text.index('values("', text.index(f'pin("{pin}")')) + len('values("')
    return text[:start] + "1.2.3" + text[text.index(",", start):]


def main():
    parser = argparse.ArgumentParser(description="Check that the port comparison fails on changed models.")
    parser.add_argument("--reference", required=True, help="a block model, taken as the reference")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--driver-lib", required=True)
    parser.add_argument("--bounded", default="pix_out_ready", help="the port whose hold is bounded not to rise")
    parser.add_argument("--moved", default="pix_in_eol", help="an input that no explanation names")
    parser.add_argument("--removed", default="pix_out_eof")
    parser.add_argument("--work", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and further options of compare_ports.py")
    arguments = parser.parse_args()
    passed = [item for item in arguments.arguments if item != "--"]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.reference).read_text()
    script = str(Path(__file__).resolve().parent / "compare_ports.py")
    corner, bounded, moved = arguments.corner, arguments.bounded, arguments.moved

    # CASES
    # Model, explanation rows, further options, and the pattern that every problem line (or the one failure) must
    # match; None passes.
    later = shifted(text, moved, "setup_rising", 3.0)
    explain_moved = f"{corner}\t{moved}\tsetup\t{{}}\tfault test: setup tables 3 ps later\n"
    cases = {
        "same": (text, "", [], None),
        "hold_raised": (shifted(text, bounded, "hold_rising", 1.0), "", [],
                        rf"{corner}: {bounded} hold_(rise|fall) rose by 1\.00 ps over the reference's"),
        "unexplained": (later, "", [], rf"{corner}: {moved} setup_(rise|fall) moved by \+3\.00 ps .*not explained"),
        "explained": (later, explain_moved.format(3.5), [], None),
        "over_bound": (later, explain_moved.format(2.0), [],
                       rf"{corner}: {moved} setup_(rise|fall) moved by \+3\.00 ps .*over the bound 2 of line 1"),
        "stale_row": (text, explain_moved.format(3.5), [], rf"{corner} {moved} setup matches no move over 1 ps"),
        "missing_port": (without_pin(text, arguments.removed), "", [],
                         rf"{corner}: port {re.escape(arguments.removed)} only in the reference"),
        "unparsed": (garbled(text, bounded), "", [], "has a value that is not a number"),
        "missing_corner": (text, "", ["--reference", f"other={arguments.reference}"], "corner other has no --model"),
    }
    missed = 0
    for name, (model, rows, options, expected) in cases.items():
        path = work / f"{name}.lib"
        path.write_text(model)
        explained = work / f"{name}.tsv"
        explained.write_text(rows)
        command = [sys.executable, script, "--reference", f"{corner}={arguments.reference}",
                   "--model", f"{corner}={path}", "--driver-lib", f"{corner}={arguments.driver_lib}",
                   "--explained", str(explained), "--no-higher", f"{corner}:{bounded}:hold", *passed, *options]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{name}.log").write_text(result.stdout + result.stderr)
        problems = re.findall(r"^PORTS problem (.*)$", result.stdout, re.M)
        failure = re.search(r"^PORTS FAIL (.*)$", result.stdout, re.M)
        if expected is None:
            caught = result.returncode == 0 and "PORTS PASS" in result.stdout
        elif problems:
            caught = result.returncode == 1 and all(re.search(expected, problem) for problem in problems)
        else:
            caught = result.returncode == 1 and bool(failure) and bool(re.search(expected, failure.group(1)))
        if caught:
            print(f"{'PASSED' if expected is None else 'DETECTED'} {name}"
                  f"{': ' + (problems[0] if problems else failure.group(1)) if expected else ''}")
        else:
            print(f"MISSED {name}: exit {result.returncode}, expected /{expected or 'PORTS PASS'}/, "
                  f"see {work / (name + '.log')}")
            missed += 1
    if missed:
        print(f"PORTS FAULTS FAIL {missed} of {len(cases)} cases")
        return 1
    print(f"PORTS FAULTS PASS {len(cases)} of {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
