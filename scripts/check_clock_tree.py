import argparse
import csv
import math
import statistics
import sys
from collections import defaultdict

KINDS = {"register", "port_register", "gate", "sram_gate", "sram_buffer", "sram", "launch", "queue_register"}
SLEW_KINDS = {"sram_gate", "sram_buffer", "sram", "register_worst", "gate_worst"}
# The cell in front of each SRAM's clock pin, as the flow's settings give it
TAPS = {"gate": "clock gate", "buffer": "clock buffer"}


def read_table(path, columns, kinds, numbers):
    rows = defaultdict(list)
    seen = set()
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != columns:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise ValueError(f"{path}:{line}: not {len(columns)} fields")
            if row["kind"] not in kinds:
                raise ValueError(f"{path}:{line}: unknown kind {row['kind']!r}")
            key = (row["scene"], row["pin"], row["kind"], row["sram"])
            if key in seen:
                raise ValueError(f"{path}:{line}: {row['pin']} is listed twice as {row['kind']} in {row['scene']}")
            seen.add(key)
            try:
                values = [float(row[name]) for name in numbers]
            except ValueError:
                values = []
            if len(values) != len(numbers) or not all(math.isfinite(value) for value in values):
                raise ValueError(f"{path}:{line}: {' or '.join(numbers)} is not a finite number")
            rows[row["scene"]].append((row["pin"], row["kind"], row["sram"], *values, *(row[name] for name in columns[len(numbers) + 4:])))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def read_arrivals(path):
    return read_table(path, ["pin", "kind", "sram", "scene", "early", "late"], KINDS, ["early", "late"])


def read_slews(path):
    return read_table(path, ["pin", "kind", "sram", "scene", "rise", "fall", "net"], SLEW_KINDS, ["rise", "fall"])


def scene_of(scenes, suffix):
    found = [scene for scene in scenes if scene.endswith(suffix)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} scenes end in {suffix!r} among {', '.join(sorted(scenes))}, not one")
    return found[0]


def sram_tap_kind(scene, rows, args):
    """The tables' kind for the SRAMs' taps, after a check that no row has the other tap's kind."""
    wrong = sorted({row[0] for row in rows if row[1].startswith("sram_") and row[1] != f"sram_{args.sram_tap}"})
    if wrong:
        raise ValueError(f"{scene}: the SRAMs are tapped by a {TAPS[args.sram_tap]}, "
                         f"but the tables give another tap at {', '.join(wrong)}")
    return f"sram_{args.sram_tap}"


def limit_pairs(items, option, scenes, count):
    """SUFFIX=A or SUFFIX=A:B options as numbers by scene."""
    found = {}
    for item in items:
        suffix, _, text = item.partition("=")
        try:
            values = [float(value) for value in text.split(":")]
            if len(values) != count or not all(math.isfinite(value) for value in values):
                raise ValueError(f"{text!r} is not {count} number{'s' if count > 1 else ''}")
            scene = scene_of(scenes, suffix)
        except ValueError as error:
            raise ValueError(f"{option} {item}: {error}")
        if scene in found:
            raise ValueError(f"{option} names {scene} twice")
        found[scene] = values if count > 1 else values[0]
    return found


def middles(rows, kinds):
    return {pin: (early + late) / 2 for pin, kind, _, early, late in rows if kind in kinds}


def reference_register(scene, rows):
    """The register clock pin nearest the scene's mean, ties to the first name. The SDC's at_mean_arrival takes the pin
    nearest the mean at every corner of the session, and sign-off times each corner in a session of its own."""
    middle = middles(rows, ("register", "port_register"))
    if not middle:
        raise ValueError(f"{scene}: no register clock pins")
    mean = statistics.mean(middle.values())
    pin = min(middle, key=lambda pin: (abs(middle[pin] - mean), pin))
    print(f"REFERENCE {scene} {pin} at {middle[pin]:.3f} ps, {middle[pin] - mean:+.3f} ps from the mean")
    return pin


def judge_queue(scene, rows, window):
    """Each queue register's arrival less the reference register's, middle of early and late."""
    queue = middles(rows, ("queue_register",))
    if not queue:
        raise ValueError(f"{scene}: no queue registers")
    reference = reference_register(scene, rows)
    registers = middles(rows, ("register", "port_register"))
    outside = sorted(pin for pin in queue if pin not in registers)
    if outside:
        raise ValueError(f"{scene}: queue registers not listed as registers: {', '.join(outside)}")
    offsets = {pin: time - registers[reference] for pin, time in queue.items()}
    earliest = min(offsets, key=lambda pin: (offsets[pin], pin))
    latest = max(offsets, key=lambda pin: (offsets[pin], pin))
    print(f"FIGURE queue {scene} reference_ps {registers[reference]:.1f} queue_registers {len(queue)} "
          f"offset_min_ps {offsets[earliest]:.1f} offset_max_ps {offsets[latest]:.1f}")
    print(f"QUEUE {scene} earliest {earliest} {offsets[earliest]:+.1f} ps, latest {latest} {offsets[latest]:+.1f} ps")
    low, high = window
    faults = []
    for pin in sorted(offsets):
        if not low <= offsets[pin] <= high:
            faults.append(f"{scene}: queue register {pin} at {offsets[pin]:+.1f} ps from the reference register, "
                          f"outside {low:+g} to {high:+g} ps")
    return faults


