# ============================================================================
# steps.sh : logged steps with a pass and fail count
# ============================================================================

# One step: its log, its time and its result in a status file
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "passed $((SECONDS - started))" >"$log_dir/$name.status"
  else
    echo "failed $((SECONDS - started))" >"$log_dir/$name.status"
  fi
}

# A sign-off run, which must end with a verdict
signoff_run() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" || return 1
  grep -q '"verdict"' "$out/report.json"
}

# Every status, the tail of each failed log, and a count against the
# number of steps expected
summary() {
  local expected=$1
  local passed=0
  local failed=0
  local status name result seconds
  for status in "$log_dir"/*.status; do
    [ -e "$status" ] || continue
    name=$(basename "$status" .status)
    read -r result seconds <"$status"
    echo "$result  $name  ($seconds s, log $log_dir/$name.log)"
    if [ "$result" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
  done
  if [ $((passed + failed)) -ne "$expected" ]; then
    echo "only $((passed + failed)) of $expected steps reported"
    failed=$((failed + expected - passed - failed))
  fi
  echo "$(basename "$log_dir"): $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
