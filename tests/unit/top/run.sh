#!/usr/bin/env bash
# Lints the whole RTL from the top and runs the top's unit testbenches.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=tests/unit/top
out=$root/build/top_rtl/unit
jobs=${JOBS:-4}

cd "$root"
mkdir -p "$out"

top_rtl="rtl/fce_pkg.sv rtl/fce_sync.sv rtl/fce_reset_sync.sv rtl/fce_clock_gate.sv
  rtl/fce_top_registers.sv rtl/fce_top_handshake.sv rtl/fce_top_sequencer.sv
  rtl/fce_top_table.sv rtl/fce_top_status.sv rtl/fce_top.sv"
order_rtl="rtl/fce_order_first.sv rtl/fce_order_fifo.sv rtl/fce_order_pick.sv
  rtl/fce_order_slots.sv rtl/fce_order.sv rtl/fce_sram_64x256.sv models/fakeram7_64x256.v"
lane_rtl="$(ls rtl/fce_lane*.sv 2>/dev/null) rtl/fce_sram_256x128.sv models/fakeram_256x128.v"
options="--binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"

passed=0
failed=0

report() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (log in $out/$1.log)"
  fi
}

# whole-RTL lint, with each partition's own waivers
verilator --lint-only -Wall --top-module fce_top \
  $here/lint.vlt tests/unit/order/lint.vlt tests/unit/lane/lint.vlt \
  $top_rtl $order_rtl $lane_rtl $here/cell_models.sv > "$out/lint.log" 2>&1
report lint $?

build() {
  local name=$1 top=$2
  shift 2
  verilator $options --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1
}

simulate() {
  local name=$1
  timeout 600 "$out/$name/sim" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"
}

# table and cb_stall timing
build table fce_top_table_tb --timescale 1ns/1ps rtl/fce_pkg.sv rtl/fce_sync.sv rtl/fce_reset_sync.sv \
  rtl/fce_clock_gate.sv rtl/fce_top_table.sv $here/cell_models.sv $here/fce_top_table_tb.sv \
  && simulate table
report table $?

# the dispatch assertion must fire on two valid bits in one cycle
build table_bad_dispatch fce_top_table_tb --timescale 1ns/1ps -DBAD_DISPATCH rtl/fce_pkg.sv rtl/fce_sync.sv \
  rtl/fce_reset_sync.sv rtl/fce_clock_gate.sv rtl/fce_top_table.sv $here/cell_models.sv \
  $here/fce_top_table_tb.sv
if [ $? -eq 0 ]; then
  timeout 600 "$out/table_bad_dispatch/sim" > "$out/table_bad_dispatch.log" 2>&1
  grep -q "Assertion failed.*dispatch_one_hot" "$out/table_bad_dispatch.log"
  report table_bad_dispatch $?
else
  report table_bad_dispatch 1
fi

# registers, handshake and reset cases, sequencer and errors, with partition models
build top fce_top_tb --timescale 1ps/1ps $top_rtl $here/cell_models.sv $here/order_model.sv \
  $here/lane_model.sv $here/fce_top_tb.sv && simulate top
report top $?

# walks with the order partition, a metadata memory and lane models
build integration fce_top_tb --timescale 1ps/1ps $top_rtl $order_rtl $here/cell_models.sv \
  $here/lane_model.sv $here/fce_top_integration_tb.sv && simulate integration
report integration $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
