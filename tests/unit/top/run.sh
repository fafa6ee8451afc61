#!/bin/bash
# Builds the unit testbenches of the top's own units with Verilator and runs them.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/top
mkdir -p "$build"

# name, top module, then the sources
benches=(
  "tracker tracker_tb rtl/vca_pkg.sv rtl/lib/vca_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv
    rtl/top/vca_drift_fit.sv rtl/top/vca_drift_filter.sv rtl/top/vca_drift_tracker.sv
    tests/unit/top/tracker_tb.sv"
  "class class_tb rtl/vca_pkg.sv rtl/lib/vca_ram_64x28.sv rtl/models/fakeram7_64x28.sv
    rtl/top/vca_mean_divider.sv rtl/top/vca_class_unit.sv tests/unit/top/class_tb.sv"
  "cand cand_tb rtl/lib/vca_ram_256x64.sv rtl/models/fakeram_256x64.sv
    rtl/top/vca_cand_buffer.sv tests/unit/top/cand_tb.sv"
  "ring ring_tb rtl/lib/vca_sync.sv rtl/lib/vca_reset_sync.sv rtl/top/vca_ring_node.sv
    rtl/top/vca_registers.sv rtl/top/vca_settings_cdc.sv rtl/top/vca_status_cdc.sv
    rtl/top/vca_mailbox_cdc.sv tests/unit/top/ring_tb.sv"
  "keeper keeper_tb rtl/top/vca_step_keeper.sv tests/unit/top/keeper_tb.sv"
)

# runs: bench name, then plusargs (random start state and seed)
runs=(
  "tracker +verilator+seed+1"
  "class +verilator+seed+1"
  "cand +verilator+seed+1"
  "ring +verilator+rand+reset+2 +verilator+seed+1"
  "ring +verilator+rand+reset+2 +verilator+seed+2"
  "keeper +verilator+seed+1"
)

failed=0
passed=0

for entry in "${benches[@]}"; do
  read -r -a words <<< "$(echo "$entry" | tr '\n' ' ')"
  name=${words[0]}
  top=${words[1]}
  sources=("${words[@]:2}")
  mkdir -p "$build/$name"
  if ! (cd "$root" && verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
        --top-module "$top" --Mdir "$build/$name" -o "$top" "${sources[@]}") \
        > "$build/$name/build.log" 2>&1; then
    echo "FAIL build $name (see $build/$name/build.log)"
    tail -n 20 "$build/$name/build.log"
    failed=$((failed + 1))
  fi
done

for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  name=${words[0]}
  args=("${words[@]:1}")
  log=$build/$name/run_$(echo "${args[*]}" | tr -c 'a-z0-9\n' '_').log
  start=$SECONDS
  if (cd "$root" && "$build/$name/${name}_tb" "${args[@]}") > "$log" 2>&1 \
      && grep -qx "TEST PASS" "$log" && ! grep -q -e "TEST FAIL" -e "ERROR" "$log"; then
    passed=$((passed + 1))
    echo "pass $name ${args[*]} ($((SECONDS - start)) s): $(grep -E 'checks' "$log" | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ${args[*]} (see $log)"
    grep -E "ERROR|FAIL" "$log" | head -n 10
  fi
done

echo "top unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
