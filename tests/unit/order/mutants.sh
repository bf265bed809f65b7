#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/order_rtl/mutants

# each copy of the rtl has one fault and must fail the testbench
# name, file, text to replace, replacement
mutants=(
  "no_restore@fce_order.sv@sram_grant[half][1]
                                              ? (restore_here@1'b0
                                              ? (restore_here"
  "no_zero_write@fce_order.sv@: read_work[half][nibble] ? CODE_EXPANDED@: 1'b0 ? CODE_EXPANDED"
  "rewrite_early@fce_order_slots.sv@waiting[compared_line] && !check_busy;@waiting[compared_line];"
  "full_lane@fce_order_pick.sv@assign ready[j] = window[j] && (|(lane_pattern[j] & lane_free));@assign ready[j] = window[j];"
  "lane_order@fce_order_pick.sv@assign ready[j] = window[j] && (|(lane_pattern[j] & lane_free));@assign ready[j] = window[j] && (|(lane_pattern[j] & lane_free)) && (j % 2 == 1 || !window[(j + 1) % GROUP_TILES]);"
  "wrong_code@fce_order_pick.sv@{1'b1, class_select - 3'd2}@{1'b1, class_select - 3'd1}"
  "data_before_address@fce_order.sv@write_full && !beat_offered && address_done;@write_full && !beat_offered;"
  "drop_not_passed@fce_order.sv@line_passed <= pick_last || drop;@line_passed <= pick_last;"
)

caught=0
missed=0
rm -rf "$out"
mkdir -p "$out"

for mutant in "${mutants[@]}"; do
  IFS='@' read -r -d '' name file old new <<< "$mutant"
  new=${new%$'\n'}
  copy=$out/$name
  mkdir -p "$copy/rtl" "$copy/models" "$copy/tests/unit/order" "$copy/build"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  cp "$root"/models/*.v "$copy/models/"
  cp "$root"/tests/unit/order/* "$copy/tests/unit/order/"
  if ! python3 - "$copy/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
  then
    echo "FAIL $name: text to replace not found once in $file"
    missed=$((missed + 1))
    continue
  fi
  if (cd "$copy" && SEEDS=1 JOBS=1 bash tests/unit/order/run.sh > run.log 2>&1); then
    echo "FAIL $name: the testbench passed"
    missed=$((missed + 1))
  else
    echo "pass $name: $(grep -h -m1 "ERROR\|Assertion failed" "$copy"/build/order_rtl/sim/*.log | head -1 | cut -c1-120)"
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
