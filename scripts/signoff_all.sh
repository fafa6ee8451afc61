#!/usr/bin/env bash
# signoff and the own checks on both built levels; fails if any of them fails
set -uo pipefail
cd "$(dirname "$0")/.."
failed=()

run() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

verdict() {
  local name=$1
  shift
  echo "== $name"
  signoff run "$@" -j 8 --record | tee "build/signoff_$name.log" | tail -n 3
  if ! tail -n 1 "build/signoff_$name.log" | grep -q '^SIGNOFF PASS'; then
    failed+=("$name")
  fi
}

verdict vca_stripe signoff/vca_stripe.toml
verdict natron_vca signoff/natron_vca.toml
run scan-shift make scan-shift
run drift-loop tests/drift_loop/run.sh
run reset-xcheck tests/xcheck/run.sh
run check-layout make -C flow check-layout check-layout-top
run flat-timing make -C flow flat-timing
run ir-drop-share make -C flow ir-drop-share
run clock-report make -C flow clock-report
run check-floorplan make -C flow check-floorplan check-floorplan-top

echo
if [ ${#failed[@]} -gt 0 ]; then
  echo "not passed: ${failed[*]}"
  exit 1
fi
echo "every check passed"
