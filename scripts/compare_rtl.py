#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from run_cases import VERILATOR_OPTIONS, CannotRun, rtl_files, write_sram_model, two_state_assertions  # noqa: E402

RUN_TIMEOUT = 300
DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.MULTILINE)
DIFFERENCE = re.compile(r"^COMPARE (\S+) differs at cycle (\d+): reference (\S+), candidate (\S+)")
COMPARED = re.compile(r"^COMPARE (\d+) cycles compared, (\d+) with a difference")


# SCRATCH COPIES

def renamed_copy(source, prefix, work, patch):
    # Every module and package of the tree gets the prefix, in declarations and
    # in every use, so that two versions of the RTL build side by side.
    files = rtl_files(source)
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
    names = sorted({match.group(2) for text in texts.values() for match in DECLARATION.finditer(text)})
    if "bodrog_tmo" not in names:
        raise CannotRun("%s declares no module bodrog_tmo" % source)
    pattern = re.compile(r"\b(%s)\b" % "|".join(names))
    folder = os.path.join(work, prefix.rstrip("_"))
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    copies = []
    for path in files:
        copy = os.path.join(folder, "rtl", os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(texts[path])
        copies.append(copy)
    if patch:
        result = subprocess.run(["patch", "--batch", "-p%d" % patch_depth(patch, source, folder), "-i",
                                 os.path.abspath(patch)], cwd=folder, stdin=subprocess.DEVNULL, capture_output=True,
                                text=True)
        if result.returncode != 0:
            raise CannotRun("%s does not apply to %s: %s" % (patch, source, result.stdout + result.stderr))
    for copy in copies:
        with open(copy) as handle:
            text = handle.read()
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
    return copies, texts[[path for path in files if path.endswith("/bodrog_tmo.sv")][0]]


def patch_depth(patch, source, folder):
    # A patch names its files from the tree's root (a/rtl/...) or, for a tree
    # inside this checkout, from the checkout's (a/build/release_1_5/src/rtl/...).
    with open(patch) as handle:
        targets = [line[4:].split("\t")[0].strip() for line in handle if line.startswith("+++ ")]
    if not targets:
        raise CannotRun("%s changes no file" % patch)
    inside = os.path.relpath(source, ROOT)
    depths = [1]
    if inside != "." and not inside.startswith(".."):
        depths.append(1 + len(inside.split(os.sep)))
    for depth in depths:
        if all(os.path.isfile(os.path.join(folder, *target.split("/")[depth:])) for target in targets):
            return depth
    raise CannotRun("%s names files that the copy of %s does not hold: %s" % (patch, source, ", ".join(targets)))


def top_ports(text):
    header = text[text.index("module bodrog_tmo"):text.index(");")]
    ports = [(match.group(1), match.group(2) or "", match.group(3)) for match in PORT.finditer(header)]
    if not any(direction == "output" for direction, _, _ in ports):
        raise CannotRun("no output port found in bodrog_tmo")
    return ports


def wrapper(ports, keep_going):
    # The bench sees the candidate. Each output of the reference is compared
    # with the candidate's on every rising edge, before the edge, numbered
    # as the bench numbers its cycles.
    lines = ["module bodrog_tmo ("]
    lines.append(",\n".join("  %s logic %s %s" % (direction, width, name) for direction, width, name in ports))
    lines.append(");")
    lines.append("")
    for direction, width, name in ports:
        if direction == "output":
            lines.append("  logic %s reference_%s;" % (width, name))
    lines.append("  int cycle = 0;")
    lines.append("  int differing = 0;")
    lines.append("")
    for prefix, target in (("candidate_", "%s"), ("reference_", "reference_%s")):
        connections = []
        for direction, _, name in ports:
            connections.append("    .%s (%s)" % (name, name if direction == "input" else target % name))
        lines.append("  %sbodrog_tmo u_%s (\n%s\n  );" % (prefix, prefix.rstrip("_"), ",\n".join(connections)))
        lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    bit differs;")
    lines.append("    cycle++;")
    lines.append("    differs = 1'b0;")
    for direction, _, name in ports:
        if direction == "output":
            lines.append("    if (reference_%s !== %s) begin" % (name, name))
            lines.append('      $display("COMPARE %s differs at cycle %%0d: reference %%h, candidate %%h", cycle, '
                         'reference_%s, %s);' % (name, name, name))
            lines.append("      differs = 1'b1;")
            lines.append("    end")
    lines.append("    if (differs) begin")
    lines.append("      differing++;")
    if not keep_going:
        lines.append('      $display("COMPARE %0d cycles compared, %0d with a difference", cycle, differing);')
        lines.append('      $fatal(1, "outputs differ at cycle %0d", cycle);')
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final")
    lines.append('    $display("COMPARE %0d cycles compared, %0d with a difference", cycle, differing);')
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build(reference, candidate, work, patch, keep_going):
    reference_files, top_text = renamed_copy(reference, "reference_", work, None)
    candidate_files, candidate_top = renamed_copy(candidate, "candidate_", work, patch)
    ports = top_ports(top_text)
    if top_ports(candidate_top) != ports:
        raise CannotRun("the two trees' bodrog_tmo ports differ")
    wrapper_path = os.path.join(work, "bodrog_tmo_compare.sv")
    with open(wrapper_path, "w") as handle:
        handle.write(wrapper(ports, keep_going))
    sram = write_sram_model(work)
    bench_list = os.path.join(work, "bench.f")
    with open(bench_list, "w") as handle:
        handle.write("\n".join(reference_files + candidate_files +
                               [wrapper_path, sram, os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.sv"),
                                os.path.join(ROOT, "tb", "bodrog_tmo_tb.sv")]) + "\n")
    binary = os.path.join(work, "verilator", "bodrog_tmo_tb")
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(["verilator"] + VERILATOR_OPTIONS + ["--Mdir", os.path.join(work, "verilator"),
                                "-o", "bodrog_tmo_tb", "-f", bench_list], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        raise CannotRun("the build failed, see %s" % log)
    return binary


# RUNS

def design_bench(design):
    # The bench's runs and the first clock's period, as sign-off takes them
    try:
        with open(design) as handle:
            settings = json.load(handle)
        return settings["bench"]["plusargs"], settings["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CannotRun("%s gives no bench runs or clock period: %s" % (design, error))


def compare_run(binary, plusargs, cases, period_ns, work):
    # Both copies start from zeros, so that their data registers agree before
    # the first word loads them.
    name = plusargs.lstrip("+").replace(" +", ",")
    command = [binary] + plusargs.split() + ["+cases=" + cases, "+period_ns=%s" % period_ns,
                                             "+verilator+rand+reset+0"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun("%s: time-out after %d s" % (name, RUN_TIMEOUT))
    text = result.stdout + result.stderr
    with open(os.path.join(work, "%s.log" % name), "w") as handle:
        handle.write(text)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    # A run argument that the bench does not take would run its default test.
    asked = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+test=")]
    ran = [line.split()[1] for line in lines if line.startswith("TEST ")]
    if len(asked) != 1 or ran[:1] != asked:
        raise CannotRun("%s: asked for test %s, the bench ran %s" % (name, asked or "none", ran[:1] or "none"))
    differences = [DIFFERENCE.match(line) for line in lines]
    differences = [match for match in differences if match]
    compared = [COMPARED.match(line) for line in lines]
    compared = [match for match in compared if match]
    verdict = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    stopped = two_state_assertions(text, round(float(period_ns) * 1000))
    if stopped and not compared:
        what, edges = stopped[0]
        return name, None, None, differences, ["%s stopped the run at cycle %s" % (what, " or ".join(map(str, edges)))]
    if not compared:
        raise CannotRun("%s: the run printed no count of compared cycles (exit %d, last line %r)"
                        % (name, result.returncode, lines[-1] if lines else ""))
    return name, int(compared[-1].group(1)), int(compared[-1].group(2)), differences, verdict


def main():
    parser = argparse.ArgumentParser(description="Run the bench on two versions of the RTL in lockstep.")
    parser.add_argument("--reference", required=True, help="tree whose rtl/files.f gives the reference RTL")
    parser.add_argument("--candidate", required=True, help="tree whose rtl/files.f gives the RTL the bench drives")
    parser.add_argument("--patch", help="patch applied (-p1) to the candidate's scratch copy")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "bodrog_tmo_lp.json"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "compare"))
    parser.add_argument("--period-ns", help="default: the first clock's period in the design file")
    parser.add_argument("--keep-going", action="store_true", help="count every differing cycle")
    parser.add_argument("runs", nargs="*", metavar="PLUSARGS", help="default: every run of the design file")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    differing_runs = 0
    try:
        design_runs, design_period = design_bench(args.design)
        runs = args.runs or design_runs
        period_ns = args.period_ns or "%g" % design_period
        binary = build(os.path.abspath(args.reference), os.path.abspath(args.candidate), work, args.patch,
                       args.keep_going)
        for plusargs in runs:
            name, cycles, differing, differences, verdict = compare_run(binary, plusargs, os.path.abspath(args.cases),
                                                                        period_ns, work)
            if cycles is None:
                differing_runs += 1
                print("%-20s no count of compared cycles: %s; %d output differences before it"
                      % (name, verdict[-1], len(differences)))
            elif differences:
                differing_runs += 1
                first = int(differences[0].group(2))
                ports = ", ".join("%s %s/%s" % (match.group(1), match.group(3), match.group(4))
                                  for match in differences if int(match.group(2)) == first)
                print("%-20s %6d cycles compared, %d differing, first at cycle %d: %s (reference/candidate); %s"
                      % (name, cycles, differing, first, ports, verdict[-1] if verdict else "no bench verdict"))
            else:
                print("%-20s %6d cycles compared, no output differed; %s"
                      % (name, cycles, verdict[-1] if verdict else "no bench verdict"))
    except CannotRun as error:
        print("CANNOT RUN %s" % error)
        return 2
    print("%d runs, %d with a difference" % (len(runs), differing_runs))
    return 1 if differing_runs else 0


if __name__ == "__main__":
    sys.exit(main())
