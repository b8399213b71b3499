#!/usr/bin/env bash
# Run a flow stage unless its saved database was made from inputs of the same content
#
#   flow/run_stage.sh DATABASE INPUT... -- COMMAND...
#
# The hash of the inputs' content and of the command line is kept beside the
# database as DATABASE.inputs, so dates never decide a rerun.
set -euo pipefail

database=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "run_stage: input $input of $database is missing" >&2
    exit 1
  fi
done

# Two builds in one folder take turns at a stage, and the later one then
# finds it up to date.
mkdir -p "$(dirname "$database")"
exec 9>"$database.lock"
flock 9

key=$({ sha256sum "${inputs[@]}"; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$database" ] && [ "$(cat "$database.inputs" 2>/dev/null)" = "$key" ]; then
  echo "$database is up to date"
  exit 0
fi

rm -f "$database.inputs"
"$@"
if [ ! -f "$database" ]; then
  echo "run_stage: the run left no $database" >&2
  exit 1
fi
echo "$key" > "$database.inputs"
