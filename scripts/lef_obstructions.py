#!/usr/bin/env python3
"""Hold a block abstract's obstructions to the top's track reservation.

A corridor centred on each reserved track (x = FIRST + PERIOD * j) must be
free of obstructions and pins on the reserved layer from die edge to die
edge, and the rest of the die must be covered on every listed layer, by
obstructions or by that layer's pin shapes.
"""
import argparse
import bisect
import re
import sys
from fractions import Fraction

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
RECT = re.compile(rf"^RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
LAYER = re.compile(r"^LAYER\s+(\S+)\s*;$")
SIZE = re.compile(rf"^SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;$")
ORIGIN = re.compile(rf"^ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;$")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class CheckError(Exception):
    pass


def read_abstract(path, macro_name):
    """size, {layer: [rect]} of the obstructions and of the pins, and the line count"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the abstract: {error}")

    context = ["library"]
    size = None
    found = False
    obs_sections = 0
    layer = None
    obstructions = {}
    pins = {}

    def fail(index, line, reason):
        raise CheckError(f"{path}:{index}: {reason}: '{line}'")

    for index, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        where = context[-1]
        if where == "library":
            if words[0] in HEADER and line.endswith(";"):
                continue
            if line == "UNITS":
                context.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                if words[1] == macro_name:
                    found = True
                context.append(("macro", words[1]))
            elif line == "END LIBRARY":
                context.append("done")
            else:
                fail(index, line, "unread statement")
        elif where == "units":
            if line == "END UNITS":
                context.pop()
            elif not line.endswith(";"):
                fail(index, line, "unread statement")
        elif where == "done":
            fail(index, line, "text after END LIBRARY")
        elif where[0] == "macro":
            mine = where[1] == macro_name
            if line == f"END {where[1]}":
                context.pop()
            elif words[0] in MACRO_STATEMENTS and line.endswith(";"):
                continue
            elif SIZE.match(line):
                if mine:
                    width, height = SIZE.match(line).groups()
                    size = (Fraction(width), Fraction(height))
            elif ORIGIN.match(line):
                if any(Fraction(value) != 0 for value in ORIGIN.match(line).groups()):
                    fail(index, line, "an origin other than 0 0 is not read")
            elif words[0] == "PIN" and len(words) == 2:
                context.append(("pin", words[1], mine))
            elif line == "OBS":
                if mine:
                    obs_sections += 1
                layer = None
                context.append(("obs", mine))
            else:
                fail(index, line, "unread statement in the macro")
        elif where[0] == "pin":
            if line == f"END {where[1]}":
                context.pop()
            elif (words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA")) and line.endswith(";"):
                continue
            elif line == "PORT":
                layer = None
                context.append(("port", where[2]))
            else:
                fail(index, line, "unread statement in a pin")
        elif where[0] in ("port", "obs"):
            shapes = pins if where[0] == "port" else obstructions
            if line == "END":
                context.pop()
            elif where[0] == "port" and words[0] == "CLASS" and line.endswith(";"):
                continue
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                if layer is None:
                    fail(index, line, "a shape before its layer")
                x0, y0, x1, y1 = (Fraction(value) for value in RECT.match(line).groups())
                if where[1]:
                    shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA", "PATH", "LAYER"):
                fail(index, line, "a shape or layer form that this check does not read")
            else:
                fail(index, line, "unread statement in a port or OBS")

    if context[-1] != "done":
        raise CheckError(f"{path}: ends without END LIBRARY")
    if not found:
        raise CheckError(f"{path}: no macro {macro_name}")
    if size is None:
        raise CheckError(f"{path}: macro {macro_name} has no SIZE")
    if obs_sections == 0:
        raise CheckError(f"{path}: macro {macro_name} has no OBS section")
    return size, obstructions, pins, len(lines)


def corridors(size, first, period, width):
    """the corridors that reach into the die, clipped to it, as (j, x0, x1)"""
    half = width / 2
    low = -((half + first) // period) - 1
    found = []
    j = low
    while first + period * j - half < size[0]:
        x0 = max(first + period * j - half, 0)
        x1 = min(first + period * j + half, size[0])
        if x0 < x1:
            found.append((j, x0, x1))
        j += 1
    return found


def blocked(shapes, size, lanes):
    """the lanes (sorted, disjoint x spans) that a shape overlaps inside the die"""
    starts = [lane[0] for lane in lanes]
    hits = set()
    for x0, y0, x1, y1 in shapes:
        if y1 <= 0 or y0 >= size[1] or x1 <= 0 or x0 >= size[0]:
            continue
        position = max(bisect.bisect_right(starts, x0) - 1, 0)
        while position < len(lanes) and lanes[position][0] < x1:
            if lanes[position][1] > x0:
                hits.add(position)
            position += 1
    return hits


def uncovered(shapes, size, lanes):
    """the first spot of the die outside the lanes that no shape covers, or None"""
    edges = {Fraction(0), size[0]}
    for x0, _, x1, _ in shapes:
        edges.update(x for x in (x0, x1) if 0 < x < size[0])
    for x0, x1 in lanes:
        edges.update(x for x in (x0, x1) if 0 < x < size[0])
    edges = sorted(edges)
    lane_starts = [lane[0] for lane in lanes]
    ordered = sorted(shapes)
    active = []
    next_shape = 0
    for left, right in zip(edges, edges[1:]):
        position = bisect.bisect_right(lane_starts, left) - 1
        if position >= 0 and lanes[position][0] <= left and right <= lanes[position][1]:
            continue
        while next_shape < len(ordered) and ordered[next_shape][0] <= left:
            active.append(ordered[next_shape])
            next_shape += 1
        active = [shape for shape in active if shape[2] > left]
        spans = sorted((shape[1], shape[3]) for shape in active if shape[2] >= right)
        reach = Fraction(0)
        for y0, y1 in spans:
            if y0 > reach:
                break
            reach = max(reach, y1)
        if reach < size[1]:
            return left, right, reach
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers to be obstructed over the die")
    parser.add_argument("--reserved-layer", required=True)
    parser.add_argument("--first", required=True, help="x of the first reserved track, um")
    parser.add_argument("--period", required=True, help="pitch of the reserved tracks, um")
    parser.add_argument("--corridor", required=True, help="open width centred on each reserved track, um")
    arguments = parser.parse_args()

    try:
        size, obstructions, pins, count = read_abstract(arguments.lef, arguments.macro)
    except CheckError as error:
        print(f"FAIL lef obstructions: {error}")
        return 1
    first, period, width = (Fraction(value) for value in (arguments.first, arguments.period, arguments.corridor))
    reserved = arguments.reserved_layer
    passed = failed = 0

    def result(ok, name, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    result(True, "abstract read",
           f"{count} lines, macro {arguments.macro} {float(size[0]):g} x {float(size[1]):g} um, "
           f"obstructions on {len(obstructions)} layers")

    if period <= 0 or not 0 < width < period:
        print(f"FAIL lef obstructions: a corridor of {arguments.corridor} um at a period of {arguments.period} um")
        return 1
    found = corridors(size, first, period, width)
    lanes = [(x0, x1) for _, x0, x1 in found]
    beyond = sum(1 for j, _, _ in found if not 0 <= first + period * j < size[0])
    closed = blocked(obstructions.get(reserved, []), size, lanes)
    pinned = blocked(pins.get(reserved, []), size, lanes)
    shown = ", ".join(f"x {float(first + period * found[position][0]):.3f}" for position in sorted(closed | pinned)[:4])
    result(bool(obstructions.get(reserved)) and bool(found) and not closed and not pinned,
           f"{reserved} corridors",
           f"{len(found) - len(closed | pinned)} of {len(found)} open from die edge to die edge, "
           f"{float(width):g} um wide around {len(found) - beyond} reserved tracks on the die and {beyond} beyond "
           f"its edges, {len(obstructions.get(reserved, []))} {reserved} obstructions, "
           f"{len(closed)} corridors obstructed, {len(pinned)} holding a pin"
           + (f" ({shown})" if shown else ""))

    for layer in arguments.layers:
        gap = uncovered(obstructions.get(layer, []) + pins.get(layer, []), size, lanes if layer == reserved else [])
        detail = f"{len(obstructions.get(layer, []))} obstructions, {len(pins.get(layer, []))} pin shapes"
        if gap is None:
            rest = "the die outside the corridors" if layer == reserved else "the whole die"
            result(bool(obstructions.get(layer)), f"{layer} obstructed", f"{rest} covered, {detail}")
        else:
            left, right, reach = gap
            result(False, f"{layer} obstructed",
                   f"uncovered at x {float(left):g} to {float(right):g} um from y {float(reach):g} um, {detail}")

    print(f"lef obstructions: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
