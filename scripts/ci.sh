#!/usr/bin/env bash
# Every CI step; a step that fails or cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failed_steps=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# signoff's verdict must be PASS, OPEN (every miss pending) or PARTIAL
verdict_status() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ] && ! tail -n 1 "build/ci/$name.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
    status=1
  fi
  return "$status"
}

signoff_step() {
  local name=$1
  shift
  local start=$SECONDS
  signoff run "$@" > "build/ci/$name.log" 2>&1
  verdict_status "$name" $?
  record "$name" $? $((SECONDS - start))
}

# The partition's function checks run beside the flow, and the top's, whose
# mutants take longest, on ten cores once the flow has freed its eight.
flow_start=$SECONDS
scripts/ci_flow.sh > build/ci/flow.log 2>&1 &
flow_pid=$!

step model python3 -m pytest -q model
step power-figures python3 -m pytest -q tests/power_figures
step revision-designs python3 scripts/revision_designs.py --check
step xcheck tests/xcheck/run.sh
step drift-loop tests/drift_loop/run.sh
signoff_step stripe-function signoff/vca_stripe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-vca_stripe

wait $flow_pid
record flow $? $((SECONDS - flow_start))

top_function_start=$SECONDS
signoff run signoff/natron_vca.toml --only lock,design,bench,coverage,mutants -j 10 --out build/signoff/ci-natron_vca > build/ci/top-function.log 2>&1 &
top_function_pid=$!
signoff_step stripe-early signoff/vca_stripe.toml --early build/vca_stripe/3_place.odb -j 4
signoff_step top-early signoff/natron_vca.toml --early build/natron_vca/1_synth.v -j 4
wait $top_function_pid
verdict_status top-function $?
record top-function $? $((SECONDS - top_function_start))

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
