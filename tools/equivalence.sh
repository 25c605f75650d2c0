#!/bin/bash
set -euo pipefail
netlist=$1
stages=$2
out=$3
reference=${4:-}

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

libraries=()
for lib in $SLOW_LIBS $SRAM_LIB; do libraries+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN" "${libraries[@]}" -G KNOTS="$KNOTS" --remove-port scan_out \
    --findings "$out/in/findings.txt" --json "$out/in/ref.json" -o "$out/in/ref.v" -f "$RTL_FILELIST" > "$out/ref.log" 2>&1 \
    || { tail -n 20 "$out/ref.log"; exit 1; }
python3 tools/remove_ports.py "$netlist" "$out/in/net.v" "$DESIGN" scan_out
cp -r "$stages" "$out/in/stages"

# A fourth argument names a reference netlist, such as the patched synthesis of an ECO, which then stands in for
# the RTL as the golden design. The RTL is still read and its unknowns checked.
golden="['in/ref.v', 'in/ref.v.boxes']"
coarse=true
if [ -n "$reference" ]; then
    python3 tools/remove_ports.py "$reference" "$out/in/golden.v" "$DESIGN" scan_out
    golden="['in/golden.v']"
    coarse=false
fi

# RTL UNKNOWNS
# The proof runs with golden_x free, so the netlist must match whatever value an x of the reference takes. Any x,
# z, undriven or case finding stops the run before the proof, except x constants that reach only the registers
# below. For each of these the reference writes an if/else-if chain whose tests it finds exclusive as a parallel
# select with an x default, and the register's enable never selects that default.
x_registers=(
    u_head.modes_open
    u_tone.modes_open u_tone.curve_open u_tone.shadow_complete u_tone.in_range u_tone.pointer
    u_local.target_q
    u_local.u_link.discard_q u_local.u_link.row_count_q u_local.u_link.row_open_q u_local.u_link.node_q
    u_local.u_link.complete_q
    u_gamut.modes_open u_gamut.lut_open u_gamut.pointer u_gamut.node_count
)
python3 - "$out/in/findings.txt" "$out/in/ref.json" "$DESIGN" "${x_registers[@]}" > "$out/unknowns.txt" <<'EOF' || { cat "$out/unknowns.txt"; exit 1; }
import collections
import json
import sys

findings_file, json_file, top, *listed = sys.argv[1:]
failed = False

# FINDINGS
open_kinds = {"x", "z", "undriven", "full_case", "parallel_case"}
x_constants = False
for line in open(findings_file):
    line = line.strip()
    kind = line.split(" ", 1)[0]
    if kind not in open_kinds:
        continue
    if line == f"x Const in {top}":
        x_constants = True
    else:
        print(f"UNKNOWN finding '{line}' leaves a value of the RTL open")
        failed = True

# X CONSTANTS
# Each x bit is followed forward through the logic to the registers, boxes and outputs that it can reach.
module = json.load(open(json_file))["modules"][top]
bit_names = collections.defaultdict(list)
for name, net in module["netnames"].items():
    if name.startswith(("_", "$")):
        continue
    for bit in net["bits"]:
        if isinstance(bit, int):
            bit_names[bit].append(name)
output_ports = {port: entry["bits"] for port, entry in module["ports"].items() if entry["direction"] == "output"}
outputs = {bit: port for port, bits in output_ports.items() for bit in bits if isinstance(bit, int)}
readers = collections.defaultdict(list)
for cell in module["cells"].values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "input":
            for bit in bits:
                if isinstance(bit, int):
                    readers[bit].append(cell)

def endpoint(cell):
    if cell["type"] == "$dff":
        names = [name for bit in cell["connections"]["Q"] for name in bit_names.get(bit, [])]
        return names[0] if names else "unnamed register"
    if not cell["type"].startswith("$"):
        return f"box {cell['type']}"
    return None

reached = {f"output {port}" for port, bits in output_ports.items() if "x" in bits}
sources = 0
for cell in module["cells"].values():
    if not any("x" in bits for pin, bits in cell["connections"].items()
               if cell["port_directions"][pin] == "input"):
        continue
    sources += 1
    stack, seen = [cell], set()
    while stack:
        current = stack.pop()
        if id(current) in seen:
            continue
        seen.add(id(current))
        name = endpoint(current)
        if name:
            reached.add(name)
            continue
        for pin, bits in current["connections"].items():
            if current["port_directions"][pin] != "output":
                continue
            for bit in bits:
                stack.extend(readers.get(bit, []))
                if bit in outputs:
                    reached.add(f"output {outputs[bit]}")

if sources and not x_constants:
    print(f"UNKNOWN {sources} cells read an x constant, but the findings name none")
    failed = True
for name in sorted(reached - set(listed)):
    print(f"UNKNOWN an x constant reaches {name}, which is not listed")
    failed = True
for name in sorted(set(listed) - reached):
    print(f"UNKNOWN {name} is listed, but no x constant reaches it")
    failed = True
print(f"UNKNOWNS {sources} cells read an x constant and reach {len(reached)} registers, boxes or outputs")
sys.exit(1 if failed else 0)
EOF
tail -n 1 "$out/unknowns.txt"

{
    echo "input_paths:"
    echo "  - $golden"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    printf "liberty_files: ["
    first=1
    for lib in $SLOW_LIBS $SRAM_LIB; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: $coarse"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIVALENCE_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# Only exit 0 is a proof; 2 means no answer, which can hide a real fault.
cd "$out"
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -E 'Verdict' verdict.txt || tail -n 5 verdict.txt
exit $status
