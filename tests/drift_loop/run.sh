#!/usr/bin/env bash
# Drift loop latency against its limit: tests/drift_loop/run.sh [limit, default 20]
set -uo pipefail
cd "$(dirname "$0")/../.."
limit=${1:-20}
build=build/drift_loop
mkdir -p "$build"

if ! verilator --binary --timing -j 4 -Wno-fatal --top-module drift_loop_tb -Mdir "$build/obj" -o drift_loop_tb \
    rtl/vca_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/stripe/*.sv rtl/top/*.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
    tb/vca_tb_pkg.sv tb/vca_tb_ring.sv tb/vca_tb_pixel.sv tests/drift_loop/drift_loop_tb.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -10
  echo "DRIFT LOOP FAIL: build failed (probe missing?), see $build/build.log"
  exit 1
fi

"$build/obj/drift_loop_tb" > "$build/run.log" 2>&1
cycles=$(sed -n 's/^drift_loop_cycles \([0-9][0-9]*\)$/\1/p' "$build/run.log")
if ! grep -qx 'BENCH PASS' "$build/run.log" || [ -z "$cycles" ]; then
  grep -m1 'BENCH FAIL' "$build/run.log"
  echo "DRIFT LOOP FAIL: no measurement, see $build/run.log"
  exit 1
fi
grep '^offset' "$build/run.log"
echo "drift_loop_cycles $cycles (limit $limit)"
if [ "$cycles" -gt "$limit" ]; then
  echo "DRIFT LOOP FAIL: $cycles cycles is over the limit of $limit"
  exit 1
fi
echo "DRIFT LOOP PASS"
