#!/usr/bin/env bash
# Every CI step in turn; a step that fails or cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 40 "$log" | sed 's/^/   | /'
  fi
}

signoff_ok() {
  # signoff's verdict line must be PASS, OPEN or PARTIAL
  local log=$1
  shift
  "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step model python3 -m pytest -q model
step stripe-function signoff_ok build/ci/stripe-function.verdict \
  signoff run signoff/vca_stripe.toml --only lock,design,bench,mutants --out build/signoff/ci-vca_stripe
step top-function signoff_ok build/ci/top-function.verdict \
  signoff run signoff/natron_vca.toml --only lock,design,bench,mutants --out build/signoff/ci-natron_vca
step stripe-place make -C flow ci-place
step floorplan-check make -C flow check-floorplan
step stripe-early signoff_ok build/ci/stripe-early.verdict \
  signoff run signoff/vca_stripe.toml --early build/vca_stripe/3_place.odb
step top-early signoff_ok build/ci/top-early.verdict \
  signoff run signoff/natron_vca.toml --early build/natron_vca/1_synth.v

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
