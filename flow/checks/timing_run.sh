#!/usr/bin/env bash
# ============================================================================
# timing_run.sh : one timing check session and its verdict
# ============================================================================
set -uo pipefail

report=$1
shift
log=${report%.rpt}.log
mkdir -p "$(dirname "$report")"
rm -f "$report"

TIMING_REPORT=$report "$@" >"$log" 2>&1
status=$?

# The verdict stands only with a report, its last line and a clean log
if [[ ! -s $report ]]; then
  echo "FAIL $report was not written (exit $status), from $log:"
  grep -v 'Warning 1212' "$log" | tail -5
  exit 1
fi
verdict=$(tail -1 "$report")
echo "$(basename "$report" .rpt): $verdict"
if grep -q '^Error' "$log"; then
  echo "FAIL tool error in $log:"
  grep '^Error' "$log" | head -5
  exit 1
fi
if [[ $verdict != PASS* || $status -ne 0 ]]; then
  exit 1
fi
