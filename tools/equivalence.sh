#!/bin/bash
set -euo pipefail
folder=$1
netlist=$2
source_root=$3

# eqcheck takes no path through a symbolic link, and no input in its working folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(dirname "$NETLIST")/hints" "$work/in/hints"

libs=()
for lib in $LIB_FILES; do
  libs+=(--lib "$lib")
done
sources=()
while read -r file; do
  [ -n "$file" ] && sources+=("$source_root/$file")
done < "$source_root/rtl/files.f"

gatesyn ref --top "$TOP" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  --threads "$THREADS" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'cfg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "clock_gates: as_enables"
  echo "hints: ['in/hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
tail -5 eqcheck.log
