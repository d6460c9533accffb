#!/bin/sh
# Self-test of scripts/power_breakdown.py on the small design in this folder.
# Prints one PASS or FAIL line per case and exits 1 on any miss.
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../self_test.sh"
tool="$top/scripts/power_breakdown.py"
python=${PYTHON:-python3}

run() {
    # $1 output folder, then instances, netlist, activity, report and any options
    out=$1 instances=$2 netlist=$3 activity=$4 report=$5
    shift 5
    $python "$tool" "$instances" "$netlist" "$work/$out" --activity "$activity" --report "$report" \
        --limits "$here/limits.toml" --liberty "$here/cells.lib" "$@"
}

# the AND gate feeds a register of dispatch and one of result merge, the
# inverter that gate and the bank's chip enable
if run good "$here/instances.tsv" "$here/design.v" "$here/activity.tcl" "$here/report.json" >"$work/good.msg"; then
    got=$(awk -F'\t' 'NR > 1 { printf "%s=%s ", $1, $6 }' "$work/good/units.tsv")
    want="result merge=5.2500 dispatch=4.2500 clock tree=3.0000 bank wrappers=0.5000 tap and fill=0.0000 "
    if [ "$got" = "$want" ]; then pass "good: units $got"; else miss "good: units '$got', not '$want'"; fi
    got=$(awk -F'\t' '$1 == "u_node_bank0.u_macro" { print $3, $4, $5, $8 }' "$work/good/macros.tsv")
    if [ "$got" = "4.0000 2.4210 0.0790 6.6000" ]; then pass "good: macro split $got"; else miss "good: macro split '$got'"; fi
    got=$(awk -F'\t' '{ printf "%s=%s ", $1, $5 }' "$work/good/classes.tsv")
    want="class=total_mw clock=3.0000 sequential=4.0000 combinational=6.0000 all=13.0000 "
    if [ "$got" = "$want" ]; then pass "good: classes"; else miss "good: classes '$got'"; fi
else
    miss "good: failed"; cat "$work/good.msg"
fi

# registers by unit from the clock trace's tables
if run registers "$here/instances.tsv" "$here/design.v" "$here/activity.tcl" "$here/report.json" \
        --flops "$here/flops.tsv" --clock-only "$here/clock_only.tsv" >"$work/registers.msg"; then
    got=$(awk -F'\t' 'NR > 1 { printf "%s:%s/%s/%s ", $1, $2, $4, $7 }' "$work/registers/registers.tsv")
    want="dispatch:0/1/1.0000 result merge:1/0/0.0000 "
    if [ "$got" = "$want" ]; then pass "registers: $got"; else miss "registers: '$got', not '$want'"; fi
else
    miss "registers: failed"; cat "$work/registers.msg"
fi

# bad inputs
expect_fail() {
    name=$1 reason=$2
    shift 2
    if run "$name" "$@" >"$work/$name.msg" 2>&1; then
        miss "$name: passed"
    elif grep -q "$reason" "$work/$name.msg"; then
        pass "$name: failed as expected ($(head -n 1 "$work/$name.msg"))"
    else
        miss "$name: failed without the expected reason"; cat "$work/$name.msg"
    fi
}
cut -f 1-5 "$here/instances.tsv" >"$work/no_total.tsv"
expect_fail missing_column "no column total_w" "$work/no_total.tsv" "$here/design.v" "$here/activity.tcl" "$here/report.json"

sed 's/u_dispatch\.busy_q/u_mystery.busy_q/' "$here/instances.tsv" >"$work/mystery.tsv"
sed 's/u_dispatch\.busy_q/u_mystery.busy_q/' "$here/design.v" >"$work/mystery.v"
expect_fail unknown_unit "u_mystery.busy_q.* is in no known unit" "$work/mystery.tsv" "$work/mystery.v" "$here/activity.tcl" "$here/report.json"

sed 's/^ INVx1_ASAP7_75t_R _000001_ (.A(busy),/ INVx1_ASAP7_75t_R _000001_ .A(busy),/' "$here/design.v" >"$work/unread.v"
expect_fail unread_netlist "cannot read" "$here/instances.tsv" "$work/unread.v" "$here/activity.tcl" "$here/report.json"

sed 's/^set "::so::activity(u_node_bank0.u_macro.clk)".*$//' "$here/activity.tcl" >"$work/no_clock.tcl"
expect_fail blank_activity_line "cannot read" "$here/instances.tsv" "$here/design.v" "$work/no_clock.tcl" "$here/report.json"

grep -v u_node_bank0 "$here/activity.tcl" >"$work/no_macro.tcl"
expect_fail no_macro_activity "no activity for u_node_bank0.u_macro.clk" "$here/instances.tsv" "$here/design.v" "$work/no_macro.tcl" "$here/report.json"

sed 's/"power_mw": 19.6/"power_mw": 20.6/' "$here/report.json" >"$work/other.json"
expect_fail other_total "the cells sum to 13.0000 mW, the report's cells to 14.0000" "$here/instances.tsv" "$here/design.v" "$here/activity.tcl" "$work/other.json"

sed 's/u_dispatch\.busy_q/u_mystery.busy_q/' "$here/flops.tsv" >"$work/mystery_flops.tsv"
sed 's/u_dispatch\.busy_q/u_mystery.busy_q/' "$here/clock_only.tsv" >"$work/mystery_clock.tsv"
expect_fail unknown_flop_unit "flop u_mystery.busy_q.* is in no known unit" "$here/instances.tsv" "$here/design.v" \
    "$here/activity.tcl" "$here/report.json" --flops "$work/mystery_flops.tsv" --clock-only "$work/mystery_clock.tsv"

test "$misses" -eq 0
