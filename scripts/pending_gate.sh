#!/bin/bash
# Runs one of the project's own checks under its key in signoff/pending: a failure passes only
# where the key has a row (the miss is known and listed), and a row whose check passes fails.
set -u
key=$1
shift
pending=${PENDING:-signoff/pending}
[ -f "$pending" ] || { echo "$key: check error: no $pending"; exit 2; }
row=$(awk -v key="$key" '$1 == key { $1 = ""; print substr($0, 2) }' "$pending")
"$@"
status=$?
if [ $status -eq 0 ] && [ -n "$row" ]; then
  echo "$key: FAIL (passes, but signoff/pending still lists it: remove the row)"
  exit 1
elif [ $status -ne 0 ] && [ -n "$row" ]; then
  echo "$key: open, pending: $row"
  exit 0
elif [ $status -ne 0 ]; then
  echo "$key: FAIL (exit $status)"
  exit 1
fi
echo "$key: pass"
