#!/bin/bash
set -euo pipefail
LAYOUT_DEF=$1 openroad -no_splash -exit scripts/check_fanout.tcl
