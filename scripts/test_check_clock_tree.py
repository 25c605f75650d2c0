import argparse
import csv
import io
import os
import statistics
import subprocess
import sys

ARRIVALS = "clock_arrivals.tsv"
SLEWS = "clock_slews.tsv"


def read(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        return reader.fieldnames, list(reader)


def write(path, columns, rows):
    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=columns, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    with open(path, "w") as file:
        file.write(text.getvalue())


def scene_of(rows, suffix):
    scenes = sorted({row["scene"] for row in rows if row["scene"].endswith(suffix)})
    if len(scenes) != 1:
        raise SystemExit(f"test_check_clock_tree: {len(scenes)} scenes end in {suffix!r}")
    return scenes[0]


def mean(rows, scene):
    return statistics.mean((float(row["early"]) + float(row["late"])) / 2 for row in rows
                           if row["scene"] == scene and row["kind"] in ("register", "port_register"))


def shifted(rows, scene, delay):
    """Every clock pin of the scene later by delay, as a slower root would make it: skew, port spread and leads stay."""
    return [dict(row, early=f"{float(row['early']) + delay:.3f}", late=f"{float(row['late']) + delay:.3f}")
            if row["scene"] == scene else row for row in rows]


# FAULTS
# Each returns the changed arrival and slew rows, and the text that the check must print on failing.
def mean_late(arrivals, slews, options):
    rows = arrivals
    for scene in sorted({row["scene"] for row in arrivals}):
        rows = shifted(rows, scene, 11.0)
    return rows, slews, "mean register arrival"


def bound(options, side, suffix):
    """ps that the mean may move to that side of its reference at the corner, as the check takes it."""
    return getattr(options.limits, f"mean_{side}").get(suffix, options.mean_tolerance)


def mean_moved(arrivals, options, suffix, offset):
    reference = dict(options.references)[suffix]
    scene = scene_of(arrivals, suffix)
    return shifted(arrivals, scene, reference + offset - mean(arrivals, scene)), f"{scene}: mean register arrival"


def mean_over(arrivals, slews, options):
    suffix = options.references[0][0]
    rows, expected = mean_moved(arrivals, options, suffix, bound(options, "late", suffix) + 0.5)
    return rows, slews, expected


def mean_under(arrivals, slews, options):
    suffix = options.references[-1][0]
    rows, expected = mean_moved(arrivals, options, suffix, -bound(options, "early", suffix) - 0.5)
    return rows, slews, expected


def fast_mean_late(arrivals, slews, options):
    """The fast corner's mean 1 ps past its later bound, 3 ps late where that bound is 2 ps."""
    rows, expected = mean_moved(arrivals, options, "fast", bound(options, "late", "fast") + 1)
    return rows, slews, expected


def fast_mean_early(arrivals, slews, options):
    """The fast corner's mean 1 ps past its earlier bound, 11 ps early where that bound is 10 ps."""
    rows, expected = mean_moved(arrivals, options, "fast", -bound(options, "early", "fast") - 1)
    return rows, slews, expected


def late_sram(arrivals, slews, options):
    scene = scene_of(arrivals, "slow")
    name = sorted({row["sram"] for row in arrivals if row["kind"] == "sram"})[0]
    rows = [dict(row, early=f"{float(row['early']) + 30:.3f}", late=f"{float(row['late']) + 30:.3f}")
            if row["scene"] == scene and row["kind"] == "sram" and row["sram"] == name else row for row in arrivals]
    return rows, slews, f"{name} leads its launching registers"


def early_sram(arrivals, slews, options):
    scene = scene_of(arrivals, "slow")
    name = sorted({row["sram"] for row in arrivals if row["kind"] == "sram"})[-1]
    rows = [dict(row, early=f"{float(row['early']) - 30:.3f}", late=f"{float(row['late']) - 30:.3f}")
            if row["scene"] == scene and row["kind"] == "sram" and row["sram"] == name else row for row in arrivals]
    return rows, slews, f"{name} leads its launching registers"


def middle(row):
    return (float(row["early"]) + float(row["late"])) / 2


def moved(rows, target, delay):
    return [dict(row, early=f"{float(row['early']) + delay:.3f}", late=f"{float(row['late']) + delay:.3f}")
            if row is target else row for row in rows]


def wide_skew(arrivals, slews, options):
    """The earliest plain register of the slow scene moved earlier, to 0.5 ps over the skew limit."""
    scene = scene_of(arrivals, "slow")
    clocked = [row for row in arrivals if row["scene"] == scene and row["kind"] in ("register", "port_register")]
    latest = max(middle(row) for row in clocked)
    earliest = min((row for row in clocked if row["kind"] == "register"), key=middle)
    delay = latest - options.limits.max_skew - 0.5 - middle(earliest)
    return moved(arrivals, earliest, delay), slews, f"{scene}: skew"


def port_outside(arrivals, slews, options):
    """The port register farthest from the slow scene's mean moved on, to 0.5 ps outside the port window."""
    scene = scene_of(arrivals, "slow")
    centre = mean(arrivals, scene)
    ports = [row for row in arrivals if row["scene"] == scene and row["kind"] == "port_register"]
    farthest = max(ports, key=lambda row: abs(middle(row) - centre))
    side = 1 if middle(farthest) >= centre else -1
    delay = centre + side * (options.limits.port_window + 0.5) - middle(farthest)
    return moved(arrivals, farthest, delay), slews, f"{scene}: a port register"


def reference_register(arrivals, scene):
    """The register pin nearest the scene's mean, as the check picks it."""
    centre = mean(arrivals, scene)
    clocked = [row for row in arrivals if row["scene"] == scene and row["kind"] in ("register", "port_register")]
    return min(clocked, key=lambda row: (abs(middle(row) - centre), row["pin"]))["pin"]


def queue_moved(arrivals, suffix, side, options):
    """The first queue register that is not the reference moved 0.5 ps past one end of the corner's window, with every
    row of its pin in that scene."""
    scene = scene_of(arrivals, suffix)
    reference = reference_register(arrivals, scene)
    at = {row["pin"]: middle(row) for row in arrivals if row["scene"] == scene and row["kind"] == "register"}
    at.update({row["pin"]: middle(row) for row in arrivals if row["scene"] == scene and row["kind"] == "port_register"})
    pin = min(row["pin"] for row in arrivals
              if row["scene"] == scene and row["kind"] == "queue_register" and row["pin"] != reference)
    low, high = options.windows[suffix]
    target = at[reference] + (low - 0.5 if side == "early" else high + 0.5)
    delay = target - at[pin]
    rows = [dict(row, early=f"{float(row['early']) + delay:.3f}", late=f"{float(row['late']) + delay:.3f}")
            if row["scene"] == scene and row["pin"] == pin else row for row in arrivals]
    return rows, f"{scene}: queue register {pin}"


def queue_early_slow(arrivals, slews, options):
    rows, expected = queue_moved(arrivals, "slow", "early", options)
    return rows, slews, expected


def queue_late_slow(arrivals, slews, options):
    rows, expected = queue_moved(arrivals, "slow", "late", options)
    return rows, slews, expected


def queue_early_fast(arrivals, slews, options):
    rows, expected = queue_moved(arrivals, "fast", "early", options)
    return rows, slews, expected


def queue_late_fast(arrivals, slews, options):
    rows, expected = queue_moved(arrivals, "fast", "late", options)
    return rows, slews, expected


def no_queue_registers(arrivals, slews, options):
    return [row for row in arrivals if row["kind"] != "queue_register"], slews, "no queue registers"


def slow_sram_edge(arrivals, slews, options):
    scene = scene_of(slews, "slow")
    name = sorted({row["sram"] for row in slews if row["kind"] == "sram"})[-1]
    rows = [dict(row, rise=f"{options.sram_slew + 1:.2f}")
            if row["scene"] == scene and row["kind"] == "sram" and row["sram"] == name else row for row in slews]
    return arrivals, rows, f"{name} has a clock edge"


def no_fast_arrivals(arrivals, slews, options):
    scene = scene_of(arrivals, "fast")
    return [row for row in arrivals if row["scene"] != scene], slews, "CHECK FAILED"


def no_fast_slews(arrivals, slews, options):
    scene = scene_of(slews, "fast")
    return arrivals, [row for row in slews if row["scene"] != scene], "CHECK FAILED: slews for"


def no_tap_slew(arrivals, slews, options):
    first = next(row for row in slews if row["kind"] == options.tap_kind)
    return arrivals, [row for row in slews if row is not first], "CHECK FAILED"


def no_tap_arrival(arrivals, slews, options):
    scene = scene_of(arrivals, "slow")
    last = [row for row in arrivals if row["scene"] == scene and row["kind"] == options.tap_kind][-1]
    return [row for row in arrivals if row is not last], slews, f"CHECK FAILED: {scene}: SRAMs without a"


def tap_twice(arrivals, slews, options):
    """A second tap for one SRAM, as where a tap drives another's SRAM too."""
    rows = [row for row in arrivals if row["kind"] == options.tap_kind]
    first, other = rows[0], next(row for row in rows if row["sram"] != rows[0]["sram"])
    return arrivals + [dict(other, sram=first["sram"])], slews, "has more than one"


def other_tap(arrivals, slews, options):
    """The first SRAM's tap rows under the other kind of tap, as a layout of the other grade would give."""
    name = sorted({row["sram"] for row in arrivals if row["kind"] == options.tap_kind})[0]
    other = "sram_gate" if options.tap_kind == "sram_buffer" else "sram_buffer"

    def relabel(rows):
        return [dict(row, kind=other) if row["kind"] == options.tap_kind and row["sram"] == name else row for row in rows]

    return relabel(arrivals), relabel(slews), "the tables give another tap"


def twice_listed(arrivals, slews, options):
    first = next(row for row in arrivals if row["kind"] == "register")
    return arrivals + [dict(first)], slews, "listed twice"


def unknown_arrival(arrivals, slews, options):
    first = next(row for row in arrivals if row["kind"] == "port_register")
    return [dict(row, late="nan") if row is first else row for row in arrivals], slews, "not a finite number"


CASES = [
    ("mean_late_11", mean_late),
    ("mean_over", mean_over),
    ("mean_under", mean_under),
    ("fast_mean_late", fast_mean_late),
    ("fast_mean_early", fast_mean_early),
    ("late_sram", late_sram),
    ("early_sram", early_sram),
    ("wide_skew", wide_skew),
    ("port_outside", port_outside),
    ("slow_sram_edge", slow_sram_edge),
    ("no_fast_arrivals", no_fast_arrivals),
    ("no_fast_slews", no_fast_slews),
    ("no_{tap}_slew", no_tap_slew),
    ("no_{tap}_arrival", no_tap_arrival),
    ("{tap}_twice", tap_twice),
    ("other_tap", other_tap),
    ("twice_listed", twice_listed),
    ("unknown_arrival", unknown_arrival),
]

# Only with --queue-window among the check's limits.
QUEUE_CASES = [
    ("queue_early_slow", queue_early_slow),
    ("queue_late_slow", queue_late_slow),
    ("queue_early_fast", queue_early_fast),
    ("queue_late_fast", queue_late_fast),
    ("no_queue_registers", no_queue_registers),
]


def run(folder, options):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "check_clock_tree.py"),
               os.path.join(folder, ARRIVALS), "--slews", os.path.join(folder, SLEWS), "--sram-slew", str(options.sram_slew),
               "--mean-tolerance", str(options.mean_tolerance), "--sram-tap", options.sram_tap, *options.check]
    for suffix, reference in options.references:
        command += ["--mean-reference", f"{suffix}={reference}"]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="The clock tree check passes on routed tables and fails on broken copies.")
    parser.add_argument("--tables", required=True, help="folder with the routed clock_arrivals.tsv and clock_slews.tsv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sram-slew", type=float, required=True)
    parser.add_argument("--mean-reference", action="append", required=True, metavar="SUFFIX=PS")
    parser.add_argument("--mean-tolerance", type=float, required=True)
    parser.add_argument("--sram-tap", choices=["gate", "buffer"], required=True,
                        help="cell in front of each SRAM's clock pin in the tables")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other limits")
    options = parser.parse_args()
    options.check = [item for item in options.check if item != "--"]
    options.references = [(item.partition("=")[0], float(item.partition("=")[2])) for item in options.mean_reference]
    options.tap_kind = f"sram_{options.sram_tap}"
    limits = argparse.ArgumentParser(add_help=False)
    limits.add_argument("--max-skew", type=float, required=True)
    limits.add_argument("--port-window", type=float, required=True)
    limits.add_argument("--mean-early", action="append", default=[])
    limits.add_argument("--mean-late", action="append", default=[])
    limits.add_argument("--queue-window", action="append", default=[])
    options.limits = limits.parse_known_args(options.check)[0]
    for side in ("early", "late"):
        items = getattr(options.limits, f"mean_{side}")
        setattr(options.limits, f"mean_{side}", {item.partition("=")[0]: float(item.partition("=")[2]) for item in items})
    options.windows = {item.partition("=")[0]: tuple(float(value) for value in item.partition("=")[2].split(":"))
                       for item in options.limits.queue_window}
    os.makedirs(options.work, exist_ok=True)
    arrival_columns, arrivals = read(os.path.join(options.tables, ARRIVALS))
    slew_columns, slews = read(os.path.join(options.tables, SLEWS))

    failures = 0
    result = run(options.tables, options)
    if result.returncode != 0:
        print(f"FAIL the tables themselves do not pass:\n{result.stdout}{result.stderr}")
        failures += 1
    else:
        print("PASS the tables pass")

    # Just inside the mean bound at both corners must still pass, the first corner late and the last early, and the
    # other way round.
    for name, first, last in (("mean_inside", "late", "early"), ("mean_inside_reversed", "early", "late")):
        inside = arrivals
        for index, (suffix, reference) in enumerate(options.references):
            side = first if index == 0 else last
            scene = scene_of(arrivals, suffix)
            target = reference + (bound(options, side, suffix) - 0.5) * (1 if side == "late" else -1)
            inside = shifted(inside, scene, target - mean(arrivals, scene))
        folder = os.path.join(options.work, name)
        os.makedirs(folder, exist_ok=True)
        write(os.path.join(folder, ARRIVALS), arrival_columns, inside)
        write(os.path.join(folder, SLEWS), slew_columns, slews)
        result = run(folder, options)
        if result.returncode == 0:
            print(f"PASS {name} passes, 0.5 ps inside the bound at each corner")
        else:
            print(f"FAIL {name} does not pass (exit {result.returncode}):\n{result.stdout}{result.stderr}")
            failures += 1

    cases = CASES
    if options.windows:
        cases = CASES + QUEUE_CASES
    else:
        for name, _ in QUEUE_CASES:
            print(f"SKIP {name}: the check is given no --queue-window")
    for name, fault in cases:
        name = name.format(tap=options.sram_tap)
        broken_arrivals, broken_slews, expected = fault(arrivals, slews, options)
        if broken_arrivals == arrivals and broken_slews == slews:
            print(f"FAIL {name}: the fault changed nothing")
            failures += 1
            continue
        folder = os.path.join(options.work, name)
        os.makedirs(folder, exist_ok=True)
        write(os.path.join(folder, ARRIVALS), arrival_columns, broken_arrivals)
        write(os.path.join(folder, SLEWS), slew_columns, broken_slews)
        result = run(folder, options)
        lines = [line for line in result.stdout.splitlines() if line.startswith("CLOCK TREE") and expected in line]
        if result.returncode == 1 and lines:
            print(f"PASS {name} is caught: {lines[0]}")
        else:
            print(f"FAIL {name} is not caught with '{expected}' (exit {result.returncode}):\n{result.stdout}{result.stderr}")
            failures += 1
    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
