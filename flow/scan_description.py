#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import scan_shift  # noqa: E402


def shift_settings(path):
    """The shift mode's clock, held pins and port delays, from its SDC."""
    text = Path(path).read_text()
    # A period given by a variable of the SDC's own, such as set period 800, is read through it.
    values = dict(re.findall(r"^set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    text = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), text)
    clock = re.search(r"^create_clock\s.*-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M)
    held = {port: int(value) for value, port in
            re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]*]+)\}?\]", text, re.M)}
    delays = sorted({float(value) for value in re.findall(r"^set_(?:input|output)_delay\s.*-max\s+([\d.]+)", text, re.M)})
    if not clock or not held:
        raise scan_shift.ScanError(f"{path}: no clock on a port or no set_case_analysis")
    return {"sdc": str(path), "clock_port": clock.group(2), "period_ps": float(clock.group(1)),
            "held": held, "port_delay_max_ps": delays}


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the routed netlist, for the chip's test program.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sram-model", nargs="*", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-report", required=True, help="placement log with the stitcher's SCAN chain lines")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--spares", nargs="*", default=[], help="name patterns of spare cells, which no chain holds")
    parser.add_argument("--header", required=True, help="note on how the file was made")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = scan_shift.read_netlist(args.netlist, args.top)
        masters = {master for master, _ in netlist.instances.values()}
        modelled = set()
        for model in args.sram_model:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
        cells = scan_shift.read_liberty(args.liberty, masters - modelled)
        graph = scan_shift.Graph(netlist, cells, modelled, "SI", "SE", args.spares)
        chains = scan_shift.trace_chains(graph, args.chains)
        expected = scan_shift.read_stitch_report(args.stitch_report, args.chains)
        for index, (order, _) in enumerate(chains):
            if len(order) != expected[index]:
                raise scan_shift.ScanError(f"chain {index} has {len(order)} flops, the stitcher reported {expected[index]}")
        on_chains = sum(len(order) for order, _ in chains)
        if on_chains != len(graph.flops):
            raise scan_shift.ScanError(f"{on_chains} flops on chains, the netlist has {len(graph.flops)}")
        shift = shift_settings(args.shift_sdc)
        functional = shift_settings(args.func_sdc)["held"]
    except (scan_shift.ScanError, OSError) as error:
        print(f"SCAN DESCRIPTION FAIL: {error}")
        return 1

    enable = [port for port, value in shift["held"].items() if functional.get(port) == 1 - value]
    if len(enable) != 1:
        print(f"SCAN DESCRIPTION FAIL: no single port is held one way in shift and the other in func: {enable}")
        return 1
    description = {
        "generated": args.header,
        "design": args.top,
        "scan_enable": {"port": enable[0], "shift": shift["held"][enable[0]], "functional": functional[enable[0]],
                        "note": "also the test enable of every clock gate"},
        "shift": {"clock_port": shift["clock_port"], "edge": "rising", "period_ps": shift["period_ps"],
                  "held": {**shift["held"], "rst_n": 1}, "port_delay_max_ps": shift["port_delay_max_ps"],
                  "constraints": shift["sdc"],
                  "note": "rst_n is held high, as in the shift simulation. Shifting leaves the SRAM contents undefined."},
        "chains": [],
    }
    for index, (order, parity) in enumerate(chains):
        description["chains"].append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(order),
            "scan_out_inverted": bool(parity),
            "flops": [{"instance": name, "cell": netlist.instances[name][0]} for name in order],
        })
    Path(args.output).write_text(json.dumps(description, indent=1) + "\n")
    lengths = ", ".join(str(len(order)) for order, _ in chains)
    print(f"SCAN DESCRIPTION {len(chains)} chains of {lengths} flops, {on_chains} in all, "
          f"{enable[0]} {shift['held'][enable[0]]} in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
