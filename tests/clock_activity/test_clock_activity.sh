#!/bin/sh
# Self-test of scripts/clock_activity.py and clock_activity.tcl on the small
# trace in this folder. Prints one PASS or FAIL line per case and exits 1 on
# any miss.
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../self_test.sh"
tool="$top/scripts/clock_activity.py"
python=${PYTHON:-python3}

# one tree buffer, one gate with a register behind it, two ungated bits
activity() {
    $python "$tool" activity "$1" "$2"
}
report() {
    # $1 output folder, $2 trace folder, $3 instances, $4 activity table, $5 gates
    mkdir -p "$work/$1"
    $python "$tool" report --activity "$4" --trace "$2" --instances "$3" --report "$here/report.json" \
        --out "$work/$1" --gates "$5"
}

if activity "$here/activity.tcl" "$work/activity.tsv" >"$work/activity.msg" 2>&1 \
    && report good "$here" "$here/instances.tsv" "$work/activity.tsv" 1 >"$work/good.msg" 2>&1; then
    got=$(awk -F'\t' 'NR > 1 { printf "%s=%s ", $1, $5 }' "$work/good/flops.tsv")
    want='u_fifo.g_entry[0].data[0]$_DFF_P_=0.100000 u_count.value[0]$_DFF_P_=1.000000 u_count.value[1]$_DFF_P_=0.000000 '
    if [ "$got" = "$want" ]; then pass "good: load rates"; else miss "good: load rates '$got'"; fi
    got=$(awk -F'\t' 'NR > 1 { print $2, $3, $4, $5 }' "$work/good/gates.tsv")
    if [ "$got" = "u_fifo.g_entry[0] 1 0.250000 0.250000" ]; then pass "good: gate $got"; else miss "good: gate '$got'"; fi
    got=$(awk -F'\t' 'NR > 1 { printf "%s=%s ", $1, $2 }' "$work/good/clock_split.tsv" | cut -d' ' -f 1-6)
    want="tree_buffers=2.1000 clock_gates=0.3100 clock_wire=3.4000 clock_network=5.8100 report_clock_power=5.8100 flop_clock_pins=0.9000"
    if [ "$got" = "$want" ]; then pass "good: clock split"; else miss "good: clock split '$got'"; fi
    got=$(awk -F'\t' '$1 == "u_count.value" { print $3, $4, $5, $6 }' "$work/good/register_groups.tsv")
    if [ "$got" = "- 2 0.500000 1.000000" ]; then pass "good: register group"; else miss "good: register group '$got'"; fi
else
    miss "good: failed"; cat "$work/activity.msg" "$work/good.msg"
fi

# bad inputs
expect_fail() {
    name=$1 reason=$2
    shift 2
    if "$@" >"$work/$name.msg" 2>&1; then
        miss "$name: passed"
    elif grep -q "$reason" "$work/$name.msg"; then
        pass "$name: failed as expected ($(grep -m 1 FAIL "$work/$name.msg"))"
    else
        miss "$name: failed without the expected reason"; cat "$work/$name.msg"
    fi
}
expect_fail no_activity_file "No such file" activity "$work/none.tcl" "$work/none.tsv"

sed '3a\
set ::so::window 7130.4' "$here/activity.tcl" >"$work/stray.tcl"
expect_fail unparsed_activity "unparsed line" activity "$work/stray.tcl" "$work/stray.tsv"

sed 's/{1e+09 0.5}/{1e+09 half}/' "$here/activity.tcl" >"$work/word.tcl"
expect_fail activity_word "is not a number" activity "$work/word.tcl" "$work/word.tsv"

cat "$here/activity.tcl" >"$work/tail.tcl"
echo 'puts done' >>"$work/tail.tcl"
expect_fail activity_tail "unparsed line" activity "$work/tail.tcl" "$work/tail.tsv"

cut -f 1-5 "$here/instances.tsv" >"$work/no_total.tsv"
expect_fail missing_column "no column total_w" report missing_column "$here" "$work/no_total.tsv" "$work/activity.tsv" 1

grep -v 'u_count.value\[0\].*QN' "$work/activity.tsv" >"$work/no_output.tsv"
expect_fail missing_net 'u_count.value\[0\]\$_DFF_P_.QN is not in the window activity' \
    report missing_net "$here" "$here/instances.tsv" "$work/no_output.tsv" 1

cp "$here/instances.tsv" "$work/extra.tsv"
printf 'u_count.value[2]$_DFF_P_\tDFFHQNx1_ASAP7_75t_R\t0.0004\t0\t0.00001\t0.00041\n' >>"$work/extra.tsv"
expect_fail untraced_flop "1 flops have no traced clock" report untraced_flop "$here" "$work/extra.tsv" "$work/activity.tsv" 1

mkdir -p "$work/short"
cp "$here/trace_pins.tsv" "$here/clock_only_power.tsv" "$work/short/"
sed 's/\tflop\tclk_core\t-\t1$/\tflop\tclk_core\t-/' "$here/trace_cells.tsv" >"$work/short/trace_cells.tsv"
expect_fail short_trace_line "5 fields, header has 6" report short_trace_line "$work/short" "$here/instances.tsv" "$work/activity.tsv" 1

