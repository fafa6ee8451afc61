#!/usr/bin/env bash
# Flow in CI: both netlists, the partition through placement, the floorplan check.
# The stages stop on an unconstrained endpoint, a constraint that names nothing,
# an illegal macro or a supply pin left open.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=8
start=$SECONDS

# the top's synthesis beside the partition's stages
make -C flow "$PWD/build/natron_vca/1_synth.v" NUM_CORES=2 > build/ci/top_synth.log 2>&1 &
top_synth=$!
make -C flow "$PWD/build/vca_stripe/3_place.odb" NUM_CORES=$threads
if ! wait $top_synth; then
  tail -n 20 build/ci/top_synth.log
  exit 1
fi
make -C flow ci-place NUM_CORES=$threads
make -C flow check-floorplan NUM_CORES=$threads

echo "ci_flow: passed in $(( (SECONDS - start) / 60 )) min"