def judge(scene, rows, args, mean_reference, mean_bounds):
    # The mean and spread go by the middle of early and late, as the port budgets do.
    middle = {pin: (early + late) / 2 for pin, kind, _, early, late in rows if kind in ("register", "port_register")}
    if not middle:
        raise ValueError(f"{scene}: no register clock pins")
    mean = statistics.mean(middle.values())
    ports = [abs(middle[pin] - mean) for pin, kind, _, _, _ in rows if kind == "port_register"]
    if not ports:
        raise ValueError(f"{scene}: no port registers")
    launch = defaultdict(list)
    sram = {}
    tap = {}
    tap_kind = sram_tap_kind(scene, rows, args)
    noun = TAPS[args.sram_tap]
    for pin, kind, owner, early, late in rows:
        if kind == "launch":
            launch[owner].append((early + late) / 2)
        elif kind == "sram":
            sram[owner] = (early + late) / 2
        elif kind == tap_kind:
            if owner in tap:
                raise ValueError(f"{scene}: {owner} has more than one {noun}")
            tap[owner] = (pin, (early + late) / 2)
    if set(launch) != set(sram) or not sram:
        raise ValueError(f"{scene}: SRAMs and their launching registers do not match")
    if set(tap) != set(sram):
        raise ValueError(f"{scene}: SRAMs without a {noun}: {', '.join(sorted(set(sram) - set(tap))) or 'none'}, "
                         f"{noun.split()[-1]}s of unknown SRAMs: {', '.join(sorted(set(tap) - set(sram))) or 'none'}")
    leads = {name: statistics.mean(launch[name]) - sram[name] for name in sram}
    for name in sorted(sram):
        pin, arrival = tap[name]
        print(f"LEAD {scene} {name} {leads[name]:.1f} ps through {pin}, which adds {sram[name] - arrival:.1f} ps")

    figures = {
        "mean_ps": mean,
        "insertion_ps": max(late for _, kind, _, _, late in rows if kind in ("register", "port_register")),
        "skew_ps": max(middle.values()) - min(middle.values()),
        "port_spread_ps": max(ports),
        "sram_lead_min_ps": min(leads.values()),
        "sram_lead_max_ps": max(leads.values()),
    }
    print(f"FIGURE clock {scene} " + " ".join(f"{name} {value:.1f}" for name, value in figures.items()))

    faults = []
    if figures["skew_ps"] > args.max_skew:
        faults.append(f"skew {figures['skew_ps']:.1f} ps over {args.max_skew} ps")
    if figures["port_spread_ps"] > args.port_window:
        faults.append(f"a port register {figures['port_spread_ps']:.1f} ps from the mean, over {args.port_window} ps")
    if scene.endswith(args.lead_scene):
        for name, lead in sorted(leads.items()):
            if abs(lead - args.lead) > args.lead_tolerance:
                faults.append(f"{name} leads its launching registers by {lead:.1f} ps, not {args.lead} +- {args.lead_tolerance}")
    earlier, later = mean_bounds
    if mean_reference is not None and earlier == later and abs(mean - mean_reference) > earlier:
        faults.append(f"mean register arrival {mean:.1f} ps, {mean - mean_reference:+.1f} ps from {mean_reference} ps, "
                      f"outside +- {earlier} ps")
    elif mean_reference is not None and not -earlier <= mean - mean_reference <= later:
        faults.append(f"mean register arrival {mean:.1f} ps, {mean - mean_reference:+.1f} ps from {mean_reference} ps, "
                      f"outside {-earlier:+} to {later:+} ps")
    return sorted(sram), [f"{scene}: {fault}" for fault in faults]


