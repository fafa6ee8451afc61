#!/usr/bin/env bash
# Flow in CI: both netlists, the partition through placement, the floorplan check.
# The stages stop on an unconstrained endpoint, a constraint that names nothing,
# an illegal macro or a supply pin left open.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=8
start=$SECONDS

make -C flow ci-place NUM_CORES=$threads
make -C flow check-floorplan NUM_CORES=$threads

echo "ci_flow: passed in $(( (SECONDS - start) / 60 )) min"
