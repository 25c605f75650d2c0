#!/bin/bash
set -euo pipefail
netlist=$1
stages=$2
out=$3

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

libraries=()
for lib in $SLOW_LIBS $SRAM_LIB; do libraries+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN" "${libraries[@]}" -G KNOTS="$KNOTS" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" -f "$RTL_FILELIST" > "$out/ref.log" 2>&1 \
    || { tail -n 20 "$out/ref.log"; exit 1; }
python3 tools/remove_ports.py "$netlist" "$out/in/net.v" "$DESIGN" scan_out
cp -r "$stages" "$out/in/stages"

# Where the RTL leaves a value open (an x, a read past an end, full_case), the netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then golden_x=dont_care; fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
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
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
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
