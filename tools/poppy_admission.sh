#!/bin/sh
# Usage: tools/poppy_admission.sh [SEED ...]
set -eu

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/admission}
rtl_list=${RTL_LIST:-rtl/files.f}
period_ns=${BENCH_PERIOD_NS:-0.889}
seeds=${*:-1 2 3}
mkdir -p "$build"

# SRAM MODEL
sed 's/<= (wd_in) | (mem\[addr_in\])/<= wd_in/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$build/fakeram_256x128.v"
if ! grep -q '<= wd_in;' "$build/fakeram_256x128.v"; then
  echo "poppy_admission: the SRAM model correction did not apply" >&2
  exit 1
fi

# FILE LIST
cat > "$build/bench.f" <<LIST
-f $rtl_list
$build/fakeram_256x128.v
tb/cells/ICGx2_ASAP7_75t_L.sv
tests/admission/bodrog_tmo_admission_tb.sv
LIST

# RUNS
# The bench ends a failing run with $finish after BENCH FAIL, so only a last
# line of BENCH PASS with exit 0 passes.
failed=0
for seed in $seeds; do
  log="$build/seed=$seed.log"
  start=$(date +%s.%N)
  status=0
  poppy sim -f "$build/bench.f" --top bodrog_tmo_admission_tb --threads 1 --build-threads 4 \
    --seed "$seed" +seed="$seed" +period_ns="$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS seed=%-4s %6.2f s  %s\n' "$seed" "$seconds" "$(grep -m 1 '^RESULT' "$log")"
  else
    reason=$(grep -m 1 'BENCH FAIL' "$log" || grep -m 1 'ERROR' "$log" || tail -n 1 "$log")
    printf 'FAIL seed=%-4s %6.2f s  exit %s  %s\n' "$seed" "$seconds" "$status" "$reason"
    failed=1
  fi
done
exit $failed
