#!/bin/sh
# The lockstep scripts on small inputs: each bad input must fail with its own
# message, and the good design must go through. Prints one PASS or FAIL line
# a case and exits with 1 if any case failed.
PYTHON=${PYTHON:-python3}
here=$(cd "$(dirname "$0")" && pwd)
scripts=$here/../../scripts
work=${LOCKSTEP_TEST_WORK:-build/lockstep/script_tests}
rm -rf "$work"
mkdir -p "$work"
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command's exit status (0 or 1) and a line of its output
expect() {
  name=$1; want=$2; pattern=$3; shift 3
  "$@" > "$work/$name.log" 2>&1
  status=$?
  [ $status -ne 0 ] && status=1
  if [ "$status" -eq "$want" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "PASS lockstep script test $name: $(grep -m 1 -- "$pattern" "$work/$name.log")"
  else
    echo "FAIL lockstep script test $name: exit $status, wanted $want and a line '$pattern' (log $work/$name.log)"
    failed=1
  fi
}

rename() { "$PYTHON" "$scripts/lockstep_rename.py" --library "$here/library.v" "$@"; }

expect rename_good 0 '3 modules renamed to c0_' rename --prefix c0_ --top top --out "$work/good" "$here/good.v"
expect rename_good_prefixed 0 'c0_leaf #(.W(W)) u_leaf' cat "$work/good/c0_good.v"
expect rename_missing 1 'module absent_cell is missing' rename --prefix c0_ --top top --out "$work/missing" "$here/missing.v"
expect rename_clash 1 'has the name of a library module' rename --prefix c0_ --top top --out "$work/clash" "$here/clash.v"
expect rename_no_top 1 'top module engine is not defined' rename --prefix c0_ --top engine --out "$work/no_top" "$here/good.v"
expect rename_twice 1 'module leaf is defined in' rename --prefix c0_ --top top --out "$work/twice" "$here/good.v" "$here/missing.v"

cp "$here/good.v" "$work/fault_good.v"
expect fault_good 0 "the enable 'gate_enable' of gate u_gate delayed" "$PYTHON" "$scripts/lockstep_fault.py" "$work/fault_good.v" gate_enable
expect fault_good_register 0 'lockstep_fault_delayed_enable <= (gate_enable);' cat "$work/fault_good.v"
expect fault_again 1 'holds a planted fault already' "$PYTHON" "$scripts/lockstep_fault.py" "$work/fault_good.v" lockstep_fault_delayed_enable
cp "$here/good.v" "$work/fault_absent.v"
expect fault_absent 1 "no clock gate in .* has the enable 'count_enable'" "$PYTHON" "$scripts/lockstep_fault.py" "$work/fault_absent.v" count_enable
cp "$here/twice.v" "$work/fault_twice.v"
expect fault_twice 1 '2 clock gates in .* have the enable' "$PYTHON" "$scripts/lockstep_fault.py" "$work/fault_twice.v" en

cp "$here/stuck.v" "$work/stuck_good.v"
stuck() { "$PYTHON" "$scripts/lockstep_fault.py" --stuck-high 5 --clock clk "$@"; }
expect stuck_good 0 'q forced to 1 for one cycle of clk, from its rising edge 5' stuck "$work/stuck_good.v" q
expect stuck_good_text 0 'assign q = (a\[0\] & a\[1\]) | lockstep_fault_stuck;' cat "$work/stuck_good.v"
expect stuck_again 1 'holds a planted fault already' stuck "$work/stuck_good.v" q
cp "$here/good.v" "$work/stuck_absent.v"
expect stuck_absent 1 'no assignment in .* drives q' stuck "$work/stuck_absent.v" q
cp "$here/stuck.v" "$work/stuck_wide.v"
expect stuck_wide 1 'wide in .* is declared \[1:0\], not one bit' stuck "$work/stuck_wide.v" wide
expect stuck_clock 1 'the clock clk_core is not named' "$PYTHON" "$scripts/lockstep_fault.py" --stuck-high 5 \
  --clock clk_core "$work/stuck_wide.v" q

wrapper() { "$PYTHON" "$scripts/lockstep_wrapper.py" --module top --first b0_top --second c0_top --clock clk "$@"; }
expect wrapper_good 0 '1 of 1 outputs compared' wrapper --ports "$here/good.v" --same-ports "$here/good.v" --out "$work/wrapper.sv"
expect wrapper_ports 1 "differ from .* in \['d'\]" wrapper --ports "$here/good.v" --same-ports "$here/other_ports.v" --out "$work/wrapper_bad.sv"
expect wrapper_domain 1 'outputs without a clock domain' wrapper --ports "$here/good.v" --settle-ns 0.1 --out "$work/wrapper_bad.sv"
expect wrapper_tie 0 '2 of 2 outputs compared' wrapper --ports "$here/stuck.v" --tie 'a[2]=0' --out "$work/wrapper_tie.sv"
expect wrapper_tie_text 0 'tied_a = {a\[3\], 1.b0, a\[1:0\]};' cat "$work/wrapper_tie.sv"
expect wrapper_tie_output 1 'tied port q is not an input' wrapper --ports "$here/stuck.v" --tie 'q[0]=0' --out "$work/wrapper_bad.sv"
expect wrapper_tie_range 1 'bit 4 is outside a\[3:0\]' wrapper --ports "$here/stuck.v" --tie 'a[4]=0' --out "$work/wrapper_bad.sv"

runs() { "$PYTHON" "$scripts/lockstep_runs.py" --label test --logs "$work/runs" --runs "a b" --seeds 1 "$@"; }
expect runs_pass 0 'PASS lockstep test: 2 of 2 runs passed' runs --command 'printf "BENCH PASS\nLOCKSTEP PASS 10 cycles compared\n"'
expect runs_no_lockstep 1 'FAIL lockstep test a seed 1 .*no line LOCKSTEP PASS' runs --command 'echo BENCH PASS'
expect runs_mismatch 1 'FAIL lockstep test b seed 1 .*LOCKSTEP FAIL 5 q' \
  runs --command 'printf "LOCKSTEP FAIL 5 q b0=0 c0=1\nBENCH PASS\nLOCKSTEP PASS 10 cycles compared\n"'
expect runs_exit 1 'FAIL lockstep test a seed 1 .*exit 3' runs --command 'printf "BENCH PASS\nLOCKSTEP PASS 10 cycles compared\n"; exit 3'
expect runs_timeout 1 'time-out' runs --timeout 1 --command 'sleep 5'
expect runs_expect_fail 0 'failed as it must .*LOCKSTEP FAIL 5 q' runs --expect-fail 'LOCKSTEP FAIL' \
  --command 'printf "LOCKSTEP FAIL 5 q b0=0 c0=1\n"; exit 1'
expect runs_expect_fail_passed 1 'the run passed, the fault was not seen' runs --expect-fail 'LOCKSTEP FAIL' \
  --command 'printf "BENCH PASS\nLOCKSTEP PASS 10 cycles compared\n"'

exit $failed
