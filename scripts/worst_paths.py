import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLASSES = ["scan", "enable", "port", "SRAM input", "SRAM read", "within unit", "across units"]
ENABLE_UNIT = "u_enable"
HOLD_BUFFER = re.compile(r"^hold\d+$")
TOLERANCE = 0.15  # ps, against reports with four digits in ns

CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
LABELS = [
    CLOCK_EDGE,
    re.compile(r"^clock source latency$"),
    re.compile(r"^clock network delay \((ideal|propagated)\)$"),
    re.compile(r"^clock uncertainty$"),
    re.compile(r"^clock reconvergence pessimism$"),
    re.compile(r"^library (setup|hold) time$"),
    re.compile(r"^clock gating (setup|hold) time$"),
    re.compile(r"^(input|output) external delay$"),
    re.compile(r"^(max|min)_delay$"),
    re.compile(r"^data (arrival|required) time$"),
    re.compile(r"^slack \((MET|VIOLATED)\)$"),
]
EDGE_LINE = re.compile(r"^(?P<fields>(?:\s*-?\d+(?:\.\d+)?)*?)\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+"
                       r"(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^()]+)\)$")
LABEL_LINE = re.compile(r"^\s*(?:(?P<delay>-?\d+\.\d+)\s+)?(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?"
                        r"(?P<label>[a-z_].*?)\s*$")


class ReportError(Exception):
    pass


# PATH CLASSES

def unit(name):
    return name.split("/")[0].split(".")[0]


def path_class(start, start_kind, end, end_kind):
    if end_kind == "register" and end.rsplit("/", 1)[-1] == "SI":
        return "scan"
    if start_kind != "port" and unit(start) == ENABLE_UNIT:
        return "enable"
    if "port" in (start_kind, end_kind):
        return "port"
    if end_kind == "sram":
        return "SRAM input"
    if start_kind == "sram":
        return "SRAM read"
    return "within unit" if unit(start) == unit(end) else "across units"


# SIGN-OFF'S TABLE OF FACTS

class Facts:
    def __init__(self, path):
        self.path = path
        self.ports = set()
        self.macro_pins = set()
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.clocks = set()
        self.registers = set()
        ended = False
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                words = line.rstrip("\n").split("\t")
                if ended:
                    raise ReportError(f"{path}:{number}: lines after the end marker")
                if words[0] == "port":
                    self.ports.add(words[1])
                elif words[0] == "macro_pin":
                    self.macro_pins.add(words[1])
                elif words[0] == "clock":
                    self.clocks.add(words[1])
                elif words[0] == "register":
                    self.registers.add(words[1])
                elif words[0] == "slack":
                    if len(words) != 7 or words[1] not in self.slacks:
                        raise ReportError(f"{path}:{number}: unparsed slack line")
                    side, role, _, slack, end, start = words[1:]
                    self.slacks[side].append((float(slack) * 1000, end, start, role))
                elif words[0] == "worst":
                    self.worst[words[1]] = float(words[2]) * 1000
                elif words[0] == "end":
                    ended = True
        if not ended:
            raise ReportError(f"{path}: no end marker, the file is cut short")
        for side in ("max", "min"):
            if not self.slacks[side]:
                raise ReportError(f"{path}: no {side} slack lines")
            if side not in self.worst:
                raise ReportError(f"{path}: no worst {side} slack")
            self.slacks[side].sort()
        if not self.ports or not self.macro_pins or not self.clocks or not self.registers:
            raise ReportError(f"{path}: no port, macro pin, clock or register lines")

    def kind(self, name):
        if name in self.ports:
            return "port"
        if name in self.macro_pins:
            return "sram"
        return "register"

    def worst_by_class(self, side):
        found = {}
        for slack, end, start, _ in self.slacks[side]:
            label = path_class(start, self.kind(start), end, self.kind(end))
            if label not in found:
                found[label] = (slack, end, start)
        return found

    def slack_at(self, side, end):
        for slack, other, _, _ in self.slacks[side]:
            if other == end:
                return slack
        return None


# TIMING REPORTS

class TimingPath:
    pass


def parse_number(text, where):
    try:
        return float(text) * 1000
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number")


