#!/usr/bin/env bash
# make signoff: every level of the base and of revisions B and C from its
# sources, signoff at each, and the own checks; fails if any of them fails.
#
# Branches that do not depend on each other run side by side, with their
# thread counts pinned so that a rebuild repeats:
#   1. the partition's flow (10 threads) beside the top's synthesis;
#   2. the top's flow (6 threads) beside the partition's sign-off (4 jobs)
#      and revision B on the routed partition (4 threads); once revision B is
#      built, its partition's sign-off and that of the same partition against
#      revision C's sources (4 jobs each);
#   3. the top's sign-off (7 jobs) beside revision B's top (the base top on
#      revision B's views) and revision C on it (4 threads), then the
#      revisions' own checks of their layouts; revision C's top's sign-off
#      (7 jobs) once revision C is built; revision B's top's sign-off (7 jobs)
#      once the base top's is past its memory peak; each revision's flat timing after its
#      top's sign-off;
#   4. the own checks of the routed base levels, at a lower priority than the
#      revisions' sign-off, which ends last.
# A top's sign-off reads, in its levels and power checks, the sign-off run of
# the partition that it places (same GDS and RTL), under build/signoff. So a
# top's run starts only after that partition's run has ended with SIGNOFF
# PASS: the script waits on the partition's process and reads its verdict.
# Each configuration is signed off once in the script, so no partition's run
# empties its folder while a top's run can read it. A top whose partition did
# not pass is reported as not run.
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
pids=()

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

# 2. top flow beside the partition's sign-off and revision B's partition,
# then the sign-off of revision B's partition and of revision C's sources on it
stripe_verdict_pid=""
part_b_pid=""
part_c_pid=""
revision_b_ok=1
top_ok=1
if [ $stripe_ok -eq 0 ]; then
  verdict vca_stripe 4 signoff/vca_stripe.toml &
  stripe_verdict_pid=$!
  pids+=($stripe_verdict_pid)
  run revision-b make -C flow revision-b NUM_CORES=4 &
  revision_b_pid=$!
  top_flow_pid=""
  if [ $top_synth_ok -eq 0 ]; then
    run top-flow make -C flow top NUM_CORES=6 &
    top_flow_pid=$!
  else
    fail top-flow
  fi
  wait $revision_b_pid
  revision_b_ok=$?
  if [ $revision_b_ok -eq 0 ]; then
    (
      run eco-count-b make -C flow eco-count-b
      verdict vca_stripe_revision_b 4 signoff/vca_stripe_revision_b.toml
    ) &
    part_b_pid=$!
    pids+=($part_b_pid)
    # revision C's sources are made here, once, before any branch reads them
    if run revision-c-sources make -C flow "$PWD/build/revision_c/src/Makefile"; then
      verdict vca_stripe_revision_c 4 signoff/vca_stripe_revision_c.toml &
      part_c_pid=$!
      pids+=($part_c_pid)
    fi
  else
    fail vca_stripe_revision_b
  fi
  if [ -n "$top_flow_pid" ]; then
    wait $top_flow_pid
    top_ok=$?
  fi
fi

# waits for a partition's sign-off branch and reads its verdict; fails if the
# branch never started, ended with an error or did not end in SIGNOFF PASS
partition_passed() {
  local pid=$1 name=$2
  [ -n "$pid" ] || return 1
  wait "$pid" || return 1
  tail -n 1 "build/signoff_$name.log" | grep -q '^SIGNOFF PASS'
}

not_run() {
  echo "$1 (not run: $2)" >> "$failed_file"
  echo "== signoff $1 not run: $2"
}

# 3. sign-off of each top once its partition has passed, and revision C.
# Memory sets the order: a top's sign-off run peaks near 17 GB in its first
# 40 minutes (about 9 GB after), revision C's router near 15 GB, a
# partition's sign-off about 5 GB, of 48. So revision C is built beside the
# base top's sign-off and the partitions'; revision C's top is signed off once
# it is built and its partition has passed, and revision B's top once the
# base top's run has ended. Jobs follow the free cores, since the top's design
# rule check is split into windows run side by side.
top_verdict_pid=""
if [ $stripe_ok -ne 0 ]; then
  fail natron_vca
elif [ $top_ok -ne 0 ]; then
  fail natron_vca
elif partition_passed "$stripe_verdict_pid" vca_stripe; then
  verdict natron_vca 7 signoff/natron_vca.toml &
  top_verdict_pid=$!
  top_verdict_start=$SECONDS
  pids+=($top_verdict_pid)
else
  not_run natron_vca "vca_stripe did not pass"
