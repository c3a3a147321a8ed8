#!/bin/bash
set -euo pipefail
LAYOUT_DEF=$1 SCAN_CHAINS_FILE=$2 openroad -no_splash -exit scripts/check_layout.tcl
