#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from compare_liberty import LibertyError, attributes, lookup, parse, table_axes

READ = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
INSERTION = {"max_clock_tree_path": "insertion_max", "min_clock_tree_path": "insertion_min"}
# Block limits rather than port requirements, compared table by table in compare_liberty.py.
IGNORED = {"min_pulse_width", "minimum_period"}


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def one_library(path):
    libraries = groups(parse(path), "library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group")
    return libraries[0]


def conditions(library, path):
    fields = attributes(library[3])
    try:
        figures = tuple(float(fields[name]) for name in ("nom_process", "nom_temperature", "nom_voltage"))
    except (KeyError, ValueError):
        raise LibertyError(f"{path}: no nominal process, temperature and voltage")
    units = (fields.get("time_unit", "").replace(" ", "").lower(),
             "".join(next((item[2] for item in library[3] if item[0] == "complex"
                           and item[1] == "capacitive_load_unit"), [])).replace(" ", "").lower())
    if units != ("1ps", "1ff"):
        raise LibertyError(f"{path}: units {units}, expected 1ps and 1 fF")
    return figures


def templates(library):
    found = {}
    for template in groups(library[3], "lu_table_template"):
        fields = attributes(template[3])
        found[template[2][0]] = ([fields[name] for name in ("variable_1", "variable_2") if name in fields],
                                 table_axes(template[3]))
    return found


def table(group, known, path):
    """Values, axes and axis variables of one table group."""
    name = group[2][0] if group[2] else "scalar"
    if name not in known and name != "scalar":
        raise LibertyError(f"{path}: table {group[1]} uses the unknown template {name}")
    variables, axes = known.get(name, ([], []))
    axes = table_axes(group[3]) or axes
    rows = [item[2] for item in group[3] if item[0] == "complex" and item[1] == "values"]
    try:
        values = [float(number) for row in (rows[0] if rows else []) for number in row.split(",")]
    except ValueError:
        raise LibertyError(f"{path}: table {group[1]} has a value that is not a number")
    size = 1
    for axis in axes:
        size *= len(axis)
    if len(axes) != len(variables) or len(values) != size:
        raise LibertyError(f"{path}: table {group[1]} ({name}) does not match its indexes")
    return values, axes, variables


def evaluate(entry, point, path, where):
    values, axes, variables = entry
    try:
        return lookup(values, axes, [point[variable] for variable in variables])
    except KeyError as error:
        raise LibertyError(f"{path}: {where} is indexed by {error}, which the operating point does not set")


# DRIVER
# The output slew of the ports' driving cell, from a zero slew at its input, as the timer takes set_driving_cell.
def driver_slews(path, cell_name, pin_name):
    library = one_library(path)
    known = templates(library)
    cell = [item for item in groups(library[3], "cell") if item[2][0] == cell_name]
    pin = [item for item in groups(cell[0][3], "pin") if item[2][0] == pin_name] if cell else []
    timing = groups(pin[0][3], "timing") if pin else []
    if len(timing) != 1:
        raise LibertyError(f"{path}: expected one timing group on {cell_name}/{pin_name}")
    tables = {item[1]: table(item, known, path) for item in timing[0][3]
              if item[0] == "group" and item[1] in ("rise_transition", "fall_transition")}
    if len(tables) != 2:
        raise LibertyError(f"{path}: {cell_name}/{pin_name} lacks a transition table")

    def slew(edge, load):
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        return evaluate(tables[f"{edge}_transition"], point, path, f"{cell_name}/{pin_name}")

    return conditions(library, path), slew


