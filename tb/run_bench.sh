#!/usr/bin/env bash
# Build the top-level testbench once with Verilator and run every plusargs set.
# Usage: tb/run_bench.sh [name-filter]   (runs whose plusargs contain the filter)
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

files=(
  rtl/vca_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/stripe/*.sv rtl/top/*.sv
  tb/cells/ICGx1_ASAP7_75t_L.sv
  tb/vca_tb_pkg.sv tb/vca_tb_ring.sv tb/vca_tb_pixel.sv tb/vca_tb_candidate.sv tb/natron_vca_tb.sv
)

# one run per plusargs set of the sign-off design file
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/natron_vca.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -lt 2 ]; then
  echo "no bench runs found in designs/natron_vca.json"
  exit 1
fi

echo "building $build/obj/natron_vca_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module natron_vca_tb \
    -Mdir "$build/obj" -o natron_vca_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  if [ $# -gt 0 ] && [[ "$run" != *"$1"* ]]; then
    continue
  fi
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/natron_vca_tb" $run +period_ns=0.943 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own trailer lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS  %-62s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 'BENCH FAIL' "$log")
    [ -z "$reason" ] && reason="exit status $status, last line: $last"
    printf 'FAIL  %-62s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
