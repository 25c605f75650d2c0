#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import four_state  # noqa: E402

RUN_TIMEOUT = 300
SRAM_MODEL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog",
                          "fakeram_256x128.v")
VERILATOR_OPTIONS = ["--binary", "--timing", "--assert", "-Wno-fatal", "-j", "4", "--x-initial", "unique",
                     "--x-assign", "unique", "--top-module", "bodrog_tmo_tb"]

VERILATOR_ASSERTION = re.compile(r"^\[(\d+)\] %Error: (\S+): Assertion failed in ([^\s:]+)")
AT_CYCLE = re.compile(r"at cycle (\d+)")


class CannotRun(Exception):
    pass


# The kit's model ORs a write into the old word, so every simulation takes a copy that writes the word alone.
def write_sram_model(work):
    if not os.path.isfile(SRAM_MODEL):
        raise CannotRun("no SRAM model at %s" % SRAM_MODEL)
    with open(SRAM_MODEL) as handle:
        model = handle.read()
    corrected = model.replace("<= (wd_in) | (mem[addr_in])", "<= wd_in")
    if corrected == model:
        raise CannotRun("the SRAM model correction did not apply to %s" % SRAM_MODEL)
    sram = os.path.join(work, "fakeram_256x128.v")
    with open(sram, "w") as handle:
        handle.write(corrected)
    return sram


def first_edge(period_ps):
    # the bench's first rising edge, its cycle 1
    return period_ps - period_ps // 2


# SOURCES

def rtl_files(source):
    listing = os.path.join(source, "rtl", "files.f")
    if not os.path.isfile(listing):
        raise CannotRun("%s has no rtl/files.f" % source)
    files = []
    with open(listing) as handle:
        for line in handle:
            text = line.split("//", 1)[0].split("#", 1)[0].strip()
            if not text or text.startswith("+"):
                continue
            path = os.path.join(source, text)
            if not os.path.isfile(path):
                raise CannotRun("%s names %s, which does not exist" % (listing, text))
            files.append(os.path.abspath(path))
    if not files:
        raise CannotRun("%s lists no file" % listing)
    return files


def prepare(source, work):
    # The RTL comes from the source tree. The bench, its cases, the clock
    # gate cell and the corrected SRAM model are this checkout's own.
    os.makedirs(work, exist_ok=True)
    rtl_list = os.path.join(work, "files.f")
    with open(rtl_list, "w") as handle:
        handle.write("\n".join(rtl_files(source)) + "\n")
    sram = write_sram_model(work)
    bench_list = os.path.join(work, "bench.f")
    with open(bench_list, "w") as handle:
        handle.write("-f %s\n%s\n%s\n%s\n" % (rtl_list, sram, os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.sv"),
                                             os.path.join(ROOT, "tb", "bodrog_tmo_tb.sv")))
    return rtl_list, bench_list


