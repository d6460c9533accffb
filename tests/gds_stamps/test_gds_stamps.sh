#!/bin/sh
# Self-test of scripts/gds_stamps.py on small GDS streams written here.
# Prints one PASS or FAIL line per case and exits 1 on any miss.
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../self_test.sh"
tool="$top/scripts/gds_stamps.py"
python=${PYTHON:-python3}

# one library, one structure with a boundary; dates from the first argument,
# then an optional cut (bytes dropped from the end) and a trailer
$python - "$work" <<'PY'
import struct, sys
work = sys.argv[1]

def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload

def stream(date, bgnlib=True, endlib=True, first=0x0002):
    words = struct.pack(">12H", *([date] * 12))
    data = record(first, struct.pack(">H", 600))
    if bgnlib:
        data += record(0x0102, words)
    data += record(0x0206, b"lib\0")
    data += record(0x0305, bytes(16))
    data += record(0x0502, words) + record(0x0606, b"top\0")
    data += record(0x0800) + record(0x0D02, struct.pack(">H", 19)) + record(0x0E02, struct.pack(">H", 0))
    data += record(0x1003, struct.pack(">10i", 0, 0, 0, 100, 100, 100, 100, 0, 0, 0)) + record(0x1100)
    data += record(0x0700)
    if endlib:
        data += record(0x0400)
    return data

cases = {
    "stamped": stream(2026),
    "stamped_copy": stream(2025),
    "zero": stream(0),
    "padded": stream(2026) + bytes(6),
    "no_header": stream(2026, first=0x0102),
    "cut": stream(2026)[:-3],
    "no_endlib": stream(2026, endlib=False),
    "no_bgnlib": stream(2026, bgnlib=False),
    "trailer": stream(2026) + b"\x01\x02",
}
for name, data in cases.items():
    with open(f"{work}/{name}.gds", "wb") as handle:
        handle.write(data)
PY

# two writes of one layout at different times agree once zeroed
if $python "$tool" --check "$work/stamped.gds" >"$work/check.msg" 2>&1; then
    miss "stamped file: --check passed a file with dates"
else
    pass "stamped file: --check failed ($(cat "$work/check.msg"))"
fi
$python "$tool" "$work/stamped.gds" >/dev/null && $python "$tool" "$work/stamped_copy.gds" >/dev/null \
    && $python "$tool" "$work/padded.gds" >/dev/null
if cmp -s "$work/stamped.gds" "$work/stamped_copy.gds" && cmp -s "$work/stamped.gds" "$work/zero.gds"; then
    pass "two writes: equal bytes once zeroed"
else
    miss "two writes: bytes differ once zeroed"
fi
if $python "$tool" --check "$work/stamped.gds" >/dev/null 2>&1 && $python "$tool" --check "$work/padded.gds" >/dev/null 2>&1; then
    pass "zeroed files: --check passes, padding after ENDLIB kept"
else
    miss "zeroed files: --check fails"
fi

# bad streams stop the script and leave the file as it was
expect_fail() {
    name=$1 reason=$2
    cp "$work/$name.gds" "$work/$name.orig"
    if $python "$tool" "$work/$name.gds" >"$work/$name.msg" 2>&1; then
        miss "$name: passed"
    elif grep -q "$reason" "$work/$name.msg" && cmp -s "$work/$name.gds" "$work/$name.orig"; then
        pass "$name: failed as expected ($(cat "$work/$name.msg"))"
    else
        miss "$name: failed without the expected reason or changed the file"; cat "$work/$name.msg"
    fi
}
expect_fail no_header "does not start with a HEADER"
expect_fail cut "runs past the end\|cut off"
expect_fail no_endlib "no ENDLIB"
expect_fail no_bgnlib "no BGNLIB"
expect_fail trailer "after ENDLIB"

test "$misses" -eq 0
