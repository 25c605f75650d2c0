#!/bin/sh
# Usage: tools/scan_sim.sh WORK FILE_LIST TOP
set -eu

work=$1
file_list=$2
top=$3

# Poppy runs the gate-level bench in four states, so unknown values from the
# cell models reach the scan outputs and fail the comparison.
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 --seed 1 --cache "$work/cache"
