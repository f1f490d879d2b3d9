#!/bin/bash
# ============================================================================
# check_log.sh  Verdict of a check from its log
# ============================================================================
# check_log.sh LOG STATUS FIGURE...
# Prints the check's own lines. Fails on a non-zero STATUS, a FAIL line, no
# PASS line or a missing figure.

log=$1
status=$2
shift 2

if [ ! -s "$log" ]; then
  echo "FAIL no log $log"
  exit 1
fi
grep -E '^(FIGURE|PASS|FAIL) ' "$log"

failed=0
for figure in "$@"; do
  if ! grep -qE "^FIGURE $figure -?[0-9]" "$log"; then
    echo "FAIL figure $figure is missing from $log"
    failed=1
  fi
done
if [ "$status" != 0 ] || grep -q '^FAIL ' "$log" || ! grep -q '^PASS ' "$log"; then
  echo "FAIL $log (exit status $status)"
  failed=1
fi
exit $failed
