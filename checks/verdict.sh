#!/bin/bash
# usage: verdict.sh LOG COMMAND...
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

# A crash, an unread input or a run that prints no verdict is a failure.
verdicts=$(grep -E '^(PASS|FAIL|N/A) ' "$log")
if [ -n "$verdicts" ]; then
  echo "$verdicts"
fi
if [ $status -ne 0 ] || [ -z "$verdicts" ] || grep -q '^FAIL ' "$log"; then
  if [ -z "$verdicts" ] || ! grep -q '^FAIL ' "$log"; then
    echo "FAIL no verdict or exit $status, last lines of $log:"
    tail -15 "$log"
  fi
  exit 1
fi
