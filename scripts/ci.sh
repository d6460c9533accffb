#!/usr/bin/env bash
# runs the integration steps, each argument a lane of steps that runs beside
# the others, keeps going after a failure, and prints one closing line
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

run_lane() {
    local lane=$1
    local step
    for step in $2; do
        local log="build/ci/$step.log"
        local start
        start=$(date +%s)
        if make --no-print-directory "$step" >"$log" 2>&1; then
            echo "ci: $step PASS in $(( $(date +%s) - start )) s (log $log)"
            echo "$step PASS" >>"build/ci/lane_$lane.result"
        else
            tail -n 40 "$log"
            echo "ci: $step FAIL in $(( $(date +%s) - start )) s (log $log)"
            echo "$step FAIL" >>"build/ci/lane_$lane.result"
        fi
    done
}

rm -f build/ci/lane_*.result
lane=0
pids=""
for steps in "$@"; do
    run_lane "$lane" "$steps" &
    pids="$pids $!"
    lane=$((lane + 1))
done
for pid in $pids; do
    wait "$pid"
done

expected=$(echo "$@" | wc -w)
passed=$(cat build/ci/lane_*.result 2>/dev/null | grep -c ' PASS$')
failed=$(cat build/ci/lane_*.result 2>/dev/null | grep -c ' FAIL$')
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ci: $((expected - passed - failed)) steps gave no result"
    failed=$((expected - passed))
fi
[ "$failed" -gt 0 ] && echo "ci: failed steps: $(grep -h ' FAIL$' build/ci/lane_*.result | cut -d' ' -f1 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
