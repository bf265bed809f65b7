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

# at most 13 cores at once: 3 for the lane's flow, 2 for the order's, 1 for
# each partition's function run and 4 for the top's while the partitions are
# placed, then 3 for the top's flow and 2 for the lane's own checks. The top's
# function run is the longest step (1,299 s at one thread on an idle machine),
# so it gets four.
lane_cores=3
order_cores=2
top_cores=3

# function at every level, the partitions' mutants drawn from their own RTL,
# and at the top the planted faults that its bench must catch
for level in fce_top fce_lane fce_order; do
  jobs=1
  checks=lock,design,bench,mutants,coverage
  if [ "$level" = fce_top ]; then
    jobs=4
    checks=$checks,faults
  fi
  signoff_step "function-$level" signoff/$level.toml --only $checks -j $jobs --out "$out/so-$level" &
done

# the lane through global placement with its gate, then placed
(
  step flow-lane make --no-print-directory ci-flow CI_CORES=$lane_cores
  step place-lane make --no-print-directory lane-place NUM_CORES=$lane_cores
) &
lane=$!

# the order placed, with the model tests and the early run beside its
# single-threaded synthesis and floorplan
(
  (
    step model python3 -m pytest -q tests/model
    step floorplan-check-fails make --no-print-directory test-check-floorplan
    # the 1.06 GHz revision's sign-off configurations follow the base ones
    step revision-configs python3 scripts/revision_configs.py --check
  ) &
  step synth-order make --no-print-directory order-synth NUM_CORES=$order_cores
  signoff_step early-order signoff/fce_order.toml -j 1 --early build/flow/results/asap7/fce_order/base/1_2_yosys.v \
    --out "$out/early-order" &
  step place-order make --no-print-directory order-place NUM_CORES=$order_cores
  step floorplan-order make --no-print-directory check-floorplan-order
  wait
) &
order=$!
wait $lane $order

# the top over the partitions' views, beside the placed lane's checks
(
  step synth-top make --no-print-directory top-synth TOP_CORES=$top_cores
  signoff_step early-top signoff/fce_top.toml -j $top_cores -D views=build/top_views \
    --early build/flow/results/asap7/fce_top/base/1_2_yosys.v \
    --out "$out/early-top"
) &
(
  step flow-check-fails make --no-print-directory test-ci-flow-check
  step floorplan-lane make --no-print-directory check-floorplan-lane
) &
signoff_step early-lane signoff/fce_lane.toml -j 1 --early build/flow/results/asap7/fce_lane/base/3_place.odb \
  --out "$out/early-lane" &
wait

summary ci 17