def build_two_state(bench_list, work):
    binary = os.path.join(work, "verilator", "bodrog_tmo_tb")
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(["verilator"] + VERILATOR_OPTIONS + ["--Mdir", os.path.join(work, "verilator"),
                                "-o", "bodrog_tmo_tb", "-f", bench_list], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        raise CannotRun("the two-state build failed, see %s" % log)
    return binary


# RUNS

def run_two_state(binary, cases, test, case, assertions_on, period_ps):
    command = [binary, "+test=" + test] + (["+case=" + case] if case else []) + \
              ["+cases=" + cases, "+period_ns=%.3f" % (period_ps / 1000)]
    if not assertions_on:
        command.insert(1, "+verilator+noassert")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, ""
    return result.returncode, result.stdout + result.stderr


def two_state_assertions(text, period_ps):
    # The two-state simulator prints the time in ns, rounded, so the nearest
    # edge is taken and an edge within 500 ps on the other side is named too.
    first = first_edge(period_ps)
    found = []
    for line in text.splitlines():
        match = VERILATOR_ASSERTION.match(line)
        if match:
            time = int(match.group(1))
            edges = [cycle for cycle in range(math.floor((time - 500 - first) / period_ps) + 1,
                                              math.ceil((time + 500 - first) / period_ps) + 2)
                     if abs(first + (cycle - 1) * period_ps - time) <= 500]
            found.append(("assertion %s in %s" % (os.path.basename(match.group(2)), match.group(3)), edges))
    return found


def four_state_assertions(text, period_ps):
    return [("assertion %s in %s" % (os.path.basename(where), scope),
             [(time - first_edge(period_ps)) // period_ps + 1])
            for where, scope, time in four_state.assertions(text)]


def bench_failure(line):
    reason = line[len("BENCH FAIL "):]
    if "differs from" in reason or "extra output word" in reason or "after all" in reason:
        kind = "output against the model"
    elif reason.startswith("no transfer since"):
        kind = "watchdog"
    elif reason.startswith("cycle limit"):
        kind = "cycle limit"
    else:
        kind = "bench check"
    cycles = AT_CYCLE.findall(reason)
    return "%s: %s" % (kind, reason), [int(cycles[0])] if cycles else []


def judge(name, case_dir, cases, status, text, assertions, period_ps):
    # (passed, what fired and where); CannotRun where the log tells nothing
    if status is None:
        return False, "time-out after %d s" % RUN_TIMEOUT
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not any(line.startswith("CASE %s/%s" % (cases, case_dir)) for line in lines):
        raise CannotRun("%s: the run never loaded the case (exit %s, last line %r)"
                        % (name, status, lines[-1] if lines else ""))
    events = assertions(text, period_ps)
    events += [bench_failure(line) for line in lines if line.startswith("BENCH FAIL ")][:1]
    if status == 0 and lines[-1] == "BENCH PASS" and not events:
        cycles = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")]
        return True, "%s cycles" % (cycles[-1] if cycles else "?")
    if not events:
        raise CannotRun("%s: the run failed (exit %s) and printed no failure that can be read; last line %r"
                        % (name, status, lines[-1] if lines else ""))
    what, edges = min(events, key=lambda event: event[1][0] if event[1] else math.inf)
    if not what.startswith("assertion"):
        return False, what
    return False, "%s, at cycle %s" % (what, " or ".join(str(edge) for edge in edges))


def main():
    parser = argparse.ArgumentParser(description="Run each packets case alone, and whole bench tests, on the RTL of a "
                                                 "source tree.")
    parser.add_argument("--source", default=ROOT, help="tree whose rtl/files.f gives the RTL")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cases"))
    parser.add_argument("--states", choices=("two", "four", "both"), default="both")
    parser.add_argument("--period-ps", type=int, required=True, help="clock period of the constraints in use")
    parser.add_argument("--no-assertions", action="store_true", help="two-state runs with assertions off")
    parser.add_argument("--tests", nargs="*", default=[], metavar="TEST", help="whole bench tests to run as well")
    parser.add_argument("--expect-fail", nargs="*", default=[], metavar="CASE[:TEXT]",
                        help="a case or test that must fail, with TEXT (an underscore for each space) in its failure")
    parser.add_argument("names", nargs="*", metavar="CASE")
    args = parser.parse_args()
    expected_failures = {}
    for entry in args.expect_fail:
        name, text = (entry.split(":", 1) + [""])[:2]
        expected_failures[name] = text.replace("_", " ")

    cases = os.path.abspath(args.cases)
    packets = os.path.join(cases, "packets")
    names = args.names
    if not names and os.path.isdir(packets):
        names = sorted(entry for entry in os.listdir(packets) if os.path.isdir(os.path.join(packets, entry)))
    work = os.path.abspath(args.work)
    states = ("two", "four") if args.states == "both" else (args.states,)
    print("RTL of %s, cases of %s, at %d ps" % (os.path.abspath(args.source), cases, args.period_ps))

    unexpected = 0
    try:
        if args.period_ps <= 0:
            raise CannotRun("a period of %d ps" % args.period_ps)
        if not names:
            raise CannotRun("no case under %s" % packets)
        unknown = sorted(set(expected_failures) - set(names) - set(args.tests))
        if unknown:
            raise CannotRun("an expected failure names no case or test run here: %s" % " ".join(unknown))
        rtl_list, bench_list = prepare(os.path.abspath(args.source), work)
        binary = build_two_state(bench_list, work) if "two" in states else None
        runs = [(name, "packets", name, "packets/" + name) for name in names]
        runs += [(test, test, "", test) for test in args.tests]
        for name, test, case, case_dir in runs:
            for state in states:
                if state == "two":
                    status, text = run_two_state(binary, cases, test, case, not args.no_assertions, args.period_ps)
                    passed, detail = judge(name, case_dir, cases, status, text, two_state_assertions, args.period_ps)
                else:
                    status, text = four_state.run(ROOT, rtl_list, cases, os.path.join(work, "four_state"),
                                                  "+case=" + case if case else "", args.period_ps, RUN_TIMEOUT, test)
                    passed, detail = judge(name, case_dir, cases, status, text, four_state_assertions, args.period_ps)
                if name in expected_failures:
                    expected = passed is False and expected_failures[name] in detail
                    ok = expected
                else:
                    ok = passed
                if not ok:
                    unexpected += 1
                print("%-22s %s-state %s  %s%s" % (name, state, "pass" if passed else "FAIL", detail,
                                                   "" if ok else "  (unexpected)"), flush=True)
    except CannotRun as error:
        print("CANNOT RUN %s" % error)
        return 2
    print("%d runs, %d not as expected" % (len(runs) * len(states), unexpected))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
