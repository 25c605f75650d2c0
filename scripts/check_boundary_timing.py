#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def pairs(items, option):
    found = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{option} {item}: expected CORNER=VALUE")
        corner, value = item.split("=", 1)
        found[corner] = value
    return found


def sha256(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def interface(port):
    base = port.split("[")[0]
    return base.rsplit("_", 1)[0] if "_" in base else base


# LEF
def read_lef_pins(path):
    pins = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    if not pins:
        raise CheckError(f"{path}: no pins")
    return {pin: fields["direction"] for pin, fields in pins.items() if fields["use"] == "SIGNAL"}


# LIBERTY
def read_model(path, cell_name):
    """Pins with their direction and timing types, and the figures a block model must carry."""
    text = Path(path).read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(cell_name) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        raise CheckError(f"{path}: no cell {cell_name}")
    model = {"pins": {}, "area": None, "leakage": None}
    depth = 1
    stack = []
    for line in text[start.end():].splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if opened:
            stack.append((opened.group(1), opened.group(2)))
            if opened.group(1) == "pin":
                model["pins"][opened.group(2)] = {"direction": None, "timing": [], "capacitance": None}
        elif attribute:
            key, value = attribute.groups()
            groups = [kind for kind, _ in stack]
            pin = next((argument for kind, argument in reversed(stack) if kind == "pin"), None)
            if not stack and key == "area":
                model["area"] = float(value)
            elif not stack and key == "cell_leakage_power":
                model["leakage"] = float(value)
            elif pin and groups[-1] == "pin" and key == "direction":
                model["pins"][pin]["direction"] = value
            elif pin and groups[-1] == "pin" and key == "capacitance":
                model["pins"][pin]["capacitance"] = float(value)
            elif pin and groups[-1] == "timing" and key == "timing_type":
                model["pins"][pin]["timing"].append(value)
        depth += line.count("{") - line.count("}")
        while len(stack) > max(depth - 1, 0):
            stack.pop()
        if depth == 0:
            break
    return model


def check_model(path, model, lef_pins, clock_ports):
    faults = []
    if not model["area"]:
        faults.append("no area")
    if not model["leakage"]:
        faults.append("no cell_leakage_power")
    for clock in clock_ports:
        pin = model["pins"].get(clock, {"timing": [], "capacitance": None})
        if not pin["capacitance"]:
            faults.append(f"clock pin {clock} has no capacitance")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in pin["timing"]:
                faults.append(f"clock pin {clock} has no {kind}")
    model_pins = {name: fields["direction"] for name, fields in model["pins"].items()}
    for name in sorted(set(lef_pins) | set(model_pins)):
        if name not in model_pins:
            faults.append(f"{name} is in the LEF and not in the model")
        elif name not in lef_pins:
            faults.append(f"{name} is in the model and not in the LEF")
        elif model_pins[name] != lef_pins[name]:
            faults.append(f"{name} is {lef_pins[name]} in the LEF and {model_pins[name]} in the model")
    return [f"{path}: {fault}" for fault in faults]


# SESSIONS
PORT_SLACKS = r"""
proc port_slacks {file clock_ports} {
    set out [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || $name in $clock_ports} continue
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set worst ""
            set role ""
            foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack]; set role [$end check_role] }
            }
            set slack [expr {$worst eq "" ? "-" : [format %.4f [expr {$worst * 1e12}]]}]
            puts $out [join [list port $name $direction $side $slack $role] \t]
        }
    }
    close $out
}
"""

REFERENCE_SESSION = PORT_SLACKS + r"""
suppress_message STA 1212
foreach lib {LIBS} { read_liberty $lib }
read_db {DB}
read_spef {SPEF}
set ::clock_tree_built 1
read_sdc {SDC}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
write_sdc -digits 6 {OUT}.sdc

# BUDGET REFERENCE
# The register that at_mean_arrival names, with its clock arrival as the max and the min paths see it.
set out [open {OUT}.reference w]
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch $words -reference_pin]
    if {$at < 0} continue
    set pin [lindex $words $at+1]
    set vertex [lindex [$pin vertices] 0]
    set arrival(min) ""
    set arrival(max) ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set time [expr {[[$paths next] arrival] * 1e12}]
            if {$arrival($side) eq "" || [tcl::mathfunc::$side $time $arrival($side)] == $time} { set arrival($side) $time }
        }
        $paths finish
    }
    puts $out [join [list reference [get_name $clock] [get_full_name $pin] [mean_clock_arrival [get_name $clock]] \
        $arrival(min) $arrival(max)] \t]
}
puts $out [join [list worst max [expr {[sta::worst_slack_cmd max] * 1e12}]] \t]
puts $out [join [list worst min [expr {[sta::worst_slack_cmd min] * 1e12}]] \t]
close $out

port_slacks {OUT}.tsv {CLOCKS}
"""

WRAPPER_SESSION = PORT_SLACKS + r"""
read_liberty {MODEL}
foreach lib {LIBS} { read_liberty $lib }
read_verilog {NETLIST}
link_design {TOP}
read_sdc {SDC}
set_operating_conditions -analysis_type on_chip_variation
report_checks -path_delay min_max -digits 2 > {OUT}.rpt
port_slacks {OUT}.tsv {CLOCKS}
"""


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def fill(template, **values):
    for key, value in values.items():
        template = template.replace("{" + key + "}", str(value))
    return template


def run_session(command, script, log):
    with open(log, "w") as output:
        result = subprocess.run(command + [str(script)], stdout=output, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if result.returncode or errors:
        tail = "\n".join((errors or text.splitlines())[-10:])
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n{tail}")


def read_port_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "port":
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        _, name, direction, side, slack, role = fields
        slacks.setdefault(name, {"direction": direction})[side] = None if slack == "-" else (float(slack), role)
    if not slacks:
        raise CheckError(f"{path}: no ports")
    return slacks


def reference_session(corner, args, cache, clock_ports):
    libs = args.libs[corner].split()
    inputs = [args.reference_db, args.spef[corner], args.sdc] + libs
    key = sha256(inputs) + hashlib.sha256(REFERENCE_SESSION.encode()).hexdigest()
    out = cache / f"reference_{corner}"
    stamp = Path(f"{out}.key")
    if stamp.exists() and stamp.read_text() == key and all(Path(f"{out}.{kind}").exists()
                                                           for kind in ("tsv", "sdc", "reference")):
        print(f"BOUNDARY {corner}: reference session of {args.reference_db} reused from {out}.tsv")
    else:
        stamp.unlink(missing_ok=True)
        script = cache / f"reference_{corner}.tcl"
        script.write_text(fill(REFERENCE_SESSION, LIBS=tcl_list(libs), DB=args.reference_db, SPEF=args.spef[corner],
                               SDC=args.sdc, OUT=out, CLOCKS=tcl_list(clock_ports)))
        print(f"BOUNDARY {corner}: timing {args.reference_db} with {args.spef[corner]}")
        run_session(["openroad", "-threads", str(args.threads), "-no_splash", "-exit"], script, f"{out}.log")
        stamp.write_text(key)
    reference = {"worst": {}}
    for line in Path(f"{out}.reference").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 6:
            reference[fields[1]] = {"pin": fields[2], "mean": float(fields[3]),
                                    "min": float(fields[4]), "max": float(fields[5])}
        elif fields[0] == "worst" and len(fields) == 3:
            reference["worst"][fields[1]] = float(fields[2])
        else:
            raise CheckError(f"{out}.reference: cannot read {line!r}")
    return reference, read_port_slacks(f"{out}.tsv"), Path(f"{out}.sdc")


# CONSTRAINTS
def clock_ports_of_sdc(path):
    ports = []
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if found:
            ports.append(found.group(1))
    if not ports:
        raise CheckError(f"{path}: no clock on a port")
    return ports


def sdc_commands(path):
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def wrapper_constraints(path, reference, top):
    """The block's constraints at the wrapper, where the clock port is the only reference.

    The timer counts a delay with -reference_pin from that register's late clock arrival on max paths and from its
    early arrival on min paths, for inputs and outputs alike and with no pessimism removed. So each input delay grows,
    and each output delay shrinks, by the arrival of its own analysis at this corner. The mean arrival that the
    budgets are specified from lies midway, and would put every port off by half the spread of the two."""
    lines = []
    ignored_latency = set()
    kept = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell",
            "set_input_transition", "set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path",
            "set_multicycle_path")
    for line in sdc_commands(path):
        command = line.split()[0]
        if command == "current_design":
            lines.append(f"current_design {top}")
        elif command in ("set_input_delay", "set_output_delay"):
            found = re.search(r"\s-reference_pin \[get_pins \{([^}]*)\}\]", line)
            if found:
                clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line).group(1)
                side = "max" if " -max" in line else "min" if " -min" in line else None
                if side is None or clock not in reference or reference[clock]["pin"] != found.group(1):
                    raise CheckError(f"{path}: cannot move to the clock port: {line}")
                words = line[:found.start()].split() + line[found.end():].split()
                shift = reference[clock][side]
                words[1] = f"{float(words[1]) + (shift if command == 'set_input_delay' else -shift):.4f}"
                line = " ".join(words)
            lines.append(line)
        elif command == "set_timing_derate":
            # A derate on a library cell acts inside the block, where the model's arcs hold it already. The design's
            # own derates act on the model's delay arcs as on any cell's, and not on its setup and hold checks.
            if "[get_" in line:
                continue
            lines.append(line)
        elif command in kept:
            if re.search(r"\[get_(pins|cells|nets|lib_cells)\b", line):
                raise CheckError(f"{path}: names an object inside the block: {line}")
            if command == "set_max_delay" and "-ignore_clock_latency" in line:
                ignored_latency.update(re.findall(r"\[get_ports \{([^}]*)\}\]", line))
            lines.append(line)
        else:
            raise CheckError(f"{path}: no rule for {command}: {line}")
    return "\n".join(lines) + "\n", ignored_latency


