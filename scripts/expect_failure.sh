#!/bin/bash
# runs a check on a bad input, which it must reject
if "$@"; then
  echo "FAIL: $* accepted a bad input"
  exit 1
fi
echo "ok: $* rejected a bad input"