# MODEL
# Every signal pin of the block's cell, with its capacitance and timing groups.
def read_model(path):
    library = one_library(path)
    known = templates(library)
    cells = groups(library[3], "cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}

    def walk(items, bus):
        for item in items:
            if item[0] != "group":
                continue
            if item[1] == "bus":
                walk(item[3], item[2][0])
            elif item[1] == "pin":
                fields = attributes(item[3])
                if fields.get("direction") not in ("input", "output"):
                    continue
                capacitance = float(fields.get("capacitance", 0.0))
                loads = {}
                for edge in ("rise", "fall"):
                    edge_capacitance = float(fields.get(f"{edge}_capacitance", capacitance))
                    bounds = [entry[2] for entry in item[3] if entry[0] == "complex"
                              and entry[1] == f"{edge}_capacitance_range"]
                    loads[edge] = ((float(bounds[0][0]), float(bounds[0][1])) if bounds
                                   else (edge_capacitance, edge_capacitance))
                timings = []
                for timing in groups(item[3], "timing"):
                    tables = {entry[1]: table(entry, known, path) for entry in timing[3]
                              if entry[0] == "group" and entry[1] in READ}
                    timings.append((attributes(timing[3]), tables))
                pins[item[2][0]] = {"bus": bus, "direction": fields["direction"], "timings": timings,
                                    "capacitance": loads}

    walk(cells[0][3], None)
    if not pins:
        raise LibertyError(f"{path}: no signal pins")
    return library[2][0], conditions(library, path), pins


# REQUIREMENTS
# Each port's setup and hold (inputs), clock-to-output delay (outputs, late group and early group) and clock
# insertion, read at the driver's slew and the load, for a rising and a falling data edge. As in the timer, the
# late side of a figure sees the high end of a pin's capacitance range and the early side its low end: setup takes
# a late data slew against an early clock slew, and hold the reverse.
def requirements(path, model, slew, load, clock):
    _, _, pins = model
    if clock not in pins:
        raise LibertyError(f"{path}: no clock pin {clock}")
    clock_slew = {side: slew("rise", pins[clock]["capacitance"]["rise"][index])
                  for index, side in enumerate(("early", "late"))}
    found = {}
    for pin, fields in pins.items():
        late = [timing for timing in fields["timings"] if timing[0].get("timing_type") == "rising_edge"
                and "sdf_cond" not in timing[0]]
        early = [timing for timing in fields["timings"] if timing[0].get("timing_type") == "rising_edge"
                 and "sdf_cond" in timing[0]]
        if len(late) > 1 or len(early) > 1 or len(late) != len(early):
            raise LibertyError(f"{path}: {pin} has {len(late)} late and {len(early)} early clock-to-output groups")
        for keys, tables in fields["timings"]:
            kind = keys.get("timing_type", "combinational")
            if kind in IGNORED:
                continue
            if keys.get("related_pin", clock if kind in INSERTION else None) != clock or kind == "combinational":
                raise LibertyError(f"{path}: {pin} has a {kind} arc from {keys.get('related_pin')}")
            if kind in CONSTRAINTS:
                data_side = 1 if kind == "setup_rising" else 0
                for table_name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_name not in tables:
                        raise LibertyError(f"{path}: {pin} {kind} has no {table_name}")
                    point = {"related_pin_transition": clock_slew["early" if data_side else "late"],
                             "constrained_pin_transition": slew(edge, fields["capacitance"][edge][data_side])}
                    quantity = f"{CONSTRAINTS[kind]}_{edge}"
                    if (pin, quantity) in found:
                        raise LibertyError(f"{path}: {pin} has {kind} twice")
                    found[(pin, quantity)] = evaluate(tables[table_name], point, path, f"{pin} {quantity}")
            elif kind == "rising_edge":
                side = 0 if "sdf_cond" in keys else 1
                for table_name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_name not in tables:
                        raise LibertyError(f"{path}: {pin} has no {table_name}")
                    point = {"input_net_transition": clock_slew["late" if side else "early"],
                             "total_output_net_capacitance": load + fields["capacitance"][edge][side]}
                    quantity = f"{'max' if side else 'min'}_{edge}"
                    found[(pin, quantity)] = evaluate(tables[table_name], point, path, f"{pin} {quantity}")
            elif kind in INSERTION and pin == clock:
                if "cell_rise" not in tables:
                    raise LibertyError(f"{path}: {pin} {kind} has no cell_rise")
                side = "late" if kind == "max_clock_tree_path" else "early"
                point = {"input_net_transition": clock_slew[side]}
                found[(pin, INSERTION[kind])] = evaluate(tables["cell_rise"], point, path, f"{pin} {kind}")
            else:
                raise LibertyError(f"{path}: {pin} has a timing type {kind} that this comparison does not read")
    return clock_slew, found


# ROWS
# Bus bits share one row, which shows the bit whose figure moved most. Changes are rounded to 0.001 ps, so that
# the interpolation's rounding cannot make a move of exactly the tolerance count as more.
def row_name(pin, pins):
    bus = pins[pin]["bus"]
    return f"{bus}[*]" if bus else pin


def rows(before, after, reference_pins, model_pins):
    problems = []
    for pin in sorted(set(reference_pins) ^ set(model_pins)):
        problems.append(f"port {pin} only in {'the reference' if pin in reference_pins else 'the model'}")
    for pin in sorted(set(reference_pins) & set(model_pins)):
        if reference_pins[pin]["direction"] != model_pins[pin]["direction"]:
            problems.append(f"port {pin} is an {reference_pins[pin]['direction']} in the reference "
                            f"and an {model_pins[pin]['direction']} in the model")
    for key in sorted(set(before) ^ set(after)):
        if key[0] in reference_pins and key[0] in model_pins:
            problems.append(f"{key[0]} {key[1]} only in {'the reference' if key in before else 'the model'}")
    grouped = {}
    for key in sorted(set(before) & set(after)):
        pin, quantity = key
        change = round(after[key] - before[key], 3)
        row = (row_name(pin, model_pins), quantity)
        if row not in grouped or abs(change) > abs(grouped[row][3]):
            grouped[row] = (pin, before[key], after[key], change)
    return grouped, problems


# EXPLANATIONS
# Tab-separated: corner, port (a bus as name[*]), quantity (hold, or hold_rise), largest change allowed in ps, cause.
def read_explained(path):
    explained = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[4].strip():
            raise LibertyError(f"{path}:{number}: expected corner, port, quantity, bound and cause")
        try:
            bound = float(fields[3])
        except ValueError:
            raise LibertyError(f"{path}:{number}: the bound {fields[3]} is not a number")
        explained.append({"line": number, "corner": fields[0], "port": fields[1], "quantity": fields[2],
                          "bound": bound, "cause": fields[4], "used": False})
    return explained


def matches(quantity, pattern):
    return quantity == pattern or quantity.startswith(pattern + "_")


def pairs(items, option):
    found = {}
    for item in items or []:
        corner, separator, value = item.partition("=")
        if not separator or not corner or not value:
            raise LibertyError(f"{option} {item}: expected CORNER=VALUE")
        if corner in found:
            raise LibertyError(f"{option} {corner} given twice")
        found[corner] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare each port's timing requirement between two block models.")
    parser.add_argument("--reference", action="append", required=True, help="CORNER=LIB of the released model")
    parser.add_argument("--model", action="append", required=True, help="CORNER=LIB of the new model")
    parser.add_argument("--driver-lib", action="append", required=True, help="CORNER=LIB holding the driving cell")
    parser.add_argument("--driver-cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--driver-pin", default="Y")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, default=1.0, help="a change up to this (ps) is not a move")
    parser.add_argument("--explained", help="TSV of moves allowed up to a bound, each with its cause")
    parser.add_argument("--no-higher", action="append", default=[], metavar="CORNER:PORT:QUANTITY",
                        help="a requirement that must not rise above the reference's")
    parser.add_argument("--moved-only", action="store_true", help="print only the rows that moved")
    arguments = parser.parse_args()

    problems = []
    try:
        references = pairs(arguments.reference, "--reference")
        models = pairs(arguments.model, "--model")
        drivers = pairs(arguments.driver_lib, "--driver-lib")
        corners = sorted(set(references) | set(models) | set(drivers))
        for corner in corners:
            for given, option in ((references, "--reference"), (models, "--model"), (drivers, "--driver-lib")):
                if corner not in given:
                    raise LibertyError(f"corner {corner} has no {option}")
        explained = read_explained(arguments.explained) if arguments.explained else []
        bounds = []
        for item in arguments.no_higher:
            fields = item.split(":")
            if len(fields) != 3 or fields[0] not in corners:
                raise LibertyError(f"--no-higher {item}: expected CORNER:PORT:QUANTITY with a compared corner")
            bounds.append(fields)
        results = {}
        for corner in corners:
            driver_conditions, slew = driver_slews(drivers[corner], arguments.driver_cell, arguments.driver_pin)
            reference = read_model(references[corner])
            model = read_model(models[corner])
            if reference[0] != model[0] or reference[1] != model[1] or model[1] != driver_conditions:
                raise LibertyError(f"corner {corner}: the reference ({reference[0]}, {reference[1]}), the model "
                                   f"({model[0]}, {model[1]}) and the driver {driver_conditions} differ")
            before_slew, before = requirements(references[corner], reference, slew, arguments.load, arguments.clock)
            after_slew, after = requirements(models[corner], model, slew, arguments.load, arguments.clock)
            grouped, found = rows(before, after, reference[2], model[2])
            problems += [f"{corner}: {problem}" for problem in found]
            results[corner] = (grouped, before, after, model[2], before_slew, after_slew)
    except (LibertyError, OSError, ValueError, IndexError) as error:
        print(f"PORTS FAIL {error}")
        return 1

    for row in explained:
        if row["corner"] not in corners:
            problems.append(f"{arguments.explained}:{row['line']}: corner {row['corner']} is not compared")

    # TABLE
    for corner in corners:
        grouped, before, after, pins, before_slew, after_slew = results[corner]
        untimed = len(set(pins) - {key[0] for key in set(before) | set(after)})
        print(f"PORTS {corner}: {len(grouped)} rows from {len(set(before) & set(after))} port figures, {untimed} ports "
              f"without timing, clock slew {before_slew['early']:.2f} to {before_slew['late']:.2f} ps (reference), "
              f"{after_slew['early']:.2f} to {after_slew['late']:.2f} ps (model), output load {arguments.load:g} fF "
              f"and the pin's own")
        print(f"PORTS {'corner':6} {'port':22} {'bit':16} {'quantity':14} {'reference':>10} {'model':>10} "
              f"{'change':>8}  status")
        for (port, quantity), (pin, old, new, change) in sorted(grouped.items()):
            status = ""
            if abs(change) > arguments.tolerance:
                rules = [rule for rule in explained if rule["corner"] == corner and rule["port"] == port
                         and matches(quantity, rule["quantity"])]
                if not rules:
                    status = "UNEXPLAINED"
                    problems.append(f"{corner}: {port} {quantity} moved by {change:+.2f} ps ({pin}), not explained")
                elif abs(change) > min(rule["bound"] for rule in rules):
                    status = "OVER BOUND"
                    problems.append(f"{corner}: {port} {quantity} moved by {change:+.2f} ps ({pin}), over the "
                                    f"bound {min(rule['bound'] for rule in rules):g} of line "
                                    f"{min(rules, key=lambda rule: rule['bound'])['line']}")
                else:
                    status = f"explained (line {min(rules, key=lambda rule: rule['bound'])['line']})"
                for rule in rules:
                    rule["used"] = True
            elif arguments.moved_only:
                continue
            bit = pin if pins[pin]["bus"] else "-"
            print(f"PORTS {corner:6} {port:22} {bit:16} {quantity:14} {old:10.2f} {new:10.2f} {change:+8.2f}  "
                  f"{status}".rstrip())

    for rule in explained:
        if rule["corner"] in corners and not rule["used"]:
            problems.append(f"{arguments.explained}:{rule['line']}: {rule['corner']} {rule['port']} "
                            f"{rule['quantity']} matches no move over {arguments.tolerance:g} ps")

    # BOUNDS
    for corner, port, quantity in bounds:
        _, before, after, pins, _, _ = results[corner]
        keys = [key for key in set(before) & set(after)
                if (key[0] == port or row_name(key[0], pins) == port) and matches(key[1], quantity)]
        if not keys:
            problems.append(f"--no-higher {corner}:{port}:{quantity} names no compared figure")
        for key in sorted(keys):
            margin = round(before[key] - after[key], 3)
            verdict = "met" if margin >= 0.0 else "VIOLATED"
            print(f"PORTS bound {corner} {key[0]} {key[1]} no higher: reference {before[key]:.2f}, model "
                  f"{after[key]:.2f}, margin {margin:+.2f} ps, {verdict}")
            if margin < 0.0:
                problems.append(f"{corner}: {key[0]} {key[1]} rose by {-margin:.2f} ps over the reference's")

    if problems:
        for problem in problems:
            print(f"PORTS problem {problem}")
        print(f"PORTS FAIL {len(problems)} problems")
        return 1
    print(f"PORTS PASS every port within {arguments.tolerance:g} ps or its listed bound, and no bounded figure rose "
          f"({len(bounds)} given)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
