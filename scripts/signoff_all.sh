#!/usr/bin/env bash
# make signoff: every level of the base and of revisions B and C from its
# sources, signoff at each, and the own checks; fails if any of them fails.
#
# Branches that do not depend on each other run side by side, with their
# thread counts pinned so that a rebuild repeats:
#   1. the partition's flow (10 threads) beside the top's synthesis;
#   2. the top's flow (6 threads) beside the partition's sign-off (4 jobs)
#      and revision B on the routed partition (4 threads);
#   3. the top's sign-off (7 jobs) beside revision B's top (the base top on
#      revision B's views) and revision C on it (4 threads), and beside
#      revision B's partition sign-off, then the same partition against
#      revision C's sources (3 jobs each); revision C's top's sign-off
#      (5 jobs) once it is built; revision B's top's sign-off (6 jobs) once
#      the base top's has ended;
#   4. the own checks of the routed levels and of the revisions, beside the
#      revisions' sign-off.
# Each verdict applies the release bars (--release), which compare the run's
# main figures with runs/signoff.csv. signoff refuses --record in such a run,
# so a level whose figures are new or have moved is recorded first in a run of
# its own (signoff run signoff/NAME.toml --record) and the file committed.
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
  signoff run "$config" -j "$jobs" --release > "build/signoff_$name.log" 2>&1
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

# 2. top flow beside the partition's sign-off and revision B's partition
pids=()
revision_b_ok=1
if [ $stripe_ok -eq 0 ]; then
  verdict vca_stripe 4 signoff/vca_stripe.toml &
  pids+=($!)
  run revision-b make -C flow revision-b NUM_CORES=4 &
  revision_b_pid=$!
  top_ok=1
  if [ $top_synth_ok -eq 0 ] && run top-flow make -C flow top NUM_CORES=6; then
    top_ok=0
  fi
  wait $revision_b_pid
  revision_b_ok=$?

  # 3. sign-off of each level of each revision, and revision C. Memory sets
  # the order: a top's sign-off run peaks near 17 GB in its first 40 minutes
  # (about 9 GB after), revision C's router near 15 GB, a partition's
  # sign-off about 5 GB, of 48. So revision C is built beside the base top's
  # sign-off and the partitions'; revision C's top is signed off once it is
  # built, when the base top's run is past its peak, and revision B's top
  # once the base top's run has ended. Jobs follow the free cores, since the
  # top's design rule check is split into windows run side by side.
  top_verdict_pid=""
  if [ $top_ok -eq 0 ]; then
    verdict natron_vca 7 signoff/natron_vca.toml &
    top_verdict_pid=$!
    pids+=($top_verdict_pid)
  else
    fail natron_vca
  fi
  if [ $revision_b_ok -eq 0 ]; then
    (
      run eco-count-b make -C flow eco-count-b
      verdict vca_stripe_revision_b 3 signoff/vca_stripe_revision_b.toml
      run revision-c-sources make -C flow "$PWD/build/revision_c/src/Makefile"
      verdict vca_stripe_revision_c 3 signoff/vca_stripe_revision_c.toml
    ) &
    pids+=($!)
  else
    fail vca_stripe_revision_b
  fi
  revision_b_top_ok=1
  revision_c_ok=1
  if [ $top_ok -eq 0 ] && [ $revision_b_ok -eq 0 ] && run revision-b-top make -C flow revision-b-top NUM_CORES=4; then
    revision_b_top_ok=0
    if run revision-c make -C flow revision-c NUM_CORES=4 && run eco-count-c make -C flow eco-count-c; then
      revision_c_ok=0
    fi
  fi
  if [ $revision_c_ok -eq 0 ]; then
    verdict natron_vca_revision_c 5 signoff/natron_vca_revision_c.toml &
    pids+=($!)
  else
    fail natron_vca_revision_c
  fi
  if [ -n "$top_verdict_pid" ]; then
    wait "$top_verdict_pid"
  fi
  if [ $revision_b_top_ok -eq 0 ]; then
    verdict natron_vca_revision_b 6 signoff/natron_vca_revision_b.toml &
    pids+=($!)
  else
    fail natron_vca_revision_b
  fi
else
  fail natron_vca
fi

# own checks of the routed base levels, beside the revisions' sign-off
run scan-shift make scan-shift
run drift-loop tests/drift_loop/run.sh
run reset-xcheck tests/xcheck/run.sh
run check-layout make -C flow check-layout check-layout-top
run flat-timing make -C flow flat-timing
run ir-drop-share make -C flow ir-drop-share
run clock-report make -C flow clock-report NUM_CORES=6
run check-floorplan make -C flow check-floorplan check-floorplan-top

# own checks of the revisions: every chain of their netlists shifts
if [ $revision_b_ok -eq 0 ]; then
  run scan-shift-revision-b tests/scan_shift/run.sh vca_stripe build/revision_b/vca_stripe/6_final.v
fi
if [ -f build/revision_c/natron_vca/6_final.v ]; then
  run scan-shift-revision-c tests/scan_shift/run.sh natron_vca build/revision_c/natron_vca/6_final.v build/revision_b/vca_stripe/6_final.v
else
  fail scan-shift-revision-c
fi

# the revisions' power grid equals their start's (sign-off's [frozen] does
# not hold it), and the check fails on a grid with a strap taken out
run power-grid make -C flow power-grid
run power-grid-fault make -C flow power-grid-fault

for pid in "${pids[@]}"; do
  wait "$pid"
done

echo
if [ -s "$failed_file" ]; then
  echo "not passed: $(sort -u "$failed_file" | tr '\n' ' ')"
  exit 1
fi
echo "every check passed"
