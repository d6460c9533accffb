#!/bin/sh
# Self-test of scripts/bus_idle_toggles.py on a hand-made dump of ten cycles (good.vcd).
# Prints one PASS or FAIL line per case and exits 1 on any miss.
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../self_test.sh"
tool="$top/scripts/bus_idle_toggles.py"
python=${PYTHON:-python3}

# the good dump: 7 window cycles, a 4-bit bus on a same-cycle valid and a
# 3-bit bus with one unknown bit on a read enable of the previous cycle
if "$python" "$tool" count "$here/buses.txt" --log "$here/good.log" --vcd "$here/good.vcd" \
    --out "$work/good.tsv" >"$work/good.msg" 2>&1; then
    if diff "$here/good.expect" "$work/good.tsv" >"$work/good.diff"; then
        pass "good dump: counts and rates as in good.expect"
    else
        miss "good dump: the table differs from good.expect"; cat "$work/good.diff"
    fi
else
    miss "good dump: bus_idle_toggles.py failed"; cat "$work/good.msg"
fi

# the monitor dumps the clock and every signal that a bus or qualifier names
if "$python" "$tool" monitor "$here/buses.txt" "$work/monitor.sv" >"$work/monitor.msg" 2>&1 &&
   [ "$(grep -c '\$dumpvars(0, top\.\(clk\|d\|v\|r\|ctl\));' "$work/monitor.sv")" -eq 5 ]; then
    pass "monitor: dumps the clock and the four signals"
else
    miss "monitor: signals missing from the monitor"; cat "$work/monitor.msg" "$work/monitor.sv" 2>/dev/null
fi

# bad inputs, each of which must fail and write no table
grep -v ' & r ' "$here/good.vcd" >"$work/missing_signal.vcd"
sed 's/^#45$/#45\nb1O1 \&/' "$here/good.vcd" >"$work/unparsed.vcd"
{
    echo "FIGURE window_start_ns 0.025"
    echo "FIGURE window_end_ns 0.500"
    echo "BENCH PASS"
} >"$work/past_end.log"
grep -v 'BENCH PASS' "$here/good.log" >"$work/no_verdict.log"
bad() {
    # $1 case name, $2 log, $3 dump, $4 expected words of the failure
    if "$python" "$tool" count "$here/buses.txt" --log "$2" --vcd "$3" --out "$work/$1.tsv" >"$work/$1.msg" 2>&1; then
        miss "$1: bus_idle_toggles.py succeeded on a bad input"
    elif [ -e "$work/$1.tsv" ]; then
        miss "$1: bus_idle_toggles.py failed but wrote a table"
    elif ! grep -q "$4" "$work/$1.msg"; then
        miss "$1: failed for another reason than '$4'"; cat "$work/$1.msg"
    else
        pass "$1: failed as expected ($(grep -m1 'FAIL' "$work/$1.msg" | sed 's/^bus_idle_toggles: FAIL //'))"
    fi
}
bad no_window_end "$here/no_window_end.log" "$here/good.vcd" "no FIGURE window_end_ns"
bad no_verdict "$work/no_verdict.log" "$here/good.vcd" "no BENCH PASS"
bad empty_window "$here/empty_window.log" "$here/good.vcd" "no clock cycle"
bad past_end "$work/past_end.log" "$here/good.vcd" "before the window's end"
bad missing_signal "$here/good.log" "$work/missing_signal.vcd" "not in the dump: top.r"
bad unparsed "$here/good.log" "$work/unparsed.vcd" "cannot read 'b1O1"

if [ "$misses" -ne 0 ]; then
    echo "FAIL bus_idle_toggles self-test: $misses misses"
    exit 1
fi
echo "PASS bus_idle_toggles self-test"
