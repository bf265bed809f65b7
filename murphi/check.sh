#!/bin/bash
set -u

limit=${MURPHI_TIME_LIMIT:-600}

# tally of the results
if [ "$1" = "--summary" ]; then
  build=$2
  shift 2
  passed=0
  failed=0
  for name in "$@"; do
    if grep -q '^PASS ' "$build/$name.result" 2>/dev/null; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      [ -f "$build/$name.result" ] || echo "FAIL $name: no result"
    fi
  done
  echo "murphi: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# one line of the run table
table=$1
name=$2
build=$3
here=$(cd "$(dirname "$0")" && pwd)
out=$build/$name
result=$build/$name.result
rm -f "$result"

finish() {
  echo "$1 $name: $2" | tee "$result"
  [ "$1" = PASS ]
  exit
}

line=$(awk -F'\t' -v n="$name" '$1 == n' "$table")
[ -n "$line" ] || finish FAIL "not in $table"
model=$(cut -f2 <<< "$line")
expect=$(cut -f3 <<< "$line")
options=$(cut -f4 <<< "$line")
edit=$(cut -f5 <<< "$line")
[ "$options" = - ] && options=
[ -n "$edit" ] || finish FAIL "table line has no edit column"

command -v rumur > /dev/null || finish FAIL "rumur not found"
command -v timeout > /dev/null || finish FAIL "timeout not found"

# variants are the model with a few lines edited; an edit that changes nothing is an error
mkdir -p "$build"
if [ "$edit" = - ]; then
  cp "$here/$model.m" "$out.m"
else
  sed -e "$edit" "$here/$model.m" > "$out.m" || finish FAIL "sed failed"
  cmp -s "$here/$model.m" "$out.m" && finish FAIL "edit left the model unchanged"
fi

# shellcheck disable=SC2086
rumur $options --threads 1 --colour off --output "$out.c" "$out.m" > "$out.rumur.log" 2>&1 ||
  finish FAIL "rumur could not translate $out.m (see $out.rumur.log)"
cc -O2 -mcx16 -o "$out" "$out.c" -lpthread > "$out.cc.log" 2>&1 ||
  finish FAIL "cc failed (see $out.cc.log)"

start=$(date +%s.%N)
timeout "$limit" "$out" > "$out.log" 2>&1
rc=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

[ $rc -eq 124 ] && finish FAIL "did not finish within $limit s"
[ $rc -gt 1 ] && finish FAIL "verifier ended with status $rc (see $out.log)"
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$out.log" | tail -1)
[ -n "$explored" ] || finish FAIL "no state count in $out.log"
states=$(awk '{print $1}' <<< "$explored")
rules=$(awk '{print $3}' <<< "$explored")
figures="$states states, $rules rules, $seconds s"

if [ "$expect" = pass ]; then
  [ $rc -eq 0 ] || finish FAIL "error found, $figures (see $out.log)"
  grep -q 'No error found\.' "$out.log" || finish FAIL "no verdict in $out.log"
  [ "$states" -gt 0 ] || finish FAIL "no state explored"
  finish PASS "no error, $figures"
else
  [ $rc -eq 1 ] || finish FAIL "expected to fail, found no error, $figures"
  grep -qE '[1-9][0-9]* error\(s\) found\.' "$out.log" || finish FAIL "no verdict in $out.log"
  found=$(sed -n '/error trace for the error:/{n;n;p;q}; /liveness property .* violated/{p;q}; /cover ".*" not hit/{p;q}' "$out.log" |
          sed 's/^[[:space:]]*//')
  grep -qF -- "$expect" <<< "$found" ||
    finish FAIL "expected \"$expect\", found \"$found\" (see $out.log)"
  finish PASS "fails as expected: $expect, $figures"
fi
