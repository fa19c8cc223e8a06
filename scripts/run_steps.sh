#!/usr/bin/env bash
# Runs each named step, keeps going after a failure, and ends with a count.
# Usage: scripts/run_steps.sh LOG_DIR 'name|command' ...
set -u
log_dir=$1
shift
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "$@"; do
  name=${step%%|*}
  command=${step#*|}
  start=$(date +%s)
  echo "== $name: $command"
  if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
