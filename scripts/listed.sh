#!/bin/sh
# Runs one of the project's own checks against the pending list.
# Usage: listed.sh KEY COMMAND...
# A check that fails passes only if signoff/pending lists KEY with its reason;
# a listed check that passes fails, because its row must then be removed.
set -u

key=$1
shift
pending=signoff/pending

row=""
if [ -f "$pending" ]; then
  row=$(grep -E "^$key[[:space:]]" "$pending" || true)
fi

status=0
"$@" || status=$?

if [ "$status" -eq 0 ]; then
  if [ -n "$row" ]; then
    echo "LISTED $key passed, so its row in $pending must be removed" >&2
    exit 1
  fi
  echo "PASS $key"
  exit 0
fi

if [ -n "$row" ]; then
  echo "MISS $key (exit $status), listed in $pending: $(echo "$row" | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
  exit 0
fi
echo "FAIL $key (exit $status), not listed in $pending" >&2
exit 1
