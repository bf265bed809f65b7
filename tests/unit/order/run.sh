#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/order_rtl/sim
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
jobs=${JOBS:-4}

cd "$root"
mkdir -p "$out"
passed=0
failed=0

if verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module fce_order \
  tests/unit/order/lint.vlt \
  rtl/fce_pkg.sv rtl/fce_reset_sync.sv rtl/fce_sync.sv rtl/fce_order_first.sv rtl/fce_order_fifo.sv \
  rtl/fce_order_pick.sv rtl/fce_order_slots.sv rtl/fce_order.sv rtl/fce_sram_64x256.sv \
  models/fakeram7_64x256.v "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/lint.log" 2>&1; then
  passed=$((passed + 1))
  echo "pass lint"
else
  failed=$((failed + 1))
  echo "FAIL lint"
  grep -m 10 "%Warning\|%Error" "$out/lint.log"
fi

verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module fce_order_tb -Mdir "$out" -o order_tb \
  tests/unit/order/lint.vlt \
  rtl/fce_pkg.sv rtl/fce_reset_sync.sv rtl/fce_order_first.sv rtl/fce_order_fifo.sv \
  rtl/fce_order_pick.sv rtl/fce_order_slots.sv rtl/fce_order.sv rtl/fce_sram_64x256.sv \
  models/fakeram7_64x256.v "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/order/fce_order_tb.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

cases=(
  "random_rgba8 +format=0 +lines=300"
  "random_rgba16f +format=1 +lines=300"
  "random_r32 +format=2 +lines=250"
  "scatter_rgba8 +format=0 +lines=300 +scatter=1"
  "errors_rgba16f +format=1 +lines=200 +read_error=80 +write_error=150 +fail=150 +bad=80"
  "slow_lanes_r32 +format=2 +lines=150 +delay=1500 +latency=300 +ready=300"
  "fast_rgba8 +format=0 +lines=300 +delay=3 +latency=20 +ready=1000 +empty=300"
  "empty_r32 +format=2 +lines=300 +empty=1000 +read_error=0 +latency=120 +ready=1000"
  "throughput_rgba8 +format=0 +lines=60 +throughput=1 +read_error=0 +write_error=0 +fail=0 +delay=3 +latency=120 +ready=1000"
  "throughput_rgba16f +format=1 +lines=60 +throughput=1 +read_error=0 +write_error=0 +fail=0 +delay=3 +latency=120 +ready=1000"
)

seeds=${SEEDS:-"1 2 3"}

for case in "${cases[@]}"; do
  name=${case%% *}
  args=${case#* }
  for seed in $seeds; do
    log=$out/$name.$seed.log
    timeout 600 "$out/order_tb" +seed="$seed" $args > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q "^PASS" "$log"; then
      passed=$((passed + 1))
      echo "pass $name seed $seed: $(grep '^seed' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL $name seed $seed"
      grep -m 5 "ERROR\|FAIL\|Assertion\|%Error" "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
