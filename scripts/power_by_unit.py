import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

SRAM_MASTER = "fakeram_256x128"
GRID_BUFFER = "u_local.u_grid_buffer.u_ram"
TOLERANCE_MW = 0.01
BUDGET_HEADER = ["unit", "srams_mw", "cells_mw", "total_mw"]
BUDGET_ROUNDING_MW = 0.0015

UNITS = [("u_head", "input/head"), ("u_stats", "statistics"), ("u_tone", "tone"),
         ("u_local.u_grid_buffer", "grid buffer"), ("u_local", "local"), ("u_gamut", "gamut"),
         ("u_out_queue", "output queue"), ("u_enable", "enable copies"), ("u_reset_sync", "reset")]
UNIT_ORDER = [unit for _, unit in UNITS] + ["clock tree", "spare cells", "others"]
KIND_ORDER = ["SRAM", "flops behind a clock gate", "flops without a clock gate", "clock tree", "clock gates",
              "repair buffers", "hold buffers", "port buffers", "other logic", "leakage"]
REPAIR_NAMES = re.compile(r"(rebuffer|fanout|load_slew|clkgate_enable)\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def read_text(file):
    try:
        return Path(file).read_text()
    except OSError as error:
        fail(f"cannot read {file}: {error.strerror}")


# INPUTS
def read_instances(file):
    lines = read_text(file).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{file}: not a per-instance power report")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            internal, switching, leakage, total = (float(word) for word in words[2:])
        except ValueError:
            fail(f"{file}:{number}: cannot parse '{line}'")
        if len(words) != 6 or abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{file}:{number}: cannot parse '{line}'")
        instances[words[0]] = {"cell": words[1], "internal": internal, "switching": switching, "leakage": leakage}
    return instances


def read_activity(file):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(file).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            fail(f"{file}:{number}: cannot parse '{line}'")
    if not activity:
        fail(f"{file}: no pin activity")
    return activity


# Energy per transition of each input pin's internal power, and the bus pins, whose groups the timer does not
# give to their bits.
def read_pin_energy(file):
    text = read_text(file)
    energy, bus_groups = {}, []
    group_end = r"(?=\n\s*(?:pin|bus)\(|\n\s*cell_leakage_power)"
    for match in re.finditer(r"\n\s*(pin|bus)\((\w+)\)\s*\{(.*?)\n\s*\}\s*" + group_end, text, re.S):
        kind, pin, body = match.groups()
        groups = re.findall(r"internal_power\(\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", body, re.S)
        if not groups:
            continue
        if kind == "bus":
            bus_groups.append(pin)
            continue
        if len(groups) > 1 or "when" in groups[0]:
            fail(f"{file}: pin {pin} has conditional internal power")
        tables = re.findall(r"(rise|fall)_power\(\w+\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", groups[0], re.S)
        values = {edge: {float(value) for value in numbers.split(",")} for edge, numbers in tables}
        if set(values) != {"rise", "fall"} or any(len(edge) != 1 for edge in values.values()):
            fail(f"{file}: pin {pin} has internal power that depends on slew")
        # The timer takes the view's energies as pJ, whatever its units say. The check of each SRAM against the
        # report below fails if that changes.
        energy[pin] = (values["rise"].pop() + values["fall"].pop()) / 2 * 1e-12
    if "clk" not in energy:
        fail(f"{file}: no internal power on clk")
    return energy, bus_groups


def read_netlist(file):
    text = read_text(file)
    cells = {}
    for match in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
        master, name, body = match[1], match[2].strip().lstrip("\\"), match[3]
        if master in ("input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
        cells[name] = {"master": master, "pins": pins}
    if not cells:
        fail(f"{file}: no cell instances")
    return cells


# A budget gives every unit once, then the total: unit, SRAMs, cells and total in mW, with a header line.
def read_budget(file):
    budget, total = {}, None
    lines = [(number, line) for number, line in enumerate(read_text(file).splitlines(), 1) if line.strip()]
    if not lines or lines[0][1].split("\t") != BUDGET_HEADER:
        fail(f"{file}: no header {' '.join(BUDGET_HEADER)}")
    for number, line in lines[1:]:
        words = line.split("\t")
        try:
            if len(words) != 4:
                raise ValueError
            srams, cells, row_total = (float(word) for word in words[1:])
        except ValueError:
            fail(f"{file}:{number}: cannot parse '{line}'")
        if abs(srams + cells - row_total) > BUDGET_ROUNDING_MW:
            fail(f"{file}:{number}: {words[0]} gives {srams:.3f} + {cells:.3f} mW, not {row_total:.3f} mW")
        if words[0] == "total":
            if total is not None:
                fail(f"{file}:{number}: a second total")
            total = row_total
        elif words[0] not in UNIT_ORDER:
            fail(f"{file}:{number}: unknown unit '{words[0]}'")
        elif words[0] in budget or total is not None:
            fail(f"{file}:{number}: {words[0]} again or after the total")
        else:
            budget[words[0]] = row_total
    missing = [unit for unit in UNIT_ORDER if unit not in budget]
    if missing or total is None:
        fail(f"{file}: no row for {', '.join(missing or ['total'])}")
    if abs(sum(budget.values()) - total) > BUDGET_ROUNDING_MW * len(budget):
        fail(f"{file}: the units add up to {sum(budget.values()):.3f} mW, the total is {total:.3f} mW")
    return budget, total


def sram_adder(file):
    try:
        limits = tomllib.loads(read_text(file))
        return float(limits["power"]["macro_mw"][SRAM_MASTER])
    except (tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        fail(f"{file}: no power.macro_mw.{SRAM_MASTER} ({error})")


# CONNECTIVITY
def connect(cells):
    driver, sinks = {}, defaultdict(list)
    for name, cell in cells.items():
        for pin, nets in cell["pins"].items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    sinks[net].append(name)
    return driver, sinks


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


def clock_cells(cells, sinks, clock_port):
    tree, waiting, seen = set(), [clock_port], {clock_port}
    while waiting:
        net = waiting.pop()
        for name in sinks[net]:
            master = cells[name]["master"]
            if is_buffer(master) or master.startswith("ICG"):
                if is_buffer(master):
                    tree.add(name)
                for out in ("Y", "GCLK"):
                    for next_net in cells[name]["pins"].get(out, []):
                        if next_net not in seen:
                            seen.add(next_net)
                            waiting.append(next_net)
    return tree


def behind_gate(cells, driver, name):
    net = cells[name]["pins"]["CLK"][0]
    while net in driver:
        master = cells[driver[net]]["master"]
        if master.startswith("ICG"):
            return True
        if not is_buffer(master):
            return False
        net = cells[driver[net]]["pins"]["A"][0]
    return False


def unit_by_name(name):
    if name.startswith("spare_"):
        return "spare cells"
    clone = re.match(r"clone_\d+_(u_[a-z_]+?)_(g_|u_)", name)
    prefix = clone[1] if clone else name
    for start, unit in UNITS:
        if prefix == start or prefix.startswith(start + "."):
            return unit
    return None


# Logic without a hierarchical name belongs to the unit of the cells it drives, or failing that, of its drivers.
def spread_units(cells, driver, sinks, units):
    for forward in (False, True):
        found = True
        while found:
            found = {}
            for name, cell in cells.items():
                if name in units:
                    continue
                votes = Counter()
                for pin, nets in cell["pins"].items():
                    if (pin in OUTPUT_PINS) == forward:
                        continue
                    for net in nets:
                        neighbours = [driver[net]] if forward and net in driver else [] if forward else sinks[net]
                        votes.update(units[other] for other in neighbours if other in units)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            units.update(found)


# TABLES
def table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines) + "\n")


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def signed(value):
    return f"{round(value, 3) + 0.0:+.3f}"


# ONE RUN
def analyse(folder, limits):
    folder = Path(folder)
    instances = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    energy, bus_groups = read_pin_energy(folder / "power/macro0.lib")
    cells = read_netlist(folder / "layout/final.v")
    adder = sram_adder(limits) * 1e-3
    try:
        report = json.loads(read_text(folder / "report.json"))
        level, power_mw = report["name"], report["figures"]["power_mw"]
    except (json.JSONDecodeError, KeyError):
        fail(f"{folder / 'report.json'}: no name or power_mw figure")
    missing = [name for name, figures in instances.items() if name not in cells and figures["internal"] +
               figures["switching"] + figures["leakage"] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    driver, sinks = connect(cells)
    tree = clock_cells(cells, sinks, "clk")
    units = {name: "clock tree" for name in tree}
    for name in cells:
        unit = unit_by_name(name)
        if unit and name not in units:
            units[name] = unit
    spread_units(cells, driver, sinks, units)

    # SRAMS
    by_unit = defaultdict(float)
    sram_by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    srams = {}
    for name in sorted(name for name, figures in instances.items() if figures["cell"] == SRAM_MASTER):
        figures = instances[name]
        try:
            clock = energy["clk"] * activity[f"{name}.clk"][0]
            others = sum(energy[pin] * activity[f"{name}.{pin}"][0] for pin in energy if pin != "clk")
            ce_duty, we_duty = activity[f"{name}.ce_in"][1], activity[f"{name}.we_in"][1]
        except KeyError as error:
            fail(f"{folder}: no activity for {error}")
        if abs(clock + others - figures["internal"]) > 1e-8:
            fail(f"{name}: clock pin and other pins give {mw(clock + others)} mW, the report {mw(figures['internal'])}")
        total = figures["internal"] + figures["switching"] + figures["leakage"] + adder
        srams[name] = {"clock": clock, "others": others, "switching": figures["switching"],
                       "leakage": figures["leakage"], "adder": adder, "total": total, "ce": ce_duty, "we": we_duty}
        unit = "grid buffer" if name == GRID_BUFFER else units.get(name, "others")
        by_unit[unit] += total
        sram_by_unit[unit] += total
        by_kind["SRAM"] += total

    # STANDARD CELLS
    for name, figures in instances.items():
        if figures["cell"] == SRAM_MASTER or name not in cells:
            continue
        master = figures["cell"]
        dynamic = figures["internal"] + figures["switching"]
        if master.startswith("ICG"):
            kind = "clock gates"
        elif master.startswith(("SDF", "DFF", "DHL", "DLL")):
            kind = "flops behind a clock gate" if behind_gate(cells, driver, name) else "flops without a clock gate"
        elif name in tree:
            kind = "clock tree"
        elif re.match(r"hold\d+$", name):
            kind = "hold buffers"
        elif REPAIR_NAMES.match(name):
            kind = "repair buffers"
        elif re.match(r"(input|output)\d+$", name):
            kind = "port buffers"
        else:
            kind = "other logic"
        by_kind[kind] += dynamic
        by_kind["leakage"] += figures["leakage"]
        by_unit[units.get(name, "others")] += dynamic + figures["leakage"]

    for title, sums in (("units", by_unit), ("kinds", by_kind)):
        if abs(sum(sums.values()) * 1e3 - power_mw) > TOLERANCE_MW:
            fail(f"{folder}: the {title} add up to {mw(sum(sums.values()))} mW, sign-off's power_mw is "
                 f"{power_mw:.3f} mW")
    return {"name": level, "power_mw": power_mw, "by_unit": by_unit, "sram_by_unit": sram_by_unit,
            "by_kind": by_kind, "srams": srams, "bus_groups": bus_groups}


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and by kind, in reStructuredText.")
    parser.add_argument("signoff", help="sign-off output folder, such as build/signoff/bodrog_tmo")
    parser.add_argument("--limits", default="signoff/bodrog_tmo.limits.toml", help="limits file with power.macro_mw")
    parser.add_argument("--compare", help="another sign-off output folder, whose figures are put beside these")
    parser.add_argument("--compare-limits", help="limits file of the other run, by default --limits")
    parser.add_argument("--budget", help="budget by unit, a TSV with the columns " + " ".join(BUDGET_HEADER))
    args = parser.parse_args()

    budget, budget_total = read_budget(args.budget) if args.budget else (None, None)
    run = analyse(args.signoff, args.limits)
    other = analyse(args.compare, args.compare_limits or args.limits) if args.compare else None
    if other and sorted(other["srams"]) != sorted(run["srams"]):
        fail(f"the SRAMs of {args.compare} are not those of {args.signoff}")
    power_mw = run["power_mw"]
    by_unit, sram_by_unit, by_kind = run["by_unit"], run["sram_by_unit"], run["by_kind"]

    # BY UNIT AND KIND
    header = ["unit", "SRAMs (mW)", "cells (mW)", "total (mW)", "share (%)"]
    rows = [[unit, mw(sram_by_unit[unit]), mw(by_unit[unit] - sram_by_unit[unit]), mw(by_unit[unit]),
             f"{by_unit[unit] * 1e5 / power_mw:.1f}"] for unit in UNIT_ORDER]
    rows.append(["total", mw(sum(sram_by_unit.values())), mw(sum(by_unit.values()) - sum(sram_by_unit.values())),
                 mw(sum(by_unit.values())), "100.0"])
    if other:
        header += [f"{other['name']} (mW)", "difference (mW)"]
        for row, unit in zip(rows, UNIT_ORDER + ["total"]):
            theirs = sum(other["by_unit"].values()) if unit == "total" else other["by_unit"][unit]
            ours = sum(by_unit.values()) if unit == "total" else by_unit[unit]
            row += [mw(theirs), signed((ours - theirs) * 1e3)]
    if budget:
        header += ["budget (mW)", "against budget (mW)"]
        for row, unit in zip(rows, UNIT_ORDER + ["total"]):
            ours = sum(by_unit.values()) * 1e3 if unit == "total" else by_unit[unit] * 1e3
            planned = budget_total if unit == "total" else budget[unit]
            row += [f"{planned:.3f}", signed(ours - planned)]
    table("Power by unit", header, rows)

    header = ["kind", "mW", "share (%)"]
    rows = [[kind, mw(by_kind[kind]), f"{by_kind[kind] * 1e5 / power_mw:.1f}"] for kind in KIND_ORDER]
    rows.append(["total", mw(sum(by_kind.values())), "100.0"])
    if other:
        header += [f"{other['name']} (mW)", "difference (mW)"]
        for row, kind in zip(rows, KIND_ORDER + ["total"]):
            theirs = sum(other["by_kind"].values()) if kind == "total" else other["by_kind"][kind]
            ours = sum(by_kind.values()) if kind == "total" else by_kind[kind]
            row += [mw(theirs), signed((ours - theirs) * 1e3)]
    table("Power by kind", header, rows)

    # SRAMS
    srams = run["srams"]
    table("SRAMs (mW)", ["instance", "clock pin", "other pins", "switching", "leakage", "adder", "total",
                         "report without adder"],
          [[name] + [mw(figures[key], 4) for key in ("clock", "others", "switching", "leakage", "adder", "total")] +
           [mw(figures["total"] - figures["adder"], 4)] for name, figures in srams.items()])
    table("SRAM enable duty (%)", ["instance", "ce_in", "we_in"],
          [[name, f"{figures['ce'] * 100:.1f}", f"{figures['we'] * 100:.2f}"] for name, figures in srams.items()])
    if other:
        theirs = other["srams"]
        table(f"SRAMs beside {other['name']}",
              ["instance", "clock pin (mW)", f"{other['name']} clock pin (mW)", "total (mW)",
               f"{other['name']} total (mW)", "ce_in (%)", f"{other['name']} ce_in (%)"],
              [[name, mw(srams[name]["clock"], 4), mw(theirs[name]["clock"], 4), mw(srams[name]["total"], 4),
                mw(theirs[name]["total"], 4), f"{srams[name]['ce'] * 100:.1f}", f"{theirs[name]['ce'] * 100:.1f}"]
               for name in srams])
    print(f"Internal power on the buses {', '.join(run['bus_groups'])} is not counted by the timer, and not here.")
    print(f"Sign-off's power_mw is {power_mw:.3f} mW ({run['name']}).")
    if other:
        print(f"Sign-off's power_mw of {args.compare} is {other['power_mw']:.3f} mW ({other['name']}).")
    if budget:
        print(f"The budget {args.budget} gives {budget_total:.3f} mW, {signed(power_mw - budget_total)} mW against it.")


if __name__ == "__main__":
    main()
