#!/bin/sh
set -e
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  set -- workload bank_rotation skip_ahead two_channels resets backpressure channels formats pyramid odd_height framing
fi

make -s -f tools/sim.mk bench-build

mkdir -p build/tb/logs
status=0
for run in "$@"; do
  case "$run" in
    +*) args="$run" ;;
    *) args="+test=$run" ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="build/tb/logs/$(echo "$name" | tr '/' '_').log"
  start=$(date +%s.%N)
  make -s -f tools/sim.mk bench-run RUN="$args" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  printf '%-16s %-10s %6.1f s\n' "$name" "${verdict#BENCH }" "$(echo "$end - $start" | bc)"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
