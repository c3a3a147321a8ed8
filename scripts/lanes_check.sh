#!/bin/sh
# elaborates a copy of the rtl with the given lane count: 2 and 4 must elaborate, any other must be refused
set -e
lanes=${1:-3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$work/rtl/fpn_pkg.sv"
grep -q "LANES = $lanes;" "$work/rtl/fpn_pkg.sv"

files=$(sed "s|^rtl/|$work/rtl/|" rtl/files.f)
models="models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v $FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
refused=yes
if verilator --lint-only -Wno-SPECIFYIGN -Wno-TICKCOUNT -Wno-lint -Wno-style --top-module fpn_merge $models $files > "$work/lint.log" 2>&1; then
  refused=no
fi

case $lanes in
  2|4)
    if [ $refused = yes ]; then
      echo "FAULT: LANES = $lanes does not elaborate:"
      grep -m 5 "%Error\|%Warning" "$work/lint.log"
      exit 1
    fi
    echo "LANES = $lanes elaborates" ;;
  *)
    if [ $refused = no ] || ! grep -q "LANES must be 2 or 4" "$work/lint.log"; then
      echo "FAULT: LANES = $lanes is not refused by its check"
      exit 1
    fi
    echo "LANES = $lanes is refused at elaboration" ;;
esac
