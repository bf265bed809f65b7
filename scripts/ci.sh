#!/usr/bin/env bash
# every check of a landing; prints one summary line and fails on any failed step
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

# sign-off runs of a landing stop short of layout, so their verdict is PARTIAL
signoff_step() {
  verdict_step "$1" PARTIAL "${@:2}"
}

# reference model
step model python3 -m pytest -q tests/model

# function at every level, the partitions' mutants drawn from their own RTL
for level in fce_top fce_lane fce_order; do
  signoff_step "function-$level" signoff/$level.toml --only lock,design,bench,mutants,coverage --out "$out/so-$level" &
done

# the lane through global placement with its gate, then both partitions placed
(
  step flow-lane make --no-print-directory ci-flow CI_CORES=4
  step flow-check-fails make --no-print-directory test-ci-flow-check
  step place-lane make --no-print-directory lane-place NUM_CORES=4
  step floorplan-lane make --no-print-directory check-floorplan-lane
  step floorplan-check-fails make --no-print-directory test-check-floorplan
  signoff_step early-lane signoff/fce_lane.toml --early build/flow/results/asap7/fce_lane/base/3_place.odb \
    --out "$out/early-lane"
) &
(
  step place-order make --no-print-directory order-place NUM_CORES=4
  signoff_step early-order signoff/fce_order.toml --early build/flow/results/asap7/fce_order/base/1_2_yosys.v \
    --out "$out/early-order"
) &
wait

# the top over the partitions' views
step synth-top make --no-print-directory top-synth TOP_CORES=8
signoff_step early-top signoff/fce_top.toml -D views=build/top_views \
  --early build/flow/results/asap7/fce_top/base/1_2_yosys.v \
  --out "$out/early-top"

summary ci 14
