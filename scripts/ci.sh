#!/usr/bin/env bash
# every check of a landing; prints one summary line and fails on any failed step
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($(( $(date +%s) - started )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - started )) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
  fi
}

# sign-off runs exit 0 on PARTIAL, so the verdict line is read too
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

# reference model
step model python3 -m pytest -q tests/model

# function at every level, the partitions' mutants drawn from their own RTL
for level in fce_top fce_lane fce_order; do
  step "function-$level" signoff_step "$out/so-$level.txt" signoff/$level.toml \
    --only lock,design,bench,mutants --out "$out/so-$level"
done

# fce_lane through global placement, with its constraint and layout gate
step flow-lane make --no-print-directory ci-flow
step flow-check-fails make --no-print-directory test-ci-flow-check
step place-lane make --no-print-directory lane-place NUM_CORES=8
step floorplan-lane make --no-print-directory check-floorplan-lane
step floorplan-check-fails make --no-print-directory test-check-floorplan

# constraints of every level before routing
step early-lane signoff_step "$out/early-lane.txt" signoff/fce_lane.toml \
  --early build/flow/results/asap7/fce_lane/base/3_place.odb --out "$out/early-lane"
step synth-order make --no-print-directory order-synth
step early-order signoff_step "$out/early-order.txt" signoff/fce_order.toml \
  --early build/flow/results/asap7/fce_order/base/1_2_yosys.v --out "$out/early-order"
step synth-top make --no-print-directory top-synth
step early-top signoff_step "$out/early-top.txt" signoff/fce_top.toml \
  --early build/flow/results/asap7/fce_top/base/1_2_yosys.v --out "$out/early-top"

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
