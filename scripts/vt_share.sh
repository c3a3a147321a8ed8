#!/bin/bash
set -euo pipefail
netlist=$1
limit=$2
[ -s "$netlist" ] || { echo "$netlist: no netlist" >&2; exit 1; }
read -r slvt total < <(awk '$1 ~ /_ASAP7_75t_(L|R|SL)$/ { total++; if ($1 ~ /_SL$/) slvt++ } END { print slvt + 0, total + 0 }' "$netlist")
[ "$total" -gt 0 ] || { echo "$netlist: no standard cells found" >&2; exit 1; }
share=$(( 100 * slvt / total ))
echo "slvt: $slvt of $total cells ($share%), limit $limit%"
[ $(( 100 * slvt )) -le $(( limit * total )) ]
