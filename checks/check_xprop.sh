#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log=$(mktemp)
trap 'rm -f "$log"' EXIT

tools/xprop.sh "$@" > "$log" 2>&1
status=$?
grep -E '^FAIL|passed, [0-9]+ failed' "$log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [ $status -ne 0 ] || [ -z "$summary" ] || [[ "$summary" != *" 0 failed" ]]; then
  [ -n "$summary" ] || tail -20 "$log"
  echo "x-propagation check failed (simulator exit $status)"
  exit 1
fi
echo "x-propagation check passed"
