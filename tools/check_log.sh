#!/bin/bash
set -euo pipefail
codes=()
while [ "$1" != "--" ]; do
  codes+=("$1")
  shift
done
log=$2
[ -s "$log" ] || { echo "$log: no log" >&2; exit 1; }
found=0
for code in "${codes[@]}"; do
  if grep -F "[WARNING $code]" "$log"; then
    found=1
  fi
done
exit $found
