#!/usr/bin/env bash
# Builds and runs the four-state check of natron_vca in Icarus.
# Usage: tests/xcheck/run.sh [file.sv ...]   (each file replaces the RTL file of the same name)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/xcheck
mkdir -p "$build"

sources=(rtl/vca_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/stripe/*.sv rtl/top/*.sv tb/cells/ICGx1_ASAP7_75t_L.sv)

for replacement in "$@"; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      sources[$i]=$replacement
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "xcheck: $replacement replaces no RTL file"
    exit 1
  fi
  echo "xcheck: using $replacement"
done

if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck_tb.vvp" "${sources[@]}" tests/xcheck/xcheck_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 20 -i error "$build/build.log"
  echo "xcheck: build failed, see $build/build.log"
  exit 1
fi

# a hang or a crash is a failure
timeout 100 vvp -n "$build/xcheck_tb.vvp" > "$build/run.log" 2>&1
status=$?

grep "^xcheck: FAIL" "$build/run.log"
summary=$(grep -E '^xcheck: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 5 "$build/run.log"
  echo "xcheck: no result (exit status $status), see $build/run.log"
  exit 1
fi

echo "$summary"
if [ $status -ne 0 ] || [[ "$summary" != *", 0 failed" ]]; then
  exit 1
fi
