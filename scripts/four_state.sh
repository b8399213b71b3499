#!/usr/bin/env bash
# Four-state reset check under Icarus

set -u
cd "$(dirname "$0")/.."

build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"

# sources
# A file named on the command line replaces the bench or listed RTL file of
# that name, and a name that replaces nothing stops the check.
files=()
used=()
for listed in tb/four_state_tb.sv \
    $(python3 -c 'import json; print(" ".join(json.load(open("designs/cbfp_array.json"))["files"]))'); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$listed")" ]; then
      echo "using $replacement for $listed"
      listed=$replacement
      used+=("$replacement")
    fi
  done
  files+=("$listed")
done
for replacement in "$@"; do
  if [[ " ${used[*]} " != *" $replacement "* ]]; then
    echo "FOUR STATE FAIL: $replacement replaces no source"
    exit 1
  fi
done

# build
# Icarus reports every always_comb with a constant part-select as "sorry",
# which only widens its sensitivity, so those lines stay in the log.
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
    "${files[@]}" tb/models/cbfp_icg_model.v > "$build/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/build.log"
  echo "FOUR STATE FAIL: build"
  exit 1
fi
grep -v "sorry: constant selects" "$build/build.log"

# runs
status=0
for order in together fabric compute; do
  vvp -n "$build/four_state.vvp" +release=$order > "$build/$order.log" 2>&1
  cat "$build/$order.log"
  if ! grep -qx "FOUR STATE PASS" "$build/$order.log"; then
    status=1
  fi
done

exit $status