expect_fail gate_count "1 clock gates traced, 74 expected" report gate_count "$here" "$here/instances.tsv" "$work/activity.tsv" 74

mkdir -p "$work/buffer"
cp "$here/trace_pins.tsv" "$here/trace_cells.tsv" "$work/buffer/"
sed 's/^clkbuf_0_clk_core\t0.002\t/clkbuf_0_clk_core\t0.003\t/' "$here/clock_only_power.tsv" >"$work/buffer/clock_only_power.tsv"
expect_fail buffer_mismatch "tree buffers draw 3.0000 mW" report buffer_mismatch "$work/buffer" "$here/instances.tsv" "$work/activity.tsv" 1

# the layout script stops on its inputs before it reads a library
layout() {
    CLOCK_LIBS="$here/report.json" CLOCK_ODB="$1" CLOCK_SPEF="$here/report.json" CLOCK_PORTS_SDC="$here/report.json" \
        CLOCK_ACTIVITY="$2" CLOCK_OUT="$work/layout" \
        timeout 300 openroad -no_splash -no_init -threads 1 -exit "$top/scripts/clock_activity.tcl"
}
expect_fail layout_no_odb "$work/none.odb is missing" layout "$work/none.odb" "$work/activity.tsv"
sed '3s/\t[^\t]*$//' "$work/activity.tsv" >"$work/two_fields.tsv"
expect_fail layout_short_activity "line 3 is not name, density, duty" layout "$here/report.json" "$work/two_fields.tsv"

# the trace on a five-cell layout: the good one, a flop clocked from a data
# port, and a pin left out of the activity
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
printf '%s\n' "read_lef $lef/asap7_tech_1x_201209.lef" "read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    'read_def $::env(TINY_DEF)' 'write_db $::env(TINY_ODB)' >"$work/tiny_db.tcl"
tiny_db() {
    TINY_DEF="$1" TINY_ODB="$2" openroad -no_splash -no_init -exit "$work/tiny_db.tcl" >"$2.log" 2>&1 && test -s "$2"
}
tiny_trace() {
    CLOCK_LIBS="$nldm/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" \
        CLOCK_ODB="$1" CLOCK_SPEF="$here/tiny.spef" CLOCK_PORTS_SDC="$here/tiny_ports.sdc" CLOCK_ACTIVITY="$2" \
        CLOCK_OUT="$3" CLOCK_ROOTS=clk_core \
        timeout 300 openroad -no_splash -no_init -threads 1 -exit "$top/scripts/clock_activity.tcl"
}
grep -v '^      ( u_count.value.* CLK ) ;$' "$here/tiny.def" \
    | sed 's/^\(    - clknet_0 .*\)$/\1 ;/; s/^    - d ( PIN d )/    - d ( PIN d ) ( u_count.value\\[1\\]\\$_DFF_P_ CLK )/' \
    >"$work/untraced.def"
if tiny_db "$here/tiny.def" "$work/tiny.odb" && tiny_db "$work/untraced.def" "$work/untraced.odb"; then
    if tiny_trace "$work/tiny.odb" "$here/tiny_activity.tsv" "$work/tiny" >"$work/tiny.msg" 2>&1; then
        got=$(awk -F'\t' 'NR > 1 { printf "%s %s %s %s|", $1, $3, $5, $6 }' "$work/tiny/trace_cells.tsv")
        want='clkbuf_0_clk_core tree_buffer - 0|u_fifo.g_entry[0].u_gate.u_cell clock_gate - 1|u_count.value[0]$_DFF_P_ flop - 1|u_count.value[1]$_DFF_P_ flop - 1|u_fifo.g_entry[0].data[0]$_DFF_P_ flop u_fifo.g_entry[0].u_gate.u_cell 2|'
        if [ "$got" = "$want" ]; then pass "tiny layout: trace"; else miss "tiny layout: trace '$got'"; fi
        got=$(awk -F'\t' '$1 == "u_count.value[1]$_DFF_P_" { print ($2 > 5e-7 && $2 < 5e-6) }' "$work/tiny/clock_only_power.tsv")
        if [ "$got" = 1 ]; then pass "tiny layout: clock pin power"; else miss "tiny layout: clock pin power '$got'"; fi
    else
        miss "tiny layout: failed"; grep -v STA-1212 "$work/tiny.msg"
    fi
    expect_fail tiny_untraced 'u_count.value\[1\]\$_DFF_P_/CLK' \
        tiny_trace "$work/untraced.odb" "$here/tiny_activity.tsv" "$work/untraced"
    grep -v 'value\[1\].*\.D	' "$here/tiny_activity.tsv" >"$work/tiny_short.tsv"
    expect_fail tiny_no_activity "1 pins have no window activity" tiny_trace "$work/tiny.odb" "$work/tiny_short.tsv" "$work/short"
else
    miss "tiny layout: no database"; cat "$work/tiny.odb.log" "$work/untraced.odb.log"
fi

if [ "$misses" -ne 0 ]; then
    echo "FAIL clock activity self-test: $misses misses"
    exit 1
fi
echo "PASS clock activity self-test"
