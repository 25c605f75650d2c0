#!/bin/sh
# Usage: tb/run_bench.sh [TEST ...]
set -eu

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
rtl_list=${RTL_LIST:-rtl/files.f}
cases=${CASES:-tests/cases}
mkdir -p "$build/logs"

# SRAM MODEL
# The kit's model ORs each write into the old word. Simulation uses a copy
# corrected to an overwrite, made here and never kept in the repository.
sed 's/<= (wd_in) | (mem\[addr_in\])/<= wd_in/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$build/fakeram_256x128.v"
if ! grep -q '<= wd_in;' "$build/fakeram_256x128.v"; then
  echo "run_bench: the SRAM model correction did not apply" >&2
  exit 1
fi

# FILE LIST
cat > "$build/bench.f" <<LIST
-f $rtl_list
$build/fakeram_256x128.v
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/bodrog_tmo_tb.sv
LIST

# BUILD
if ! verilator --binary --timing --assert -Wno-fatal -j 4 --x-initial unique --x-assign unique --top-module bodrog_tmo_tb \
     --Mdir "$build/verilator" -o bodrog_tmo_tb -f "$build/bench.f" > "$build/logs/build.log" 2>&1; then
  tail -40 "$build/logs/build.log"
  echo "run_bench: build failed, see $build/logs/build.log" >&2
  exit 1
fi

# RUNS
failed=0
start_all=$(date +%s.%N)
while read -r run; do
  test_name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test_name "; then
    continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/verilator/bodrog_tmo_tb" $run ${BENCH_ARGS:-} +cases="$cases" +period_ns=0.889 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own report follows the bench's last line, each line led by "- ".
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf 'PASS %-22s %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL %-22s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    failed=1
  fi
done <<RUNS
+test=workload
+test=stalls +seed=1
+test=stalls +seed=2
+test=config
+test=grid
+test=reset
+test=status
+test=midframe
+test=bypass
+test=prefetch
+test=scan
+test=packets
RUNS
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $start_all" | bc)"
exit $failed
