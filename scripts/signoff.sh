#!/usr/bin/env bash
# every level from RTL to GDS, then sign-off and the project's own checks on
# each; a level's sign-off step passes only on SIGNOFF PASS
set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-7}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# partitions side by side
(
  step flow-lane make --no-print-directory lane-final NUM_CORES=$cores
  # the lane's routed clock leaf and one net over the slew limits: the leaf
  # is split and the net's driver resized (eco/lane_base.edits)
  step eco-lane make --no-print-directory lane-eco NUM_CORES=$cores CLK_PERIOD=980.4 \
    ECO_SETUP_MARGIN= ECO_HOLD_MARGIN=none ECO_EDITS=eco/lane_base.edits \
    "ECO_SPEF_DIR=$PWD/build/flow/results/asap7/fce_lane/base"
  verdict_step signoff-lane PASS signoff/fce_lane.toml -j $cores
) &
(
  step flow-order make --no-print-directory order-final NUM_CORES=$cores
  # the last setup misses of the routed order partition: threshold-voltage
  # swaps of hold buffers on its inputs, which need no new wires
  # (eco/order_base.edits)
  step eco-order make --no-print-directory order-eco NUM_CORES=$cores CLK_PERIOD=980.4 \
    ECO_SETUP_MARGIN= ECO_HOLD_MARGIN=none ECO_EDITS=eco/order_base.edits \
    "ECO_SPEF_DIR=$PWD/build/flow/results/asap7/fce_order/base"
  verdict_step signoff-order PASS signoff/fce_order.toml -j $cores
) &
wait

# the top over the routed partitions' views
step flow-top make --no-print-directory top-final TOP_CORES=$((2 * cores)) \
  TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final
verdict_step signoff-top PASS signoff/fce_top.toml -j $((2 * cores))

# the project's own checks
for level in lane order top; do
  step scan-shift-$level make --no-print-directory scan-shift-$level
done
step xcheck make --no-print-directory xcheck
for check in utilization slvt channels port-clock; do
  step measure-$check make --no-print-directory measure-$check
done
for mode in func shift; do
  for corner in SS FF; do
    step flat-timing-$mode-$corner make --no-print-directory flat-timing MODE=$mode CORNER=$corner
  done
done
step handoff make --no-print-directory handoff

summary signoff 21
