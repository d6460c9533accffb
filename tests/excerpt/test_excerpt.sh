#!/bin/sh
# Self-test of scripts/excerpt.py on made-up sample logs (tests/excerpt/*.log).
# Prints one PASS or FAIL line per case and exits 1 on any miss.
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../self_test.sh"
tool="$top/scripts/excerpt.py"
roots="--root /work/sample-checkout --root /var/cache/sample-project/build"

# 1. the good sample: success, the expected lines in order, the header, no lock line
if python3 "$tool" "$here/good.log" "$work/good.txt" --title "sample excerpt" $roots >"$work/good.msg" 2>&1; then
    grep -v '^# ' "$work/good.txt" >"$work/good.body"
    if diff "$here/good.expect" "$work/good.body" >"$work/good.diff"; then
        pass "good sample: kept lines and relative paths as expected"
    else
        miss "good sample: the kept lines differ from good.expect"; cat "$work/good.diff"
    fi
    if head -n 1 "$work/good.txt" | grep -qx '# sample excerpt' &&
       grep -q "^# left out: the lock check's line, which names the lock folder on the build machine; the log folders are given relative to the checkout" "$work/good.txt"; then
        pass "good sample: header with the title and the left-out line"
    else
        miss "good sample: header lacks the title or the left-out line"
    fi
    if grep -q -e '^[A-Z/]*  *lock ' -e '/lock\b' "$work/good.txt"; then
        miss "good sample: a lock-check line was kept"
    else
        pass "good sample: the lock check's lines are left out"
    fi
else
    miss "good sample: excerpt.py failed"; cat "$work/good.msg"
fi

# 2. the default roots: the checkout and the real folder of its build/ link
real=$(python3 -c 'import os, sys; print(os.path.realpath(sys.argv[1]))' "$top/build")
{
    echo "signoff 1.6d: nse_engine (block, asap7); logs in $top/build/signoff/nse_engine"
    echo "PASS  mutants      2 of 2 items passed, 1 s"
    echo "        note: survivor 1 (all): ../..$real/b0/tree/rtl/a.v:1: sample"
    echo "        note: survivor 2 (all): $top/rtl/b.v:2: sample"
    echo "SIGNOFF PASS nse_engine: 1 passed"
    echo "PASS sample: log $real/reports/c.log"
} >"$work/default.log"
if python3 "$tool" "$work/default.log" "$work/default.txt" --title "sample, default roots" >"$work/default.msg" 2>&1 &&
   grep -q 'logs in build/signoff/nse_engine$' "$work/default.txt" &&
   grep -q ': build/b0/tree/rtl/a.v:1: sample$' "$work/default.txt" &&
   grep -q ': rtl/b.v:2: sample$' "$work/default.txt" &&
   grep -q 'log build/reports/c.log$' "$work/default.txt"; then
    pass "default roots: checkout and build paths made relative"
else
    miss "default roots: a path was not made relative"; cat "$work/default.msg" "$work/default.txt" 2>/dev/null
fi

# 3. bad samples: each must fail and write no excerpt
for case in no_verdict no_logs_in unmapped; do
    if python3 "$tool" "$here/$case.log" "$work/$case.txt" --title "bad sample" $roots >"$work/$case.msg" 2>&1; then
        miss "$case: excerpt.py succeeded on a bad log"
    elif [ -e "$work/$case.txt" ]; then
        miss "$case: excerpt.py failed but wrote an excerpt"
    else
        pass "$case: excerpt.py failed as expected ($(grep -m1 'excerpt: FAIL' "$work/$case.msg" | cut -c15-))"
    fi
done

if [ "$misses" -ne 0 ]; then
    echo "FAIL excerpt self-test: $misses misses"
    exit 1
fi
echo "PASS excerpt self-test"