def parse_points(lines, where):
    points = []
    for offset, line in lines:
        match = EDGE_LINE.match(line)
        if match:
            points.append(("pin", parse_number(match["delay"], f"{where}+{offset}"),
                           parse_number(match["time"], f"{where}+{offset}"), match["pin"], match["cell"]))
            continue
        match = LABEL_LINE.match(line)
        if not match or not any(label.match(match["label"]) for label in LABELS):
            raise ReportError(f"{where}+{offset}: unparsed line {line.strip()!r}")
        delay = parse_number(match["delay"], f"{where}+{offset}") if match["delay"] else None
        points.append(("label", delay, parse_number(match["time"], f"{where}+{offset}"), match["label"], None))
    return points


def parse_block(block, where, facts):
    path = TimingPath()
    lines = list(enumerate(block))
    header = {}
    body_at = None
    for offset, line in lines:
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner): (.*)$", line)
        if match:
            header[match[1]] = match[2].strip()
            if match[1] in ("Startpoint", "Endpoint") and "(" not in match[2] and offset + 1 < len(block):
                header[match[1] + " kind"] = block[offset + 1].strip()
            elif match[1] in ("Startpoint", "Endpoint"):
                header[match[1] + " kind"] = match[2][match[2].index("("):]
                header[match[1]] = match[2][:match[2].index("(")].strip()
        if re.match(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$", line):
            body_at = offset + 2
            break
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError(f"{where}: no {key} line")
    if body_at is None or body_at > len(block) or not block[body_at - 1].startswith("-----"):
        raise ReportError(f"{where}: no table header")
    path.start, path.end = header["Startpoint"], header["Endpoint"]
    path.start_kind_text = header["Startpoint kind"]
    path.group, path.side = header["Path Group"], header["Path Type"]
    if path.side not in ("max", "min"):
        raise ReportError(f"{where}: path type {path.side!r}")

    rest = lines[body_at:]
    split = [index for index, (_, line) in enumerate(rest) if line.startswith("-----")]
    if len(split) != 2:
        raise ReportError(f"{where}: expected the required and slack sections, found {len(split)} rules")
    timed = [(offset, line) for offset, line in rest[:split[0]] if line.strip()]
    summary = [(offset, line) for offset, line in rest[split[0] + 1:split[1]] if line.strip()]
    closing = [(offset, line) for offset, line in rest[split[1] + 1:] if line.strip()]
    points = parse_points(timed, where)
    arrival_at = [index for index, point in enumerate(points) if point[3] == "data arrival time"]
    required_at = [index for index, point in enumerate(points) if point[3] == "data required time"]
    if len(arrival_at) != 1 or len(required_at) != 1 or arrival_at[0] > required_at[0]:
        raise ReportError(f"{where}: no data arrival and required times")
    launch_points = points[:arrival_at[0]]
    capture_points = points[arrival_at[0] + 1:required_at[0]]
    path.arrival = points[arrival_at[0]][2]
    path.required = points[required_at[0]][2]
    if len(summary) != 2 or len(closing) != 1:
        raise ReportError(f"{where}: the slack section is cut short")
    slack_point = parse_points(closing, where)[0]
    if not slack_point[3].startswith("slack"):
        raise ReportError(f"{where}: no slack line")
    path.slack = slack_point[2]
    check = path.required - path.arrival if path.side == "max" else path.arrival - path.required
    if abs(check - path.slack) > TOLERANCE:
        raise ReportError(f"{where}: slack {path.slack:.1f} ps does not follow from the times ({check:.1f} ps)")

    # LAUNCH
    pins = [point for point in launch_points if point[0] == "pin"]
    external = [index for index, point in enumerate(launch_points) if point[3] == "input external delay"]
    if external:
        index = external[0]
        path.launch = launch_points[index - 1][2]
        path.external = launch_points[index][1]
        data = [point for point in launch_points[index + 1:] if point[0] == "pin"]
        path.start_pin = data[0][3] if data else ""
    else:
        path.external = 0.0
        owned = [index for index, point in enumerate(pins) if point[3].startswith(path.start + "/")]
        if len(owned) < 2:
            raise ReportError(f"{where}: no clock and output pin of {path.start}")
        path.launch = pins[owned[0]][2]
        data = pins[owned[1]:]
        path.start_pin = data[0][3]
    if not data:
        raise ReportError(f"{where}: no data path")
    path.end_pin = data[-1][3]
    path.data = path.arrival - path.launch
    path.stages = data[1:-1]
    path.levels = len(path.stages)
    path.hold_buffers = [point for point in path.stages if HOLD_BUFFER.match(point[3].split("/")[0])]
    path.launch_stage = data[0][1]
    path.largest = max(path.stages, key=lambda point: point[1]) if path.stages else None

    capture_pins = [point for point in capture_points if point[0] == "pin"]
    path.capture = capture_pins[-1][2] if capture_pins else None
    launch_edge = [point[2] for point in launch_points if point[0] == "label" and CLOCK_EDGE.match(point[3])]
    capture_edge = [point[2] for point in capture_points if point[0] == "label" and CLOCK_EDGE.match(point[3])]
    if path.capture is not None:
        if not launch_edge or not capture_edge:
            raise ReportError(f"{where}: no clock edge")
        path.skew = (path.capture - capture_edge[0]) - (path.launch - launch_edge[0])
    if max(abs(path.arrival), abs(path.required)) > 100000:
        raise ReportError(f"{where}: times far beyond a period; the report is not in ns")
    path.terms = {point[3]: point[1] for point in capture_points if point[0] == "label" and point[1] is not None}

    path.start_kind = "port" if "input port" in path.start_kind_text else facts.kind(path.start_pin)
    path.end_kind = "port" if "output port" in header["Endpoint kind"] else facts.kind(path.end_pin)
    path.label = path_class(path.start_pin, path.start_kind, path.end_pin, path.end_kind)
    return path


def parse_report(file, facts):
    try:
        text = Path(file).read_text()
    except OSError as error:
        raise ReportError(f"{file}: {error.strerror}")
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{file}: no paths")
    paths = []
    for number, at in enumerate(starts):
        block = lines[at:starts[number + 1] if number + 1 < len(starts) else len(lines)]
        paths.append(parse_block(block, f"{file}:{at + 1}", facts))
    return paths


# RE-TIMING OF SIGN-OFF'S INPUTS

def signoff_settings(script):
    try:
        text = Path(script).read_text()
    except OSError as error:
        raise ReportError(f"{script}: {error.strerror}")
    settings = {}
    for name in ("libs", "odb", "spef", "sdc", "vars", "root"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
        if not match:
            raise ReportError(f"{script}: no setting of {name}")
        value = match[1]
        if value.startswith("[list"):
            settings[name] = re.findall(r'"([^"]*)"', value)
        else:
            settings[name] = value.strip('"')
    if not settings["libs"] or not settings["sdc"] or len(settings["vars"]) % 2:
        raise ReportError(f"{script}: unreadable library, SDC or variable list")
    if not settings["spef"]:
        raise ReportError(f"{script}: sign-off timed this corner without parasitics")
    return settings


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ReportError(f"cannot quote {text!r} for the timer")
    return "{" + text + "}"


def tcl_list(items):
    return "[list " + " ".join(tcl_word(item) for item in items) + "]"


def object_query(names, kind):
    if kind == "port":
        return f"[get_ports {tcl_list(names)}]"
    if all("/" in name for name in names):
        return f"[get_pins {tcl_list(names)}]"
    return f"[get_cells {tcl_list(names)}]"


def retime(settings, corner, count, queries, out, threads):
    out.mkdir(parents=True, exist_ok=True)
    divider = None
    with open(settings["spef"]) as file:
        for line in file:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider != "/":
        raise ReportError(f"{settings['spef']}: hierarchy divider {divider!r}, expected '/'")
    variables = settings["vars"]
    lines = [
        f"foreach lib {tcl_list(settings['libs'])} {{ read_liberty $lib }}",
        f"read_db {tcl_word(settings['odb'])}",
        f"read_spef {tcl_word(settings['spef'])}",
        "set ::clock_tree_built 1",
    ]
    for name, value in zip(variables[0::2], variables[1::2]):
        lines.append(f"set ::{name} {tcl_word(value)}")
        lines.append(f"set ::env({name}) {tcl_word(value)}")
    lines += [
        f"cd {tcl_word(settings['root'])}",
        f"foreach sdc {tcl_list(settings['sdc'])} {{ source $sdc }}",
        f"cd {tcl_word(str(out.resolve()))}",
        "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
        "sta::set_analysis_type_cmd on_chip_variation",
        "sta::set_recovery_removal_checks_enabled 1",
        "sta::set_gated_clk_checks_enabled 1",
        "# The port budgets are set against arrivals that the SDC reads, so the wires are read again after it.",
        f"read_spef {tcl_word(settings['spef'])}",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        "set format {-format full_clock_expanded -fields {slew cap fanout} -digits 4}",
        f"report_checks -path_delay max -group_path_count {count} {{*}}$format > {corner}_setup.rpt",
        f"report_checks -path_delay min -group_path_count {count} {{*}}$format > {corner}_hold.rpt",
    ]
    for index, (side, start, start_kind, end, end_kind) in enumerate(queries):
        selection = ""
        if start:
            selection += f" -from {object_query(start, start_kind)}"
        if end:
            selection += f" -to {object_query(end, end_kind)}"
        redirect = ">>" if index else ">"
        lines.append(f"report_checks -path_delay {side}{selection} -group_path_count 1 {{*}}$format "
                     f"{redirect} {corner}_class.rpt")
    lines.append("puts DONE")
    script = out / f"retime_{corner}.tcl"
    header = "# Generated by scripts/worst_paths.py: a re-timing of sign-off's inputs.\n"
    script.write_text(header + "\n".join(lines) + "\n")
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script.resolve())]
    log = out / f"retime_{corner}.log"
    with open(log, "w") as file:
        file.write(" ".join(shlex.quote(word) for word in command) + "\n")
        file.flush()
        result = subprocess.run(command, cwd=out, stdout=file, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode or "DONE" not in text.splitlines() or re.search(r"^(\[ERROR|Error)", text, re.M):
        raise ReportError(f"the timing session for {corner} failed, see {log}")
    return {name: out / f"{corner}_{name}.rpt" for name in ("setup", "hold", "class")}


# OUTPUT

def shown(path):
    resolved = Path(path).resolve()
    for base, label in ((Path("build").resolve(), Path("build")), (Path.cwd().resolve(), Path("."))):
        if resolved.is_relative_to(base):
            return str(label / resolved.relative_to(base))
    return str(path)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def short(name):
    return name if len(name) <= 60 else name[:28] + "..." + name[-29:]


def rst_table(head, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def path_row(rank, path):
    levels = str(path.levels)
    if path.hold_buffers:
        levels += f" ({plural(len(path.hold_buffers), 'hold buffer')})"
    return [str(rank), f"{path.slack:+.1f}", path.label, f"``{short(path.start_pin)}``", f"``{short(path.end_pin)}``",
            levels]


def limit(path):
    words = []
    if path.start_kind == "port":
        words.append(f"input delay {path.external:.0f} ps")
        inside = path.data - path.external
    else:
        words.append(f"{'SRAM ' if path.start_kind == 'sram' else ''}clock to output {path.launch_stage:.0f} ps")
        inside = path.data - path.launch_stage
    words.append(f"{plural(path.levels, 'level')} in {inside:.0f} ps")
    if path.hold_buffers:
        delay = sum(point[1] for point in path.hold_buffers)
        words.append(f"{plural(len(path.hold_buffers), 'hold buffer')} {delay:.0f} ps")
    if path.largest and path.largest[1] >= 0.3 * inside:
        words.append(f"largest stage {path.largest[1]:.0f} ps ({path.largest[4]})")
    if path.capture is not None:
        words.append(f"skew {path.skew:+.0f} ps")
    for term, name in (("library setup time", "setup"), ("library hold time", "hold"),
                       ("clock gating setup time", "gating setup"), ("clock gating hold time", "gating hold"),
                       ("output external delay", "output delay"), ("clock reconvergence pessimism", "CRPR")):
        if abs(path.terms.get(term, 0.0)) >= 0.5:
            words.append(f"{name} {abs(path.terms[term]):.0f} ps")
    return ", ".join(words)


def clock_paths(paths, facts):
    return [path for path in paths if path.group in facts.clocks]


# The worst endpoint of each class in sign-off's table, and a search from the start points of a class it lacks.
def class_queries(side, facts):
    found = facts.worst_by_class(side)
    queries = {}
    for label, (slack, end, start) in found.items():
        start_kind = facts.kind(start)
        start_object = start if start_kind == "port" else start.rsplit("/", 1)[0]
        queries[label] = (side, [start_object], start_kind, [end], facts.kind(end), slack)
    srams = sorted({pin.rsplit("/", 1)[0] for pin in facts.macro_pins})
    enables = sorted({pin.rsplit("/", 1)[0] for pin in facts.registers if unit(pin) == ENABLE_UNIT})
    if "SRAM read" not in queries and srams:
        queries["SRAM read"] = (side, srams, "sram", [], None, None)
    if "enable" not in queries and enables:
        queries["enable"] = (side, enables, "register", [], None, None)
    return queries


def class_rows(queries, paths, facts):
    rows = []
    for label in CLASSES:
        if label not in queries:
            rows.append([label, "no path", "", "", "", ""])
            continue
        expected = queries[label][5]
        path = paths.get(label)
        if path is None:
            slack = "not in the table" if expected is None else f"{expected:+.1f}"
            start, end = ", ".join(queries[label][1][:1]), ", ".join(queries[label][3][:1])
            rows.append([label, slack, f"``{short(start)}``" if start and expected is not None else "",
                         f"``{short(end)}``" if end else "", "not in sign-off's report", ""])
            continue
        if expected is not None and abs(path.slack - expected) > TOLERANCE:
            raise ReportError(f"{label}: re-timed slack {path.slack:.2f} ps, sign-off's table {expected:.2f} ps")
        rows.append([label, f"{path.slack:+.1f}", f"``{short(path.start_pin)}``", f"``{short(path.end_pin)}``",
                     str(path.levels), limit(path)])
    return rows


def agreement(paths, facts):
    worst = 0.0
    for path in paths:
        expected = facts.slack_at(path.side, path.end_pin)
        if expected is None:
            raise ReportError(f"{path.end_pin} is not in sign-off's table {facts.path}")
        worst = max(worst, abs(path.slack - expected))
    if worst > TOLERANCE:
        raise ReportError(f"the re-timing differs from sign-off's table {facts.path} by {worst:.2f} ps")
    return worst


def run(args):
    timing = args.signoff / "timing" / args.mode
    corners = {"setup": timing / args.setup_corner, "hold": timing / args.hold_corner}
    facts = {check: Facts(folder / "sta.tsv") for check, folder in corners.items()}
    reports = {"setup": args.setup_report or corners["setup"] / "setup.rpt",
               "hold": args.hold_report or corners["hold"] / "hold.rpt"}
    counts = {"setup": args.setup_count, "hold": args.hold_count}
    corner_names = {"setup": args.setup_corner, "hold": args.hold_corner}
    sides = {"setup": "max", "hold": "min"}

    print(f".. Generated by scripts/worst_paths.py from {args.signoff}.")
    print()
    own = {}
    for check in ("setup", "hold"):
        paths = parse_report(reports[check], facts[check])
        if any(path.side != sides[check] for path in paths):
            raise ReportError(f"{reports[check]}: holds paths of the other check")
        own[check] = paths
        clocked = clock_paths(paths, facts[check])
        groups = ", ".join(f"{sum(path.group == group for path in paths)} in group {group}"
                           for group in sorted({path.group for path in paths}))
        enough = "enough" if len(clocked) >= counts[check] else f"fewer than the {counts[check]} asked for"
        print(f"Sign-off's ``{shown(reports[check])}`` holds {plural(len(paths), 'path')} ({groups}): "
              f"{len(clocked)} in a clock group, {enough}.")
    print()

    short_of = [check for check in ("setup", "hold") if len(clock_paths(own[check], facts[check])) < counts[check]]
    lists = {check: clock_paths(own[check], facts[check])[:counts[check]] for check in ("setup", "hold")}
    sources = {check: f"sign-off's own report ``{shown(reports[check])}``" for check in ("setup", "hold")}
    class_paths = {"setup": {}, "hold": {}}
    queries = {check: class_queries(sides[check], facts[check]) for check in ("setup", "hold")}
    for check in ("setup", "hold"):
        for path in clock_paths(own[check], facts[check]):
            query = queries[check].get(path.label)
            if query and query[5] is not None and path.end_pin == query[3][0] and path.label not in class_paths[check]:
                class_paths[check][path.label] = path

    if args.retime or args.retimed:
        settings = {check: signoff_settings(corners[check] / "sta.tcl") for check in ("setup", "hold")}
        for check in ("setup", "hold"):
            corner = corner_names[check]
            wanted = [(sides[check], query[1], query[2], query[3], query[4])
                      for label, query in sorted(queries[check].items())]
            if args.retime:
                files = retime(settings[check], corner, max(counts[check], 10), wanted, args.retime, args.threads)
            else:
                files = {name: args.retimed / f"{corner}_{name}.rpt" for name in ("setup", "hold", "class")}
            retimed = clock_paths(parse_report(files[check], facts[check]), facts[check])
            by_class = parse_report(files["class"], facts[check])
            if len(by_class) != len(wanted):
                raise ReportError(f"{files['class']}: {len(by_class)} paths for {len(wanted)} searches")
            class_paths[check] = {label: path for (label, _), path in zip(sorted(queries[check].items()), by_class)}
            for label, path in class_paths[check].items():
                if path.label != label:
                    raise ReportError(f"the search for the worst {label} path found a {path.label} path")
            difference = agreement(retimed, facts[check])
            if check in short_of:
                lists[check] = retimed[:counts[check]]
                sdc = ", ".join(f"``{shown(file)}``" for file in settings[check]["sdc"])
                sources[check] = (f"a re-timing of sign-off's inputs, not sign-off's report: "
                                  f"``{shown(settings[check]['odb'])}`` with ``{shown(settings[check]['spef'])}`` and "
                                  f"{sdc}, set up as sign-off's ``{shown(corners[check] / 'sta.tcl')}`` sets up its "
                                  f"session. Its slacks agree with sign-off's ``sta.tsv`` within {difference:.2f} ps "
                                  f"at every endpoint listed")
    for check in short_of:
        if not (args.retime or args.retimed):
            sources[check] += f", which holds fewer than {counts[check]} paths of a clock group"

    for check in ("setup", "hold"):
        title = f"Worst {check} paths, {args.mode} mode at {corner_names[check]}"
        print(title)
        print("-" * len(title))
        print()
        print(f"From {sources[check]}.")
        print()
        print(rst_table(["rank", "slack (ps)", "class", "start", "end", "levels"],
                        [path_row(rank, path) for rank, path in enumerate(lists[check], start=1)]))
        title = f"Worst {check} path of each class, {args.mode} mode at {corner_names[check]}"
        print(title)
        print("-" * len(title))
        print()
        print(f"Each endpoint is classed by its worst path in sign-off's ``{shown(facts[check].path)}``. A class "
              "that no endpoint's worst path falls in is searched for from its start points.")
        print()
        print(rst_table(["class", "slack (ps)", "start", "end", "levels", "limited by"],
                        class_rows(queries[check], class_paths[check], facts[check])))


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths by class from sign-off's timing reports.")
    parser.add_argument("signoff", type=Path, help="sign-off's result folder, such as build/signoff/bodrog_tmo")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--setup-count", type=int, default=10)
    parser.add_argument("--hold-count", type=int, default=5)
    parser.add_argument("--setup-report", type=Path, help="instead of sign-off's setup.rpt at the setup corner")
    parser.add_argument("--hold-report", type=Path, help="instead of sign-off's hold.rpt at the hold corner")
    parser.add_argument("--retime", type=Path, metavar="FOLDER",
                        help="re-time sign-off's inputs in this folder where its reports hold too few paths")
    parser.add_argument("--retimed", type=Path, metavar="FOLDER",
                        help="read the reports of an earlier --retime run in this folder instead")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.retime and args.retimed:
        parser.error("--retime and --retimed exclude each other")

    try:
        run(args)
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