def judge_slews(scene, rows, srams, args):
    if not rows:
        raise ValueError(f"{scene}: no slews")
    tap_kind = sram_tap_kind(scene, rows, args)
    found = defaultdict(dict)
    for pin, kind, sram, rise, fall, net in rows:
        found[kind][sram] = (pin, max(rise, fall), net)
    for kind in (tap_kind, "sram"):
        if set(found[kind]) != set(srams):
            raise ValueError(f"{scene}: no {kind} slew for {', '.join(sorted(set(srams) - set(found[kind]))) or 'none'}, "
                             f"{kind} slews of unknown SRAMs: {', '.join(sorted(set(found[kind]) - set(srams))) or 'none'}")
    for kind in ("register_worst", "gate_worst"):
        if set(found[kind]) != {"-"}:
            raise ValueError(f"{scene}: no {kind} slew")

    faults = []
    for name in srams:
        tap_pin, tap_slew, tap_net = found[tap_kind][name]
        _, sram_slew, _ = found["sram"][name]
        print(f"SLEW {scene} {name} {sram_slew:.1f} ps at the SRAM, {tap_slew:.1f} ps at {tap_pin} on {tap_net}")
        if sram_slew > args.sram_slew:
            faults.append(f"{name} has a clock edge of {sram_slew:.1f} ps, over {args.sram_slew} ps")
    for kind in ("register_worst", "gate_worst"):
        pin, slew, net = found[kind]["-"]
        print(f"SLEW {scene} {kind} {slew:.1f} ps at {pin} on {net}")
    return [f"{scene}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion, mean arrival, SRAM clock lead through the gates "
                                                 "or buffers and SRAM clock slews, after the tree or on the routed layout.")
    parser.add_argument("arrivals", help="clock arrivals written by the clock tree stage or from the routed layout")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, over all registers")
    parser.add_argument("--port-window", type=float, required=True, help="ps, port registers from the mean")
    parser.add_argument("--lead", type=float, required=True, help="ps, SRAM clock ahead of its launching registers")
    parser.add_argument("--lead-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--lead-scene", default="slow", help="scene suffix at which the lead is judged")
    parser.add_argument("--mean-reference", action="append", default=[], metavar="SUFFIX=PS",
                        help="mean register arrival that the scene ending in SUFFIX must keep")
    parser.add_argument("--mean-tolerance", type=float, help="ps, mean register arrival from its reference")
    parser.add_argument("--mean-early", action="append", default=[], metavar="SUFFIX=PS",
                        help="ps that the mean may come before its reference in that scene, in place of the tolerance")
    parser.add_argument("--mean-late", action="append", default=[], metavar="SUFFIX=PS",
                        help="ps that the mean may come after its reference in that scene, in place of the tolerance")
    parser.add_argument("--queue-window", action="append", default=[], metavar="SUFFIX=LOW:HIGH",
                        help="ps, each queue register's arrival less the reference register's in that scene")
    parser.add_argument("--slews", help="clock slews at the SRAMs and their taps, one set per scene of the arrivals")
    parser.add_argument("--sram-slew", type=float, help="ps, slowest edge at an SRAM's clock pin")
    parser.add_argument("--sram-tap", choices=sorted(TAPS), default="gate",
                        help="cell in front of each SRAM's clock pin (SRAM_CLOCK_TAP), a clock gate unless given")
    args = parser.parse_args()
    if args.mean_reference and args.mean_tolerance is None:
        parser.error("--mean-reference needs --mean-tolerance")
    if (args.mean_early or args.mean_late) and not args.mean_reference:
        parser.error("--mean-early and --mean-late need --mean-reference")
    if (args.slews is None) != (args.sram_slew is None):
        parser.error("--slews and --sram-slew go together")

    try:
        scenes = read_arrivals(args.arrivals)
        references = {}
        for item in args.mean_reference:
            suffix, _, value = item.partition("=")
            try:
                references[scene_of(scenes, suffix)] = float(value)
            except ValueError as error:
                raise ValueError(f"--mean-reference {item}: {error}")
        early = limit_pairs(args.mean_early, "--mean-early", scenes, 1)
        late = limit_pairs(args.mean_late, "--mean-late", scenes, 1)
        unreferenced = sorted((set(early) | set(late)) - set(references))
        if unreferenced:
            raise ValueError(f"early or late mean bound without a --mean-reference for {', '.join(unreferenced)}")
        windows = limit_pairs(args.queue_window, "--queue-window", scenes, 2)
        if windows and set(windows) != set(scenes):
            raise ValueError(f"queue windows for {', '.join(sorted(windows))}, arrivals for {', '.join(sorted(scenes))}")
        slews = read_slews(args.slews) if args.slews else None
        if slews is not None and set(slews) != set(scenes):
            raise ValueError(f"slews for {', '.join(sorted(slews))}, arrivals for {', '.join(sorted(scenes))}")
        faults = []
        for scene in sorted(scenes):
            bounds = (early.get(scene, args.mean_tolerance), late.get(scene, args.mean_tolerance))
            srams, scene_faults = judge(scene, scenes[scene], args, references.get(scene), bounds)
            faults += scene_faults
            if scene in windows:
                faults += judge_queue(scene, scenes[scene], windows[scene])
            if slews is not None:
                faults += judge_slews(scene, slews[scene], srams, args)
    except (OSError, ValueError) as error:
        print(f"CLOCK TREE CHECK FAILED: {error}")
        return 1
    for fault in faults:
        print(f"CLOCK TREE {fault}")
    print("CLOCK TREE " + ("FAILED" if faults else "PASSED"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
