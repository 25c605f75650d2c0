#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def options(arguments, name):
    values = []
    for item in arguments[arguments.index(name) + 1:]:
        if item.startswith("--"):
            break
        values.append(item)
    return values


# NETLIST EDITS
def statement(text, instance):
    """Span of an instance statement, found by its name as written (escaped or plain)."""
    for written in ("\\" + instance + " ", instance + " "):
        found = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if found:
            return found.start(), text.index(";", found.end())
    raise SystemExit(f"test_scan_shift: instance {instance} not found in the netlist")


def connection(text, instance, pin):
    start, end = statement(text, instance)
    found = re.compile(r"\." + pin + r"\((.*?)\)\s*[,)]", re.S).search(text, start, end)
    if not found:
        raise SystemExit(f"test_scan_shift: {instance} has no pin {pin}")
    return found.start(1), found.end(1)


def get_pin(text, instance, pin):
    start, end = connection(text, instance, pin)
    return text[start:end]


def set_pin(text, instance, pin, net):
    start, end = connection(text, instance, pin)
    return text[:start] + net + text[end:]


def add_lines(text, lines):
    """Put new declarations and buffers at the end of the module."""
    end = text.rindex("endmodule")
    return text[:end] + "".join(f" {line}\n" for line in lines) + text[end:]


# FAULTS
def cut(text, chains, first_stage, srams):
    order, _ = chains[3]
    victim = order[len(order) // 2]
    text = set_pin(text, victim, "SI", "scan_fault_open")
    return (add_lines(text, ["wire scan_fault_open;"]),
            "chain 3 is broken after " + re.escape(order[len(order) // 2 - 1]))


def swap(text, chains, first_stage, srams):
    first, second = chains[1][0][100], chains[5][0][300]
    first_net, second_net = get_pin(text, first, "SI"), get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    return text, r"chain 1 ends on scan_out\[5\]"


def loop(text, chains, first_stage, srams):
    order, _ = chains[2]
    first, second = order[200], order[400]
    first_net, second_net = get_pin(text, first, "SI"), get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    return text, r"flops on chains, but the netlist has"


def enable(text, chains, first_stage, srams):
    victim = chains[6][0][10]
    return set_pin(text, victim, "SE", "1'b0"), r"shift simulation failed"


def clock(text, chains, first_stage, srams):
    # A flop clocked on the falling edge takes its neighbour's bit half a cycle later, so the chain is a
    # cycle short in simulation while its connections still trace.
    victim = chains[4][0][500]
    inverted = f"INVx1_ASAP7_75t_R scan_fault_clock (.A({get_pin(text, victim, 'CLK')}), .Y(scan_fault_clock_n));"
    text = set_pin(text, victim, "CLK", "scan_fault_clock_n")
    return add_lines(text, ["wire scan_fault_clock_n;", inverted]), r"shift simulation failed.*chain 4.*expected"


def synchronizer(text, chains, first_stage, srams):
    # Move the first stage to the end of its chain: the second stage takes its scan input, the last flop
    # feeds the first stage, and a buffer carries the first stage's output to scan_out.
    order = next(order for order, _ in chains if first_stage in order)
    second_stage = order[order.index(first_stage) + 1]
    last = order[-1]
    text = set_pin(text, second_stage, "SI", get_pin(text, first_stage, "SI"))
    tail = get_pin(text, last, "QN")
    text = set_pin(text, last, "QN", "scan_fault_tail")
    text = set_pin(text, first_stage, "SI", "scan_fault_tail")
    first_output = get_pin(text, first_stage, "QN")
    return (add_lines(text, ["wire scan_fault_tail;",
                             f"BUFx2_ASAP7_75t_R scan_fault_end (.A({first_output}), .Y({tail}));"]),
            "ends on the reset synchronizer's first stage")


def sram_enable(text, chains, first_stage, srams):
    victim = srams[0]
    return set_pin(text, victim, "ce_in", "1'b1"), r"SRAM " + re.escape(victim) + r" ce_in is high"


def sram_write(text, chains, first_stage, srams):
    victim = srams[-1]
    return set_pin(text, victim, "we_in", "1'b1"), r"SRAM " + re.escape(victim) + r" we_in is high"


FAULTS = {"cut": cut, "swap": swap, "loop": loop, "enable": enable, "clock": clock,
          "synchronizer": synchronizer, "sram_enable": sram_enable, "sram_write": sram_write}


def main():
    parser = argparse.ArgumentParser(description="Check that the scan shift test fails on broken chains.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", default=list(FAULTS))
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and the options of scan_shift.py")
    arguments = parser.parse_args()
    passed = [item for item in arguments.arguments if item != "--"]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # GOOD NETLIST
    # The faults are placed on the chains of the good netlist, which must trace.
    top = option(passed, "--top")
    try:
        netlist = scan_shift.read_netlist(arguments.netlist, top)
        masters = {master for master, _ in netlist.instances.values()}
        models = scan_shift.read_sram_models(options(passed, "--sram-model"))
        cells = scan_shift.read_liberty(options(passed, "--liberty"), masters - set(models))
        spares = options(passed, "--spares") if "--spares" in passed else []
        graph = scan_shift.Graph(netlist, cells, set(models), "SI", "SE", spares)
        chains = scan_shift.trace_chains(graph, int(option(passed, "--chains")))
        first_stage = graph.data_flops(netlist.find("rst_n"))[0]
        srams = scan_shift.sram_instances(netlist, models)
    except (scan_shift.ScanError, OSError, IndexError) as error:
        print(f"SCAN FAULTS FAIL the good netlist does not trace: {error}")
        return 1
    text = Path(arguments.netlist).read_text()

    # A fault counts as detected only where the good netlist itself passes.
    script = str(Path(__file__).resolve().parent / "scan_shift.py")
    result = subprocess.run([sys.executable, script, *passed, "--netlist", arguments.netlist,
                             "--stitch-report", arguments.stitch_report, "--work", str(work / "good")],
                            capture_output=True, text=True)
    (work / "good.log").write_text(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("SCAN PASS"):
        print(f"SCAN FAULTS FAIL the good netlist does not pass: {verdict[-1] if verdict else 'no verdict'}")
        return 1

    # FAULTY COPIES
    # The SRAM faults need two macros, so that the enable and write faults land on different ones.
    missed = []
    for name in arguments.only:
        if name.startswith("sram_") and len(srams) < 2:
            print(f"MISSED {name}: the netlist has {len(srams)} SRAMs with ce_in and we_in, two are needed")
            missed.append(name)
            continue
        faulty, expected = FAULTS[name](text, chains, first_stage, srams)
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{top}.v").write_text(faulty)
        result = subprocess.run([sys.executable, script, *passed, "--netlist", str(folder / f"{top}.v"),
                                 "--stitch-report", arguments.stitch_report, "--work", str(folder / "run")],
                                capture_output=True, text=True)
        (folder / "scan_shift.log").write_text(result.stdout + result.stderr)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
        verdict = verdict[-1] if verdict else "no verdict"
        if result.returncode != 0 and verdict.startswith("SCAN FAIL") and re.search(expected, verdict):
            print(f"DETECTED {name}: {verdict}")
        else:
            print(f"MISSED {name}: exit {result.returncode}, {verdict}, expected /{expected}/")
            missed.append(name)

    if missed:
        print(f"SCAN FAULTS FAIL {len(missed)} of {len(arguments.only)} missed: {' '.join(missed)}")
        return 1
    print(f"SCAN FAULTS PASS {len(arguments.only)} of {len(arguments.only)} detected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
