#!/usr/bin/env bash
# runs each integration step, keeps going after a failure, and prints one closing line
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

for step in "$@"; do
    log="build/ci/$step.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $step"
        tail -n 40 "$log"
    fi
    echo "ci: $step $result in $(( $(date +%s) - start )) s (log $log)"
done

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
