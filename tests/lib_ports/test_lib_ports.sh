#!/bin/sh
# self-test of scripts/lib_ports.py: a good pair passes with its difference,
# a model without an arc and a model without any arc fail
cd "$(dirname "$0")/../.."
t=tests/lib_ports
py=${PYTHON:-python3}
failed=0
out=$($py scripts/lib_ports.py $t/a.lib $t/a.lib $t/b.lib $t/b.lib 2>&1)
if [ $? -eq 0 ] && echo "$out" | grep -q 'largest rise, clock to output at slow: +8.5 ps (query_ready)'; then
  echo "PASS good pair"; else echo "FAIL good pair: $out"; failed=1; fi
for bad in missing empty; do
  out=$($py scripts/lib_ports.py $t/a.lib $t/a.lib $t/$bad.lib $t/$bad.lib 2>&1)
  if [ $? -ne 0 ]; then echo "PASS $bad: failed as expected ($(echo "$out" | grep -m1 'FAIL\|lib_ports:'))"
  else echo "FAIL $bad: passed"; failed=1; fi
done
[ $failed -eq 0 ] && echo "PASS lib ports self-test"
exit $failed
