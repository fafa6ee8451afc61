#!/usr/bin/env bash
# Build the stripe unit testbench once and run each test; fails on the first failing run.
# ACCUMULATOR_SOURCES may name other accumulator sources to use instead of rtl/stripe/vca_acc*.sv.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=build/unit/stripe
mkdir -p "$build"

stripe_sources=$(ls rtl/stripe/vca_*.sv | grep -v '/vca_acc')
accumulator_sources=${ACCUMULATOR_SOURCES:-$(ls rtl/stripe/vca_acc*.sv)}

verilator --binary --timing --assert -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  --top-module vca_stripe_tb --Mdir "$build" -o vca_stripe_tb \
  rtl/vca_pkg.sv rtl/lib/*.sv rtl/models/*.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  $stripe_sources $accumulator_sources tests/unit/stripe/vca_stripe_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for test in ${TESTS:-main flush markers reset rate}; do
  log="$build/$test.log"
  start=$(date +%s)
  stall=25
  if [ "$test" = rate ]; then
    stall=0
  fi
  # +acc_stall is read only by a stand-in accumulator
  "$build/vca_stripe_tb" +test="$test" +seed="${SEED:-1}" +acc_stall=$stall > "$log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  result=${result:-no verdict}
  echo "$test: $result ($(( $(date +%s) - start )) s)"
  grep -m 10 ERROR "$log" || true
  grep FIGURE "$log" || true
  if [ "$result" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
