#!/bin/sh
# Self-test of scripts/lef_obstructions.py on small made-up abstracts.
# Prints one PASS or FAIL line per case and exits 1 on any miss.
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../self_test.sh"
tool="$top/scripts/lef_obstructions.py"
py=${PYTHON:-python3}

# a 1.152 x 0.96 um block: six reserved tracks from x 0.016 and the next one
# past the east edge, whose corridor leaves x 1.12 to 1.152 open
strips() {
    # $1 strip start of the first period (nm), $2 strip end (nm), $3 east end of the last strip (nm)
    for j in 0 1 2 3 4 5; do
        x0=$(($1 + 192 * j)); x1=$(($2 + 192 * j))
        [ $j -eq 5 ] && x1=$3
        printf '      RECT %s 0 %s 0.96 ;\n' "$(echo "$x0" | awk '{print $1 / 1000}')" "$(echo "$x1" | awk '{print $1 / 1000}')"
    done
}
write_lef() {
    # $1 output, $2 OBS body or "none", $3 extra pin port lines on M7
    {
        echo "# sample abstract"
        echo "VERSION 5.8 ;"
        echo 'BUSBITCHARS "[]" ;'
        echo "UNITS"
        echo "    DATABASE MICRONS 1000 ;"
        echo "END UNITS"
        echo "MACRO sample"
        echo "  FOREIGN sample 0 0 ;"
        echo "  CLASS BLOCK ;"
        echo "  SIZE 1.152 BY 0.96 ;"
        echo "  PIN data[0]"
        echo "    DIRECTION INPUT ;"
        echo "    USE SIGNAL ;"
        echo "    PORT"
        echo "      LAYER M5 ;"
        echo "        RECT 0.264 0 0.288 0.084 ;"
        echo "    END"
        echo "  END data[0]"
        echo "  PIN VDD"
        echo "    DIRECTION INOUT ;"
        echo "    USE POWER ;"
        echo "    PORT"
        echo "      LAYER M7 ;"
        echo "        RECT 0.08 0 0.112 0.032 ;"
        [ -n "$3" ] && echo "$3"
        echo "    END"
        echo "  END VDD"
        if [ "$2" != none ]; then
            echo "  OBS"
            echo "$2"
            echo "  END"
        fi
        echo "END sample"
        echo "END LIBRARY"
    } >"$1"
}
whole() {
    for layer in $1; do
        printf '    LAYER %s ;\n      RECT 0 0 1.152 0.96 ;\n' "$layer"
    done
}
lower=$(whole "M1 M2 M3 M4 M5 M6")
good_m7=$(printf '    LAYER M7 ;\n%s' "$(strips 64 160 1120)")

write_lef "$work/good.lef" "$lower
$good_m7"
write_lef "$work/whole.lef" "$(whole "M1 M2 M3 M4 M5 M6 M7")"
write_lef "$work/narrow.lef" "$lower
    LAYER M7 ;
$(strips 32 192 1120)"
write_lef "$work/east_edge.lef" "$lower
    LAYER M7 ;
$(strips 64 160 1152)"
write_lef "$work/no_obs.lef" none
write_lef "$work/no_m7.lef" "$lower"
write_lef "$work/unparsed.lef" "$lower
$good_m7
    SPACING 0.1 ;"
write_lef "$work/polygon.lef" "$lower
$good_m7
      POLYGON 0 0 0.01 0 0.01 0.01 0 0.01 ;"
write_lef "$work/m3_gap.lef" "$(whole "M1 M2 M4 M5 M6")
    LAYER M3 ;
      RECT 0 0 1.152 0.5 ;
      RECT 0 0.52 1.152 0.96 ;
$good_m7"
write_lef "$work/m7_strip.lef" "$lower
$(echo "$good_m7" | grep -v 'RECT 0.448 ')"
write_lef "$work/m7_pin.lef" "$lower
$good_m7" "        RECT 0.4 0 0.432 0.032 ;"

check() {
    "$py" "$tool" "$1" --macro sample --layers M1 M2 M3 M4 M5 M6 M7 --reserved-layer M7 \
        --first 0.016 --period 0.192 --corridor 0.096
}

# 1. the good abstract passes, with every corridor open and every layer covered
if check "$work/good.lef" >"$work/good.txt" 2>&1 &&
   grep -q '^PASS M7 corridors: 7 of 7 open .* around 6 reserved tracks on the die and 1 beyond' "$work/good.txt" &&
   [ "$(grep -c '^PASS M[1-7] obstructed' "$work/good.txt")" -eq 7 ]; then
    pass "good abstract: 7 corridors open, M1 to M7 covered"
else
    miss "good abstract"; cat "$work/good.txt"
fi

# 2. bad abstracts: each must fail on the line named
for case in "whole:FAIL M7 corridors: 0 of 7" "narrow:FAIL M7 corridors: 1 of 7 .* 6 corridors obstructed" \
        "east_edge:FAIL M7 corridors: 6 of 7" "no_obs:no OBS section" "no_m7:FAIL M7 corridors: 7 of 7 .* 0 M7 obstructions" \
        "unparsed:unread statement" "polygon:does not read" "m3_gap:FAIL M3 obstructed: uncovered" \
        "m7_strip:FAIL M7 obstructed: uncovered at x 0.448 to 0.544" "m7_pin:1 holding a pin"; do
    name=${case%%:*}
    expected=${case#*:}
    if check "$work/$name.lef" >"$work/$name.txt" 2>&1; then
        miss "$name: passed"; cat "$work/$name.txt"
    elif grep -q "$expected" "$work/$name.txt"; then
        pass "$name: failed as expected ($(grep -m1 "$expected" "$work/$name.txt" | cut -c1-160))"
    else
        miss "$name: failed without '$expected'"; cat "$work/$name.txt"
    fi
done

if [ "$misses" -ne 0 ]; then
    echo "FAIL lef obstructions self-test: $misses misses"
    exit 1
fi
echo "PASS lef obstructions self-test"
