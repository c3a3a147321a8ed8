#!/bin/sh
# every tool that the build calls must be on the path
status=0
for command in gatesyn laypnr eqcheck poppy openroad klayout verilator signoff; do
  if ! command -v "$command" > /dev/null; then
    echo "$command is not installed"
    status=1
  fi
done
exit $status
