#!/usr/bin/env bash
# Runs named steps in order, logs each to LOGS/NAME.log and ends with the counts of passes and fails.
# Usage: run_steps.sh LOGS NAME COMMAND [NAME COMMAND ...]
set -u
logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0
failures=()

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  start=$(date +%s)
  if bash -c "$command" > "$logs/$name.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf '%-4s %-24s %5d s  %s\n' "$verdict" "$name" $(( $(date +%s) - start )) "$logs/$name.log"
  if [ $verdict = FAIL ]; then
    tail -n 15 "$logs/$name.log" | sed 's/^/     /'
  fi
done

if [ $# -ne 0 ]; then
  echo "run_steps.sh: a step name without its command" >&2
  failed=$((failed + 1))
fi

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
