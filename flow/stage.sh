#!/bin/bash
# the command runs again only when the contents of its inputs differ from those of the last good run
set -euo pipefail
name=$1
stamps=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

mkdir -p "$stamps"
hash=$( { for file in "${inputs[@]}"; do
            [ -f "$file" ] || { echo "stage $name: missing input $file" >&2; exit 1; }
            sha256sum "$file"
          done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$hash" ]; then
  echo "stage $name: inputs unchanged"
  exit 0
fi
rm -f "$stamps/$name"
start=$(date +%s)
"$@"
echo "$hash" > "$stamps/$name"
echo "stage $name: $(( $(date +%s) - start )) s"