fi
revision_b_top_ok=1
revision_c_ok=1
if [ $top_ok -eq 0 ] && [ $revision_b_ok -eq 0 ] && run revision-b-top make -C flow revision-b-top NUM_CORES=4; then
  revision_b_top_ok=0
  if run revision-c make -C flow revision-c NUM_CORES=4 && run eco-count-c make -C flow eco-count-c; then
    revision_c_ok=0
  fi
fi

# own checks of the revisions' layouts: every chain shifts, the layout
# targets of each revision's top, and the supply shapes equal to their
# start's (sign-off's [frozen] does not hold the grid). They run at a lower
# priority than the sign-off runs.
(
  if [ $revision_b_ok -eq 0 ]; then
    run scan-shift-revision-b nice -n 10 tests/scan_shift/run.sh vca_stripe build/revision_b/vca_stripe/6_final.v
  else
    fail scan-shift-revision-b
  fi
  if [ $revision_b_top_ok -eq 0 ]; then
    run check-layout-revision-b nice -n 10 make -C flow check-layout-revision-b
  else
    fail check-layout-revision-b
  fi
  if [ $revision_c_ok -eq 0 ]; then
    run scan-shift-revision-c nice -n 10 tests/scan_shift/run.sh natron_vca build/revision_c/natron_vca/6_final.v build/revision_b/vca_stripe/6_final.v
    run check-layout-revision-c nice -n 10 make -C flow check-layout-revision-c
    run power-grid nice -n 10 make -C flow power-grid
    run power-grid-fault nice -n 10 make -C flow power-grid-fault
  else
    fail scan-shift-revision-c
    fail check-layout-revision-c
    fail power-grid
  fi
) &
revision_checks_pid=$!

# Flat timing of a revision's hierarchy compares with the slack of both
# levels' sign-off runs, so it follows the top's run.
if [ $revision_c_ok -ne 0 ]; then
  fail natron_vca_revision_c
  fail flat-timing-revision-c
elif partition_passed "$part_c_pid" vca_stripe_revision_c; then
  (
    verdict natron_vca_revision_c 7 signoff/natron_vca_revision_c.toml
    run flat-timing-revision-c nice -n 10 make -C flow flat-timing-revision-c
  ) &
  pids+=($!)
else
  not_run natron_vca_revision_c "vca_stripe_revision_c did not pass"
  not_run flat-timing-revision-c "vca_stripe_revision_c did not pass"
fi
# Revision B's top waits until the base top's run is past its first 40
# minutes, where its memory peaks, or has ended
if [ -n "$top_verdict_pid" ]; then
  while kill -0 "$top_verdict_pid" 2>/dev/null && [ $((SECONDS - top_verdict_start)) -lt "${TOP_PEAK_SECONDS:-2400}" ]; do
    sleep 20
  done
fi
if [ $revision_b_top_ok -ne 0 ]; then
  fail natron_vca_revision_b
  fail flat-timing-revision-b
elif partition_passed "$part_b_pid" vca_stripe_revision_b; then
  (
    verdict natron_vca_revision_b 7 signoff/natron_vca_revision_b.toml
    run flat-timing-revision-b nice -n 10 make -C flow flat-timing-revision-b
  ) &
  pids+=($!)
else
  not_run natron_vca_revision_b "vca_stripe_revision_b did not pass"
  not_run flat-timing-revision-b "vca_stripe_revision_b did not pass"
fi

# own checks of the routed base levels, beside the revisions' sign-off,
# once the base top's run has ended
if [ -n "$top_verdict_pid" ]; then
  wait "$top_verdict_pid"
fi
run scan-shift nice -n 10 make scan-shift
run drift-loop nice -n 10 tests/drift_loop/run.sh
run reset-xcheck nice -n 10 tests/xcheck/run.sh
run check-layout nice -n 10 make -C flow check-layout check-layout-top
run flat-timing nice -n 10 make -C flow flat-timing
run ir-drop-share nice -n 10 make -C flow ir-drop-share
run clock-report nice -n 10 make -C flow clock-report NUM_CORES=6
run check-floorplan nice -n 10 make -C flow check-floorplan check-floorplan-top
# the base levels' power as sign-off counts it and at the specified SRAM
# powers alone, from their sign-off runs (both have ended here)
if [ -n "$top_verdict_pid" ]; then
  run power-figures make power-figures
else
  fail power-figures
fi
wait "$revision_checks_pid"

# a branch that was waited on already is not a child any more (status 127)
for pid in "${pids[@]}"; do
  wait "$pid" 2>/dev/null
done

echo
if [ -s "$failed_file" ]; then
  echo "not passed: $(sort -u "$failed_file" | tr '\n' ' ')"
  exit 1
fi
echo "every check passed"
