#!/bin/bash
# Builds the accumulator unit testbench with Verilator and runs every test.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/acc
mkdir -p "$build"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module vca_accumulator_tb --Mdir "$build/obj" -o vca_accumulator_tb \
  "$root/rtl/vca_pkg.sv" \
  "$root/rtl/lib/vca_regfile_128x64.sv" \
  "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root"/rtl/stripe/vca_acc*.sv \
  "$root/tests/unit/acc/vca_accumulator_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

runs=(
  "+test=dense"
  "+test=conflict +seed=3"
  "+test=hazards +seed=5"
  "+test=saturate +seed=7"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=flush +seed=11"
  "+test=reset +seed=13"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$build/$name.log
  # shellcheck disable=SC2086
  if "$build/obj/vca_accumulator_tb" +verilator+rand+reset+2 +verilator+seed+7 $run > "$log" 2>&1 \
      && grep -qx "BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e ERROR "$log"; then
    passed=$((passed + 1))
    echo "pass  $run  ($(grep -E '^[a-z]+:' "$log" | tail -n 1))"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (log: $log)"
    grep -m 5 ERROR "$log" || tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
