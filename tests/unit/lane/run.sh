#!/usr/bin/env bash
# lane unit test: lint, build the testbench, run the cases
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/lane_rtl/tb
mkdir -p "$out"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="rtl/fce_pkg.sv rtl/fce_reset_sync.sv rtl/fce_sync.sv rtl/fce_clock_gate.sv $(ls rtl/fce_lane_*.sv) rtl/fce_lane.sv
  rtl/fce_sram_256x128.sv models/fakeram_256x128.v"

passed=0
failed=0

if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module fce_lane \
    tests/unit/lane/lint.vlt $sources "$cells" > "$out/lint.log" 2>&1; then
  echo "lint: pass"
  passed=$((passed + 1))
else
  echo "lint: FAIL (see $out/lint.log)"
  failed=$((failed + 1))
fi

if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module tb_lane --Mdir "$out" -o tb_lane $sources "$cells" tests/unit/lane/tb_lane.sv > "$out/build.log" 2>&1; then
  echo "build: FAIL (see $out/build.log)"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# name, then the testbench options; the rate cases keep each tile's lifetime
# under 8 x SLOTS cycles, the round trip that the slots cover at full rate.
# the burst cases return each read burst whole and back to back with others,
# so beats of several tiles meet the fills and staging reads at the buffer port
cases=(
  "rgba8_mixed +format=0 +tiles=400 +seed=1 +read_errors=5 +write_errors=5"
  "rgba8_mixed_b +format=0 +tiles=400 +seed=2 +read_errors=5 +write_errors=5"
  "rgba16f_mixed +format=1 +tiles=300 +seed=3 +read_errors=5 +write_errors=5"
  "r32_mixed +format=2 +tiles=400 +seed=4 +read_errors=5 +write_errors=5"
  "rgba8_junk +format=0 +tiles=300 +seed=5 +cleared=10 +junk=80"
  "rgba16f_junk +format=1 +tiles=200 +seed=6 +cleared=10 +junk=80"
  "r32_junk +format=2 +tiles=300 +seed=7 +cleared=10 +junk=80"
  "rgba8_errors +format=0 +tiles=300 +seed=8 +read_errors=40 +write_errors=40"
  "rgba16f_errors +format=1 +tiles=200 +seed=9 +read_errors=40 +write_errors=40"
  "r32_errors +format=2 +tiles=300 +seed=10 +read_errors=40 +write_errors=40"
  "rgba8_backpressure +format=0 +tiles=300 +seed=11 +arready=30 +awready=30 +wready=30"
  "rgba16f_backpressure +format=1 +tiles=200 +seed=12 +arready=30 +awready=30 +wready=30"
  "rgba8_reset +format=0 +tiles=200 +seed=13 +reset_at=400"
  "rgba8_cleared_rate +format=0 +tiles=600 +seed=14 +cleared=100 +dispatch=100 +arready=100 +awready=100 +wready=100 +write_min=10 +write_max=30 +expect_cycles=8"
  "rgba8_compressed_rate +format=0 +tiles=600 +seed=15 +full=1 +dispatch=100 +arready=100 +awready=100 +wready=100 +read_min=15 +read_max=15 +write_min=10 +write_max=10 +expect_cycles=8"
  "rgba8_mixed_rate +format=0 +tiles=600 +seed=16 +cleared=50 +junk=0 +dispatch=100 +arready=100 +awready=100 +wready=100 +read_min=5 +read_max=15 +write_min=5 +write_max=10 +expect_cycles=8"
  "r32_compressed_rate +format=2 +tiles=400 +seed=22 +full=1 +dispatch=100 +arready=100 +awready=100 +wready=100 +read_min=15 +read_max=15 +write_min=10 +write_max=10 +expect_cycles=8"
  "rgba16f_cleared_rate +format=1 +tiles=300 +seed=24 +cleared=100 +dispatch=100 +arready=100 +awready=100 +wready=100 +write_min=10 +write_max=10 +expect_cycles=16"
  "rgba8_burst_rate +format=0 +tiles=600 +seed=25 +full=1 +dispatch=100 +arready=100 +awready=100 +wready=100 +read_min=10 +read_max=20 +write_min=10 +write_max=10 +rvalid=100 +stick=100 +expect_cycles=8 +expect_held=1"
  "r32_burst_rate +format=2 +tiles=400 +seed=26 +full=1 +dispatch=100 +arready=100 +awready=100 +wready=100 +read_min=10 +read_max=20 +write_min=10 +write_max=10 +rvalid=100 +stick=100 +expect_cycles=8 +expect_held=1"
)

for entry in "${cases[@]}"; do
  read -r name options <<< "$entry"
  # shellcheck disable=SC2086
  "$out/tb_lane" $options > "$out/$name.log" 2>&1
  if grep -q "^PASS" "$out/$name.log"; then
    echo "$name: pass $(grep -h "^steady state" "$out/$name.log" | sed 's/^steady state: //')"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done

# the data check must catch one wrong byte
"$out/tb_lane" +format=0 +tiles=100 +seed=17 +inject_mismatch=1 > "$out/self_check.log" 2>&1
if grep -q "^FAIL" "$out/self_check.log" && grep -q "expected" "$out/self_check.log"; then
  echo "self_check: pass (an injected mismatch is reported)"
  passed=$((passed + 1))
else
  echo "self_check: FAIL (an injected mismatch went unreported)"
  failed=$((failed + 1))
fi

# the rate check must fire when the write channel takes only half the beats
"$out/tb_lane" +format=0 +tiles=200 +seed=18 +cleared=100 +dispatch=100 +arready=100 +awready=100 +wready=50 \
  +expect_cycles=8 > "$out/rate_check.log" 2>&1
if grep -q "^FAIL" "$out/rate_check.log" && grep -q "throughput" "$out/rate_check.log"; then
  echo "rate_check: pass (a throttled write channel is reported)"
  passed=$((passed + 1))
else
  echo "rate_check: FAIL (a throttled write channel went unreported)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
