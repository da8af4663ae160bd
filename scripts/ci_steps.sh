#!/bin/sh
# runs each step as a make target, goes on after a failure, and ends with the count
# Steps joined by '+' run side by side, each with its output in build/steps/STEP.log, which is
# printed when the group ends.
passed=0
failed=0
failures=
logs=${BUILD:-build}/steps
mkdir -p "$logs"

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  case $step in
  *+*)
    members=$(echo "$step" | tr '+' ' ')
    rm -f "$logs"/*.status
    for member in $members; do
      ( begin=$(date +%s); make --no-print-directory $STEP_MAKE_ARGS "$member" > "$logs/$member.log" 2>&1
        echo "$? $(( $(date +%s) - begin ))" > "$logs/$member.status" ) &
    done
    wait
    for member in $members; do
      echo "--- $member"
      cat "$logs/$member.log"
      read code seconds < "$logs/$member.status" || code=1
      if [ "$code" = 0 ]; then
        passed=$((passed + 1))
        echo "=== $member passed in $seconds s"
      else
        failed=$((failed + 1))
        failures="$failures $member"
        echo "=== $member FAILED in ${seconds:-?} s"
      fi
    done
    echo "=== group $step ended in $(( $(date +%s) - start )) s"
    ;;
  *)
    if make --no-print-directory $STEP_MAKE_ARGS "$step"; then
      passed=$((passed + 1))
      echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      failures="$failures $step"
      echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
    ;;
  esac
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
