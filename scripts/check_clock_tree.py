import argparse
import csv
import statistics
import sys
from collections import defaultdict

KINDS = {"register", "port_register", "gate", "sram_gate", "sram", "launch"}


def read_arrivals(path):
    rows = defaultdict(list)
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != ["pin", "kind", "sram", "scene", "early", "late"]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            if row["kind"] not in KINDS:
                raise ValueError(f"{path}:{line}: unknown kind {row['kind']!r}")
            try:
                early, late = float(row["early"]), float(row["late"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: arrival is not a number")
            rows[row["scene"]].append((row["pin"], row["kind"], row["sram"], early, late))
    if not rows:
        raise ValueError(f"{path}: no arrivals")
    return rows


def judge(scene, rows, args):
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
    gate = {}
    for pin, kind, owner, early, late in rows:
        if kind == "launch":
            launch[owner].append((early + late) / 2)
        elif kind == "sram":
            sram[owner] = (early + late) / 2
        elif kind == "sram_gate":
            if owner in gate:
                raise ValueError(f"{scene}: {owner} has more than one clock gate")
            gate[owner] = (pin, (early + late) / 2)
    if set(launch) != set(sram) or not sram:
        raise ValueError(f"{scene}: SRAMs and their launching registers do not match")
    if set(gate) != set(sram):
        raise ValueError(f"{scene}: SRAMs without a clock gate: {', '.join(sorted(set(sram) - set(gate))) or 'none'}, "
                         f"gates of unknown SRAMs: {', '.join(sorted(set(gate) - set(sram))) or 'none'}")
    leads = {name: statistics.mean(launch[name]) - sram[name] for name in sram}
    for name in sorted(sram):
        pin, arrival = gate[name]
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
    return [f"{scene}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion and SRAM clock lead through the gates after the tree.")
    parser.add_argument("arrivals", help="clock arrivals written by the clock tree stage")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, over all registers")
    parser.add_argument("--port-window", type=float, required=True, help="ps, port registers from the mean")
    parser.add_argument("--lead", type=float, required=True, help="ps, SRAM clock ahead of its launching registers")
    parser.add_argument("--lead-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--lead-scene", default="slow", help="scene suffix at which the lead is judged")
    args = parser.parse_args()

    try:
        scenes = read_arrivals(args.arrivals)
        faults = [fault for scene in sorted(scenes) for fault in judge(scene, scenes[scene], args)]
    except (OSError, ValueError) as error:
        print(f"CLOCK TREE CHECK FAILED: {error}")
        return 1
    for fault in faults:
        print(f"CLOCK TREE {fault}")
    print("CLOCK TREE " + ("FAILED" if faults else "PASSED"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
