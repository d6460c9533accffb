#!/usr/bin/env python3
"""The grade's macro straps, as the power grid holds them in a DEF.

Run as: check_macro_straps.py DEF --lef MACRO.lef ... --min MASTER=N ...

For every macro instance of a master given with --min, the M5 straps of each
supply net that run over the macro's full height and end within its halo (the
macro's own straps, not the core grid's that cross it) are found among the
DEF's special wires. Each must lie inside the span of the macro's M4 supply pins,
have its centre on an M5 track, and carry at least one via down to the pins
(a VIA45 cut) and one up to M6; each net needs at least N such straps over each
macro. Prints one line per master and a PASS or FAIL line; exits 1 on any
miss or on an input it cannot read. On a layout without macro straps (A0's)
it fails.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_offsets  # noqa: E402  the LEF reader

RAILS = ("VDD", "VSS")
# the macros' halo in the floorplan (um)
HALO = 2.0


def fail(message):
    print(f"FAIL macro_straps: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Each macro's size and the span in x of its supply pins (both rails)."""
    for path in paths:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    macros = {}
    for name, macro in bump_offsets.read_lef_macros(paths).items():
        span = None
        for rail in ("VDD", "VSS"):
            if macro[rail]:
                low = min(rect[0] for rect in macro[rail])
                high = max(rect[2] for rect in macro[rail])
                span = (low, high) if span is None else (max(span[0], low), min(span[1], high))
        macros[name] = {"size": macro["size"], "span": span}
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--min", action="append", default=[], help="MASTER=N straps of each net over each instance")
    arguments = parser.parse_args()
    wanted = {}
    for entry in arguments.min:
        master, _, count = entry.partition("=")
        wanted[master] = int(count)
    if not wanted:
        fail("no --min MASTER=N given")
    macros = read_lefs(arguments.lef)
    for master in wanted:
        if master not in macros or macros[master]["size"] is None or macros[master]["span"] is None:
            fail(f"{master} has no SIZE or supply pins in the LEFs given")

    units = None
    track = None
    instances = []
    straps = {rail: [] for rail in RAILS}
    vias = {rail: {"VIA45": [], "up": []} for rail in RAILS}
    section = None
    net = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    stripe = re.compile(r"M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    via = re.compile(r"(M4|M5) 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)")
    try:
        handle = open(arguments.def_path)
    except OSError as error:
        fail(f"cannot read {arguments.def_path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("TRACKS X") and line.rstrip().endswith("LAYER M5 ;"):
                words = line.split()
                track = (int(words[2]), int(words[6]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END COMPONENTS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section == "components":
                found = placed.match(line)
                if found and found.group(2) in wanted:
                    instances.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
            elif section == "special":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                if net not in straps:
                    continue
                found = stripe.search(line)
                if found and found.group(4) != "*" and found.group(2) == found.group(4):
                    y0, y1 = int(found.group(3)), int(found.group(5))
                    straps[net].append((int(found.group(2)), int(found.group(1)), min(y0, y1), max(y0, y1)))
                    continue
                found = via.search(line)
                if found:
                    name = found.group(4)
                    point = (int(found.group(2)), int(found.group(3)))
                    if found.group(1) == "M4" and name.upper().startswith("VIA45"):
                        vias[net]["VIA45"].append(point)
                    elif found.group(1) == "M5" and name.upper().startswith("VIA5"):
                        vias[net]["up"].append(point)
    if units is None or track is None:
        fail(f"no UNITS or M5 TRACKS in {arguments.def_path}")
    if not instances:
        fail(f"no instance of {', '.join(sorted(wanted))} in {arguments.def_path}")

    misses = []
    summary = {}
    for name, master, x, y, orientation in instances:
        width, height = (value * units for value in macros[master]["size"])
        span_low, span_high = (value * units for value in macros[master]["span"])
        if orientation in ("FN", "S"):
            span_low, span_high = width - span_high, width - span_low
        if orientation not in ("N", "FN", "S", "FS"):
            misses.append(f"{name}: orientation {orientation} not handled")
            continue
        left, right = x + span_low, x + span_high
        for rail in RAILS:
            good = 0
            for centre, strap_width, bottom, top in straps[rail]:
                # the macro's own straps: over its full height and not beyond it
                # by more than its halo (core straps that cross it run on)
                if not (x <= centre <= x + width) or top - bottom < 0.9 * height:
                    continue
                if bottom < y - HALO * units or top > y + height + HALO * units:
                    continue
                problems = []
                if centre - strap_width / 2 < left or centre + strap_width / 2 > right:
                    problems.append("outside the pins' span")
                if (centre - track[0]) % track[1] != 0:
                    problems.append("off the M5 tracks")
                down = sum(1 for vx, vy in vias[rail]["VIA45"] if vx == centre and bottom <= vy <= top)
                up = sum(1 for vx, vy in vias[rail]["up"] if vx == centre and bottom <= vy <= top)
                if down == 0:
                    problems.append("no via to the M4 pins")
                if up == 0:
                    problems.append("no via to M6")
                if problems:
                    misses.append(f"{name} {rail} strap at x {centre / units:.3f}: {', '.join(problems)}")
                else:
                    good += 1
            summary.setdefault((master, rail), []).append(good)
            if good < wanted[master]:
                misses.append(f"{name} {rail}: {good} good straps, at least {wanted[master]} wanted")
    for (master, rail), counts in sorted(summary.items()):
        print(f"{master} {rail}: {len(counts)} instances, {min(counts)} to {max(counts)} straps each "
              f"(at least {wanted[master]}), every one inside the pins' span, on a track, with vias down and up"
              if min(counts) >= wanted[master] else
              f"{master} {rail}: {len(counts)} instances, {min(counts)} to {max(counts)} good straps each (at least {wanted[master]})")
    if misses:
        for miss in misses[:20]:
            print(f"  miss: {miss}")
        fail(f"{len(misses)} misses in {arguments.def_path}")
    print(f"PASS macro_straps: {len(instances)} macros, each with its own M5 straps of both rails")


if __name__ == "__main__":
    main()
