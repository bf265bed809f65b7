# step helpers for ci.sh and signoff.sh, which set $out first
# each step logs to $out/NAME.log and leaves pass or fail in $out/NAME.status

step() {
  local name=$1
  shift
  local started=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
    echo "pass $name ($(( $(date +%s) - started )) s)"
  else
    echo fail > "$out/$name.status"
    echo "FAIL $name ($(( $(date +%s) - started )) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off step passes on the verdict that it expects: sign-off runs exit 0
# on PARTIAL and OPEN alike
verdict_step() {
  local name=$1
  local verdict=$2
  shift 2
  step "$name" bash -c 'verdict=$1; shift; signoff run "$@" | tee "$0"
    test "${PIPESTATUS[0]}" -eq 0 && tail -1 "$0" | grep -q "^SIGNOFF $verdict"' \
    "$out/$name.verdict" "$verdict" "$@"
}

# a run passes only when every expected step left a status and none failed;
# a step whose status went missing counts as failed
summary() {
  local name=$1
  local expected=$2
  local passed=$(grep -l pass "$out"/*.status 2>/dev/null | wc -l)
  local failed=$(grep -l fail "$out"/*.status 2>/dev/null | wc -l)
  echo "failed steps: $(grep -l fail "$out"/*.status 2>/dev/null | xargs -r -n1 basename | sed 's/.status//' | tr '\n' ' ')"
  if [ $((passed + failed)) -ne "$expected" ]; then
    echo "$name: $((passed + failed)) of $expected steps left a status"
    failed=$((failed + expected - passed - failed))
  fi
  echo "$name: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
}
