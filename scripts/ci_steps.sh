#!/bin/sh
# runs each CI step as a make target, goes on after a failure, and ends with the count
passed=0
failed=0
failures=
for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
