#!/bin/sh
# Usage: run_steps.sh LOG_DIR LIMIT_S STEP[:AFTER,AFTER] ...
# Runs make ci-STEP for each step in order, each under a time limit, and goes
# on after a failure so that one run shows every result. A step whose AFTER
# step failed is not run and counts as failed.
set -u
log_dir=$1
limit=$2
shift 2
make_command=${MAKE:-make}
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
: > "$summary"
passed=0
failed=0
failed_steps=" "
ci_start=$(date +%s)

for item in "$@"; do
  step=${item%%:*}
  after=
  case $item in *:*) after=$(echo "${item#*:}" | tr ',' ' ') ;; esac

  blocked=
  for need in $after; do
    case $failed_steps in *" $need "*) blocked=$need ;; esac
  done

  start=$(date +%s)
  if [ -n "$blocked" ]; then
    status=skipped
    echo "not run: $blocked failed" > "$log_dir/$step.log"
  else
    echo "=== $step"
    timeout --kill-after=60 "$limit" $make_command --no-print-directory "ci-$step" > "$log_dir/$step.log" 2>&1
    code=$?
    case $code in
      0) status=pass ;;
      124|137) status="time-out after $limit s" ;;
      *) status="exit $code" ;;
    esac
  fi
  seconds=$(( $(date +%s) - start ))

  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    line=$(printf 'PASS  %-16s %5d s' "$step" "$seconds")
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps$step "
    line=$(printf 'FAIL  %-16s %5d s  %s' "$step" "$seconds" "$status")
    tail -25 "$log_dir/$step.log"
  fi
  echo "$line"
  echo "$line" >> "$summary"
done

echo
echo "=== summary, $(( $(date +%s) - ci_start )) s in all, logs in $log_dir"
cat "$summary"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
