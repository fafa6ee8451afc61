#!/usr/bin/env bash
# make signoff: every level of the base and of revision B from its sources,
# signoff at each, and the own checks; fails if any of them fails.
#
# Branches that do not depend on each other run side by side, with their
# thread counts pinned so that a rebuild repeats:
#   1. the partition's flow (10 threads) beside the top's synthesis;
#   2. then the top's flow (6 threads), the partition's sign-off (4 jobs) and
#      revision B on the routed partition (4 threads) followed by its
#      sign-off (4 jobs);
#   3. the top's sign-off (6 jobs), then the own checks of the routed levels.
# A branch that fails stops only what depends on it. Logs are in build/.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
failed_file=build/signoff_all.failed
: > "$failed_file"

fail() { echo "$1" >> "$failed_file"; echo "== $1 failed"; }

run() {
  local name=$1
  shift
  echo "== $name ($(date -u +%H:%M:%S))"
  if ! "$@" > "build/signoff_all_$name.log" 2>&1; then
    tail -n 20 "build/signoff_all_$name.log"
    fail "$name"
    return 1
  fi
}

verdict() {
  local name=$1 jobs=$2 config=$3
  echo "== signoff $name ($(date -u +%H:%M:%S))"
  signoff run "$config" -j "$jobs" --record > "build/signoff_$name.log" 2>&1
  tail -n 3 "build/signoff_$name.log"
  if ! tail -n 1 "build/signoff_$name.log" | grep -q '^SIGNOFF PASS'; then
    fail "signoff-$name"
    return 1
  fi
}

# 1. partition, and the top's synthesis beside it
run top-synth make -C flow "$PWD/build/natron_vca/1_synth.v" NUM_CORES=2 &
synth_pid=$!
run stripe-flow make -C flow stripe NUM_CORES=10
stripe_ok=$?
wait $synth_pid
top_synth_ok=$?

# 2. top flow, partition sign-off and revision B side by side
if [ $stripe_ok -eq 0 ]; then
  verdict vca_stripe 4 signoff/vca_stripe.toml &
  stripe_signoff_pid=$!
  (
    run revision-b make -C flow revision-b NUM_CORES=4 &&
      run eco-count-b make -C flow eco-count-b &&
      verdict vca_stripe_revision_b 4 signoff/vca_stripe_revision_b.toml
  ) &
  revision_b_pid=$!
  if [ $top_synth_ok -eq 0 ] && run top-flow make -C flow top NUM_CORES=6; then
    # 3. the top's sign-off
    verdict natron_vca 6 signoff/natron_vca.toml
  else
    fail natron_vca
  fi
  wait $stripe_signoff_pid
  wait $revision_b_pid
else
  fail natron_vca
fi

# own checks of the routed base levels
run scan-shift make scan-shift
run drift-loop tests/drift_loop/run.sh
run reset-xcheck tests/xcheck/run.sh
run check-layout make -C flow check-layout check-layout-top
run flat-timing make -C flow flat-timing
run ir-drop-share make -C flow ir-drop-share
run clock-report make -C flow clock-report NUM_CORES=6
run check-floorplan make -C flow check-floorplan check-floorplan-top

echo
if [ -s "$failed_file" ]; then
  echo "not passed: $(sort -u "$failed_file" | tr '\n' ' ')"
  exit 1
fi
echo "every check passed"
