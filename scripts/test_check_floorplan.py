import argparse
import os
import re
import subprocess
import sys


def mutate_bank_orientation(text):
    pattern = r"(- u_\S*bank\\?\[3\\?\]\S* \S+ \+ FIXED \( -?\d+ -?\d+ \) )(N|FN)( ;)"
    return re.sub(pattern, lambda match: match.group(1) + ("FN" if match.group(2) == "N" else "N") + match.group(3), text, count=1)


def mutate_pin_side(text):
    die_x = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1)
    pattern = r"(- pix_in_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )\S+( ;)"
    return re.sub(pattern, lambda match: f"{match.group(1)}{die_x}{match.group(3)}W{match.group(4)}", text, count=1, flags=re.S)


def mutate_chain(text):
    return text.replace(" ( PIN scan_out[5] )", "", 1)


def mutate_keepout(text):
    bank = re.search(r"- u_\S*bank\\?\[0\\?\]\S* \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text)
    x, y = int(bank.group(1)) + 16720 + 100, int(bank.group(2)) + 5400
    pattern = r"(- \S+ (?:BUF|INV)x\S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)"
    return re.sub(pattern, lambda match: f"{match.group(1)}{x} {y}{match.group(2)}", text, count=1)


def mutate_vt_mix(text):
    return re.sub(r"(_ASAP7_75t_)R( \+ PLACED)", r"\1SL\2", text)


CASES = [
    ("bank_orientation", mutate_bank_orientation, "macros"),
    ("pin_side", mutate_pin_side, "pin sides"),
    ("broken_chain", mutate_chain, "scan chains"),
    ("cell_in_halo", mutate_keepout, "keep-outs"),
    ("slvt_heavy", mutate_vt_mix, "Vt mix"),
]


def run(def_file, options, config=None):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
               "--def", def_file, "--config", config or options.config, "--lef", *options.lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="The floorplan check passes on the placed DEF and fails on broken copies.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    with open(options.def_file) as file:
        text = file.read()

    failures = 0
    result = run(options.def_file, options)
    if result.returncode != 0:
        print(f"FAIL the placed DEF itself does not pass:\n{result.stdout}{result.stderr}")
        failures += 1
    else:
        print("PASS the placed DEF passes")

    for name, mutate, check in CASES:
        broken = mutate(text)
        if broken == text:
            print(f"FAIL {name}: the mutation changed nothing")
            failures += 1
            continue
        path = os.path.join(options.work, f"{name}.def")
        with open(path, "w") as file:
            file.write(broken)
        result = run(path, options)
        lines = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {check}:")]
        if result.returncode == 1 and lines:
            print(f"PASS {name} is caught: {lines[0]}")
        else:
            print(f"FAIL {name} is not caught by '{check}' (exit {result.returncode}):\n{result.stdout}{result.stderr}")
            failures += 1
    # The utilization ceiling comes from the settings: a copy whose ceiling lies below the SRAMs' own share must fail.
    path = os.path.join(options.work, "low_ceiling.mk")
    with open(options.config) as file:
        settings = file.read()
    lowered = re.sub(r"^(export\s+UTILIZATION_CEILING\s*=\s*)\S+", r"\g<1>30", settings, count=1, flags=re.M)
    if lowered == settings:
        print("FAIL low_ceiling: the settings hold no UTILIZATION_CEILING to lower")
        failures += 1
    else:
        with open(path, "w") as file:
            file.write(lowered)
        result = run(options.def_file, options, config=path)
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL utilization:")]
        if result.returncode == 1 and lines:
            print(f"PASS low_ceiling is caught: {lines[0]}")
        else:
            print(f"FAIL low_ceiling is not caught by 'utilization' (exit {result.returncode}):\n{result.stdout}{result.stderr}")
            failures += 1
    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
