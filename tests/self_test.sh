# Shared set-up of the scripts' self-tests, sourced after 'here' is set to the
# test's folder: the checkout's root, a scratch folder removed on exit, and
# the PASS and FAIL lines with their count of misses.
top=$(cd "$here/../.." && pwd)
work=$(mktemp -d) || exit 1
trap 'rm -rf "$work"' EXIT
misses=0
pass() { echo "PASS $1"; }
miss() { echo "FAIL $1"; misses=$((misses + 1)); }
