#!/bin/sh
set -e
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  set -- workload bank_rotation skip_ahead two_channels resets backpressure channels formats pyramid odd_height framing done_race
fi

# BENCH_LANES=2 builds the bench on a 2-lane copy of the RTL, and BENCH_PATCH=FILE on a patched copy
bench_dir=build/tb
if [ -n "$BENCH_LANES" ]; then
  bench_dir=${bench_dir}_lanes_$BENCH_LANES
fi
if [ -n "$BENCH_PATCH" ]; then
  [ -f "$BENCH_PATCH" ] || { echo "no patch $BENCH_PATCH"; exit 1; }
  bench_dir=${bench_dir}_$(basename "$BENCH_PATCH" .patch)
fi
bench="make -s -f tools/sim.mk BENCH_DIR=$bench_dir BENCH_LANES=$BENCH_LANES BENCH_PATCH=$BENCH_PATCH"

$bench bench-build

mkdir -p $bench_dir/logs
status=0
for run in "$@"; do
  case "$run" in
    +*) args="$run" ;;
    *) args="+test=$run" ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$bench_dir/logs/$(echo "$name" | tr '/' '_').log"
  start=$(date +%s.%N)
  $bench bench-run RUN="$args" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  printf '%-16s %-10s %6.1f s\n' "$name" "${verdict#BENCH }" "$(echo "$end - $start" | bc)"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 1 '^reason:' "$log" | sed 's/^/  /' || true
    status=1
  fi
done
exit $status
