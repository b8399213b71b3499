#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh CORNER TILE_NETLIST TILE_SPEF ARRAY_NETLIST ARRAY_SPEF [ARRAY_SDC]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 5 ]; then
  sed -n 2p "$0"
  exit 2
fi
export FLAT_CORNER=$1 TILE_NETLIST=$2 TILE_SPEF=$3 ARRAY_NETLIST=$4 ARRAY_SPEF=$5
export ARRAY_SDC=${6:-constraints/cbfp_array.sdc}
export FLAT_FOLDER=${FLAT_FOLDER:-build/flat/$FLAT_CORNER}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$FLAT_FOLDER"

# flat timing and clock skew in one session
sta -no_init -exit /dev/stdin <<'TCL' 2>&1 | tee "$FLAT_FOLDER/flat.log"
set flat_session 1
source scripts/flat_timing.tcl
source scripts/clock_skew.tcl
exit [expr {[llength $flat_failures] + [llength $skew_failures] > 0}]
TCL