def wrapper_netlist(top, cell, lef_pins):
    buses = {}
    for pin, direction in lef_pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (found.group(1), int(found.group(2))) if found else (pin, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    declarations, connections = [], []
    for base, (direction, indices) in sorted(buses.items()):
        width = f" [{max(indices)}:{min(indices)}]" if indices != [None] else ""
        declarations.append(f"  {direction}{width} {base};")
        connections.append(f"    .{base}({base})")
    return (f"module {top} ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
            f"\n  {cell} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# SIGN-OFF RECORD
def read_signoff(directory):
    path = Path(directory) / "sta.tsv"
    if not path.exists():
        raise CheckError(f"{path} is missing: run the sign-off first")
    record = {"worst": {}, "ports": {}, "starts": {}, "reference": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            record["worst"][fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "reference":
            record["reference"][fields[1]] = (fields[2], float(fields[3]) * 1000)
        elif fields[0] == "slack":
            side, _, is_port, slack, end, start = fields[1:7]
            if is_port == "1":
                record["ports"][(end, side)] = float(slack) * 1000
            elif "/" not in start:
                previous = record["starts"].get((start, side))
                record["starts"][(start, side)] = min(float(slack) * 1000, previous if previous is not None else 1e9)
    if not record["worst"] or not record["reference"]:
        raise CheckError(f"{path}: no worst slack or budget reference")
    return record


def compare_with_signoff(corner, record, reference, flat, tolerance=0.05):
    """The own reference session must give sign-off's figures where sign-off reports them."""
    faults = []
    for side in ("max", "min"):
        if abs(record["worst"][side] - reference["worst"][side]) > tolerance:
            faults.append(f"worst {side} slack {reference['worst'][side]:.3f} ps, sign-off {record['worst'][side]:.3f}")
    for clock, (pin, mean) in record["reference"].items():
        own = reference.get(clock)
        if own is None or own["pin"] != pin or abs(own["mean"] - mean) > tolerance:
            faults.append(f"budget reference of {clock}: {own}, sign-off {pin} at {mean:.3f} ps")
    for (port, side), slack in record["ports"].items():
        own = flat.get(port, {}).get(side)
        if own is None or abs(own[0] - slack) > tolerance:
            faults.append(f"{port} {side}: {own and own[0]} ps, sign-off {slack:.3f}")
    for (port, side), slack in record["starts"].items():
        own = flat.get(port, {}).get(side)
        if own is None or own[0] > slack + tolerance:
            faults.append(f"paths from {port} ({side}): worst {own and own[0]} ps, sign-off lists {slack:.3f}")
    checked = len(record["ports"]) + len(record["starts"])
    agreed = checked - sum(1 for fault in faults if not fault.startswith(("worst", "budget")))
    print(f"BOUNDARY {corner}: own session agrees with sign-off's report on {agreed} of {checked} port figures")
    return [f"{corner}: {fault}" for fault in faults]


# COMPARISON
def compare(corner, flat, wrapped, ignored_latency, tolerance, out):
    faults, rows, groups = [], [], {}
    for port in sorted(set(flat) | set(wrapped)):
        direction = (flat.get(port) or wrapped.get(port))["direction"]
        group = groups.setdefault((interface(port), direction), {"ports": 0, "untimed": 0, "max": [], "min": []})
        group["ports"] += 1
        timed = False
        for side in ("max", "min"):
            own = flat.get(port, {}).get(side)
            model = wrapped.get(port, {}).get(side)
            if own is None and model is None:
                continue
            timed = True
            note = ""
            if port in ignored_latency:
                note = "not compared: its max delay ignores clock latency, which the model's arc holds"
            elif model is None:
                note = "FAIL: no arc in the model"
            elif own is None:
                note = "FAIL: the model times a path that the block does not"
            elif abs(model[0] - own[0]) > tolerance:
                note = f"FAIL: differs by {model[0] - own[0]:+.2f} ps"
            if note.startswith("FAIL"):
                faults.append(f"{corner} {port} {side}: {note[6:]}")
            if own and model and not note.startswith("not"):
                group[side].append((own[0], model[0], port))
            rows.append([port, direction, side, own and f"{own[0]:.2f}", model and f"{model[0]:.2f}", note])
        if not timed:
            group["untimed"] += 1
    with open(out, "w") as handle:
        handle.write("port\tdirection\tcheck\tblock_ps\tmodel_ps\tnote\n")
        for row in rows:
            handle.write("\t".join(value or "-" for value in row) + "\n")
    print(f"BOUNDARY {corner}: worst slack by port group, block (sign-off's database) against model (wrapper), ps")
    print(f"  {'group':<16} {'ports':>5} {'untimed':>7}   {'setup block':>11} {'model':>8}   {'hold block':>10} "
          f"{'model':>8}   {'largest gap':>11}")
    for (name, direction), group in sorted(groups.items()):
        cells, gaps = [], [abs(model - own) for side in ("max", "min") for own, model, _ in group[side]]
        for side in ("max", "min"):
            if group[side]:
                own, model, _ = min(group[side])
                cells += [f"{own:.2f}", f"{min(model for _, model, _ in group[side]):.2f}"]
            else:
                cells += ["-", "-"]
        gap = f"{max(gaps):.2f}" if gaps else "-"
        print(f"  {name + ' ' + direction:<16} {group['ports']:>5} {group['untimed']:>7}   {cells[0]:>11} "
              f"{cells[1]:>8}   {cells[2]:>10} {cells[3]:>8}   {gap:>11}")
    for row in rows:
        if row[5].startswith("not compared"):
            print(f"  {row[0]} {row[2]}: block {row[3]}, model {row[4]}; {row[5]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the block's timing models against the block's own.")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY, the block's model")
    parser.add_argument("--libs", action="append", required=True, help="CORNER='LIBERTY ...', the cells' and SRAMs'")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF of the reference database")
    parser.add_argument("--signoff-timing", action="append", required=True,
                        help="CORNER=DIR, sign-off's timing reports of the functional mode at that corner")
    parser.add_argument("--reference-db", required=True, help="sign-off's database of the layout")
    parser.add_argument("--signoff-report", help="sign-off's report.json, to tell that it read the same DEF")
    parser.add_argument("--def", dest="def_file", help="the DEF that the views were written from")
    parser.add_argument("--sdc", required=True, help="the functional mode's constraints")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, largest gap between block and model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cache", help="folder of the block's own sessions, kept while their inputs stay; default --work")
    args = parser.parse_args()

    work = Path(args.work)
    cache = Path(args.cache or args.work)
    for folder in (work, cache):
        folder.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        args.models = pairs(args.model, "--model")
        args.libs = pairs(args.libs, "--libs")
        args.spef = pairs(args.spef, "--spef")
        args.signoff_timing = pairs(args.signoff_timing, "--signoff-timing")
        for corner in args.models:
            for option in ("libs", "spef", "signoff_timing"):
                if corner not in getattr(args, option):
                    raise CheckError(f"no --{option.replace('_', '-')} for corner {corner}")

        if args.signoff_report and args.def_file:
            read = json.loads(Path(args.signoff_report).read_text()).get("inputs", {})
            if read.get(args.def_file) != sha256([args.def_file]):
                raise CheckError(f"{args.signoff_report} is of another {args.def_file}: run the sign-off again")

        clock_ports = clock_ports_of_sdc(args.sdc)
        lef_pins = read_lef_pins(args.lef)
        top = f"{args.design}_wrapper"
        (work / f"{top}.v").write_text(wrapper_netlist(top, args.design, lef_pins))

        for corner, model_path in args.models.items():
            model = read_model(model_path, args.design)
            model_faults = check_model(model_path, model, lef_pins, clock_ports)
            clock = model["pins"].get(clock_ports[0], {})
            print(f"BOUNDARY {corner}: {model_path}: area {model['area']} um2, leakage {model['leakage']} "
                  f"(library units), {clock_ports[0]} capacitance {clock.get('capacitance')} fF")
            faults += model_faults

            reference, flat, effective = reference_session(corner, args, cache, clock_ports)
            faults += compare_with_signoff(corner, read_signoff(args.signoff_timing[corner]), reference, flat)
            for name, figures in reference.items():
                if name != "worst":
                    print(f"BOUNDARY {corner}: budgets of {name} count from {figures['pin']}, at "
                          f"{figures['min']:.2f} ps (min paths) and {figures['max']:.2f} ps (max paths), mean "
                          f"{figures['mean']:.2f} ps")

            constraints, ignored_latency = wrapper_constraints(effective, reference, top)
            (work / f"wrapper_{corner}.sdc").write_text(constraints)
            script = work / f"wrapper_{corner}.tcl"
            script.write_text(fill(WRAPPER_SESSION, MODEL=model_path, LIBS=tcl_list(args.libs[corner].split()),
                                   NETLIST=work / f"{top}.v", TOP=top, SDC=work / f"wrapper_{corner}.sdc",
                                   OUT=work / f"wrapper_{corner}", CLOCKS=tcl_list(clock_ports)))
            run_session(["sta", "-threads", str(args.threads), "-no_splash", "-exit"], script,
                        work / f"wrapper_{corner}.log")
            wrapped = read_port_slacks(work / f"wrapper_{corner}.tsv")
            faults += compare(corner, flat, wrapped, ignored_latency, args.tolerance, work / f"boundary_{corner}.tsv")
    except (CheckError, OSError, ValueError) as error:
        print(f"BOUNDARY FAIL: {error}")
        return 1

    for fault in faults[:40]:
        print(f"BOUNDARY FAIL: {fault}")
    if faults:
        print(f"BOUNDARY FAIL: {len(faults)} faults")
        return 1
    print(f"BOUNDARY PASS: every timed port within {args.tolerance} ps at {', '.join(args.models)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
