#!/usr/bin/env bash
# every level from RTL to GDS, then sign-off and the project's own checks on
# each; a level's sign-off step passes only on SIGNOFF PASS
set -u
cd "$(dirname "$0")/.."
# threads are pinned per partition: the edit lists in eco/ name instances of
# the flow's results at these counts (the lane's run 015 at eight, the order
# partition's run 016 at four), and a run repeats exactly only at its count
lane_cores=8
order_cores=4
cores=${SIGNOFF_CORES:-7}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

top_cores=6
# the top's own flow reads the partitions' base global-route views, so that
# it starts once they are globally routed; their ECO rounds change cells
# inside them (the lane's edits of run 021 moved four values of its Liberty
# by at most 0.007 ps), and sign-off times the top over their routed views
top_grt=(TOP_VIEWS=$PWD/build/top_views_grt TOP_VIEW_SOURCE=grt TOP_LANE_VARIANT=base TOP_ORDER_VARIANT=base)

# waits until each named step has left its status, and fails if one failed
await() {
  local name
  for name in "$@"; do
    while [ ! -f "$out/$name.status" ]; do
      sleep 30
    done
    grep -q pass "$out/$name.status" || return 1
  done
}

# waits until each named step has left its status, passed or failed
settled() {
  local name
  for name in "$@"; do
    while [ ! -f "$out/$name.status" ]; do
      sleep 30
    done
  done
}

# the partitions side by side, and the top routed beside their detailed
# routing
(
  step flow-lane make --no-print-directory lane-grt NUM_CORES=$lane_cores
  # the lane's round runs on its global-route database, which the flow then
  # routes once: eco/lane_rate.edits mends the slew and hold misses of run
  # 036's routed lane; eco/lane_base.edits names cells of the netlist of
  # commit 800bb8f and runs only at that commit
  step eco-lane make --no-print-directory lane-eco NUM_CORES=$lane_cores CLK_PERIOD=980.4 ECO_FROM_GRT=1 \
    ECO_SETUP_MARGIN= ECO_HOLD_MARGIN=none ECO_EDITS=eco/lane_rate.edits ECO_SPEF_DIR=global-route
  verdict_step signoff-lane PASS signoff/fce_lane.toml -j $cores
  # the 1.06 GHz revision of the lane: threshold-voltage swaps at 0.943 ns
  step eco-lane-1g06 make --no-print-directory lane-1g06 NUM_CORES=$lane_cores
  verdict_step signoff-lane-1g06 PASS signoff/fce_lane_1g06.toml -j $cores
) &
(
  step grt-order make --no-print-directory order-grt NUM_CORES=$order_cores
  step flow-order make --no-print-directory order-final NUM_CORES=$order_cores
  # the last setup misses of the routed order partition: threshold-voltage
  # swaps of hold buffers on its inputs, which need no new wires
  # (eco/order_base.edits, which names cells of the order partition's
  # netlist at four threads)
  step eco-order make --no-print-directory order-eco NUM_CORES=$order_cores CLK_PERIOD=980.4 \
    ECO_SETUP_MARGIN= ECO_HOLD_MARGIN=none ECO_EDITS=eco/order_base.edits \
    "ECO_SPEF_DIR=$PWD/build/flow/results/asap7/fce_order/base"
  verdict_step signoff-order PASS signoff/fce_order.toml -j $cores
  step eco-order-1g06 make --no-print-directory order-1g06 NUM_CORES=$order_cores
  verdict_step signoff-order-1g06 PASS signoff/fce_order_1g06.toml -j $cores
) &
(
  step route-top bash -c "$(declare -f await); out=$out; await flow-lane grt-order &&
    make --no-print-directory top-route TOP_CORES=$top_cores ${top_grt[*]}"
) &
wait

# the top's GDS merges the partitions' routed layouts after their rounds
step flow-top make --no-print-directory top-final TOP_CORES=$((2 * cores)) "${top_grt[@]}"
step views-top make --no-print-directory top-views TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final

# then the top's sign-off, its 1.06 GHz round and the project's own checks
# side by side: each reads the routed databases and writes only its own
# folder, and together they keep about 15 threads busy
(
  verdict_step signoff-top PASS signoff/fce_top.toml -j $cores
) &
(
  # the top's 1.06 GHz revision over the partitions' 1g06 views
  step eco-top-1g06 make --no-print-directory top-1g06 TOP_CORES=$cores
  verdict_step signoff-top-1g06 PASS signoff/fce_top_1g06.toml -j $cores
) &
(
  for level in lane order top; do
    step scan-shift-$level make --no-print-directory scan-shift-$level
  done
  step xcheck make --no-print-directory xcheck
  for check in utilization slvt channels port-clock; do
    step measure-$check make --no-print-directory measure-$check
  done
) &
(
  for mode in func shift; do
    for corner in SS FF; do
      step flat-timing-base-$mode-$corner make --no-print-directory flat-timing REVISION=base \
        MODE=$mode CORNER=$corner
    done
  done
  await eco-top-1g06
  for mode in func shift; do
    for corner in SS FF; do
      step flat-timing-1g06-$mode-$corner make --no-print-directory flat-timing REVISION=1g06 \
        MODE=$mode CORNER=$corner
    done
  done
  step handoff make --no-print-directory handoff
) &

wait

summary signoff 34
