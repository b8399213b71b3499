#!/usr/bin/env bash
# Usage: scripts/run_phases.sh LOG_FOLDER PHASE...
#
# A phase is groups of make targets split by |. The groups of a phase run
# side by side, the targets of a group in turn, and the next phase starts
# when all have ended. A word with = sets a make variable for the target
# before it. Every target runs, and the last line counts them.
set -u

logs=$1
shift
mkdir -p "$logs"

# one group: its targets in turn, each with its own log
run_group() {
  local group=$1
  local target=""
  local variables=()
  local words=()
  read -r -a words <<< "$group"
  words+=("")
  for word in "${words[@]}"; do
    if [[ "$word" == *=* ]]; then
      variables+=("$word")
      continue
    fi
    if [ -n "$target" ]; then
      local start=$SECONDS
      if make --no-print-directory "$target" "${variables[@]}" > "$logs/$target.log" 2>&1; then
        echo "$target passed $((SECONDS - start))" >> "$logs/results"
      else
        echo "$target failed $((SECONDS - start))" >> "$logs/results"
      fi
    fi
    target=$word
    variables=()
  done
}

rm -f "$logs/results"
for phase in "$@"; do
  echo "== phase: $phase"
  IFS='|' read -r -a groups <<< "$phase"
  pids=()
  for group in "${groups[@]}"; do
    run_group "$group" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  for group in "${groups[@]}"; do
    for word in $group; do
      [[ "$word" == *=* ]] && continue
      echo "== $word"
      tail -n 25 "$logs/$word.log"
      grep "^$word " "$logs/results" | sed 's/^/== /'
    done
  done
done

passed=$(grep -c " passed " "$logs/results")
failed=$(grep -c " failed " "$logs/results")
echo "$passed passed, $failed failed"
test "$failed" -eq 0
