#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


# FAULTS
def budget_faults(text):
    lines = text.splitlines()
    local = next(number for number, line in enumerate(lines) if line.startswith("local\t"))
    reset = next(number for number, line in enumerate(lines) if line.startswith("reset\t"))
    total = next(number for number, line in enumerate(lines) if line.startswith("total\t"))

    def changed(number, line):
        return "\n".join(lines[:number] + ([line] if line is not None else []) + lines[number + 1:]) + "\n"

    words = lines[local].split("\t")
    wrong_cells = "\t".join([words[0], words[1], f"{float(words[2]) + 0.5:.3f}", words[3]])
    totals = lines[total].split("\t")
    wrong_total = "\t".join(["total", f"{float(totals[1]) + 1:.3f}", totals[2], f"{float(totals[3]) + 1:.3f}"])
    return {"unknown unit": (changed(local, lines[local].replace("local", "local unit", 1)), "unknown unit 'local unit'"),
            "unparsed line": (changed(local, lines[local].replace(".", ",", 1)), "cannot parse"),
            "row that does not add up": (changed(local, wrong_cells), "local gives"),
            "units that do not add up": (changed(total, wrong_total), "the units add up to"),
            "missing unit": (changed(reset, None), "no row for reset")}


def copy_run(source, target, instances=None, report=None):
    (target / "power").mkdir(parents=True, exist_ok=True)
    for name in ("activity", "layout", "power/macro0.lib", "power/instances.tsv", "report.json"):
        link = target / name
        if not link.exists():
            link.symlink_to((source / name).resolve())
    if instances is not None:
        (target / "power/instances.tsv").unlink()
        (target / "power/instances.tsv").write_text(instances)
    if report is not None:
        (target / "report.json").unlink()
        (target / "report.json").write_text(report)


def main():
    parser = argparse.ArgumentParser(description="Check that the power tables fail on a bad budget or a bad run.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--budget", required=True, help="a budget that the script takes")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    source = Path(arguments.signoff)
    script = str(Path(__file__).resolve().parent / "power_by_unit.py")
    base = [sys.executable, script, str(source), "--limits", arguments.limits]

    cases = {"good budget": ([*base, "--budget", arguments.budget], "The budget .* gives")}
    for name, (text, expected) in budget_faults(Path(arguments.budget).read_text()).items():
        path = work / (name.replace(" ", "_") + ".tsv")
        path.write_text(text)
        cases[name] = ([*base, "--budget", str(path)], re.escape(expected))

    instances = (source / "power/instances.tsv").read_text()
    cut = instances.index("\n", len(instances) // 2) + 20
    copy_run(source, work / "cut_run", instances=instances[:cut])
    cases["other run cut in a line"] = ([*base, "--compare", str(work / "cut_run")], "cannot parse")
    report = json.loads((source / "report.json").read_text())
    report["figures"]["power_mw"] += 1.0
    copy_run(source, work / "other_total", report=json.dumps(report))
    cases["other run off its total"] = ([*base, "--compare", str(work / "other_total")], "the units add up to")

    missed = 0
    for name, (command, expected) in cases.items():
        result = subprocess.run(command, capture_output=True, text=True)
        (work / (name.replace(" ", "_") + ".log")).write_text(result.stdout + result.stderr)
        should_pass = name == "good budget"
        if (result.returncode == 0) == should_pass and re.search(expected, result.stdout + result.stderr):
            print(f"{'PASSED' if should_pass else 'DETECTED'} {name}")
        else:
            print(f"MISSED {name}: exit {result.returncode}, expected /{expected}/")
            missed += 1
    if missed:
        print(f"POWER FAULTS FAIL {missed} of {len(cases)} cases")
        return 1
    print(f"POWER FAULTS PASS {len(cases)} of {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
