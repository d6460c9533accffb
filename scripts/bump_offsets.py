#!/usr/bin/env python3
"""Feed points of the chip's bumps on a block's M9 straps, at any offset of the bump grid.

The chip's bumps lie on one square grid per rail (50 um pitch, 16 um pads)
over the whole engine array. The array's pitch is no multiple of the bump
pitch, so each engine sees the grids at another offset, and the top chooses
where the array starts. A pad feeds every M9 strap of its net whose centre
line lies under it (within half a pad of the pad's centre), at three points
spread over the pad's height that lie on the strap.

  rank  lists, per rail, every case of the grid's offset: the feed points are
        constant between breakpoints, which are computed, not swept. In x a
        case changes where a pad's edge crosses a strap of the net (strap x
        plus or minus half a pad); in y where a feed point crosses a strap's
        end. Each case is given with its pad and feed-point counts and the
        longest way (straight line) from any standard cell's origin or any
        macro supply-pin shape to its nearest feed point, the worst over the
        case. Cases are ranked fewest feed points first, then longest way.
  write writes the feed points of one offset per rail as the sign-off
        configuration's [power] sources, with the offsets in its header.

Run as: bump_offsets.py rank DEF [--lef MACRO.lef ...] [--top N]
        bump_offsets.py write DEF OUTPUT --vdd X,Y|rank:N --vss X,Y|rank:N [--lef ...]
"""
import argparse
import math
import re
import sys

import numpy

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINTS_PER_STRAP = 3
RAILS = ("VDD", "VSS")
# points within this distance count as one when the longest way is taken
BIN = 0.5
COARSE = 4.0
# the offset the levels were judged at before worst offsets were searched
FIRST_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (0.0, 0.0)}


def fail(message):
    sys.exit(f"bump_offsets: {message}")


def read_lef_macros(paths):
    """Supply-pin rectangles of each macro, in the macro's own frame."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        layer_rects = []
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if raw.startswith("MACRO "):
                    macro = words[1]
                    macros[macro] = {"size": None, "VDD": [], "VSS": []}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use, layer_rects = words[1], None, []
                elif pin and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif pin and words[0] == "RECT":
                    layer_rects.append(tuple(float(value) for value in words[1:5]))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    rail = {"POWER": "VDD", "GROUND": "VSS"}.get(use)
                    if rail:
                        macros[macro][rail].extend(layer_rects)
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"macro {name} has no SIZE in its LEF")
    return macros


def orient(x, y, width, height, orientation):
    """A point of a macro's frame placed by its DEF orientation, relative to its origin."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in table:
        fail(f"unknown orientation {orientation}")
    return table[orientation]


def read_def(def_path, macros):
    units = None
    die = None
    straps = {rail: [] for rail in RAILS}
    points = {rail: [] for rail in RAILS}
    section = None
    net = None
    pending = ""
    stripe = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    cells = 0
    macro_count = 0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"DIEAREA of {def_path} is not a rectangle")
                die = numbers
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                section = None
            elif section == "components":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                text, pending = pending, ""
                found = placed.search(text.replace("\n", " "))
                if not found:
                    continue
                if units is None:
                    fail(f"COMPONENTS before UNITS in {def_path}")
                master = found.group(2)
                x, y = float(found.group(3)) / units, float(found.group(4)) / units
                if master in macros:
                    macro = macros[master]
                    width, height = macro["size"]
                    for rail in RAILS:
                        for x0, y0, x1, y1 in macro[rail]:
                            for px, py in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2), (x0, y1), (x1, y0)):
                                dx, dy = orient(px, py, width, height, found.group(5))
                                points[rail].append((x + dx, y + dy))
                    macro_count += 1
                else:
                    for rail in RAILS:
                        points[rail].append((x, y))
                    cells += 1
            elif section == "special":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                found = stripe.search(line)
                if found and net in straps:
                    x0, y0 = float(found.group(2)), float(found.group(3))
                    x1 = x0 if found.group(4) == "*" else float(found.group(4))
                    y1 = y0 if found.group(5) == "*" else float(found.group(5))
                    if x0 != x1:
                        fail(f"M9 stripe of {net} is not vertical in {def_path}")
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        fail(f"no UNITS in {def_path}")
    if die is None:
        fail(f"no DIEAREA in {def_path}")
    for rail in RAILS:
        if not straps[rail]:
            fail(f"no M9 stripes of {rail} in {def_path}")
    scaled = {rail: [(x / units, y0 / units, y1 / units) for x, y0, y1 in found] for rail, found in straps.items()}
    return {
        "die": [value / units for value in die],
        "straps": scaled,
        "points": points,
        "cells": cells,
        "macros": macro_count,
    }


def pad_centres(origin, low, high):
    """Centres of the pads of one axis whose pad reaches [low, high]."""
    first = math.floor((low - PAD_SIZE / 2 - origin) / BUMP_PITCH)
    last = math.ceil((high + PAD_SIZE / 2 - origin) / BUMP_PITCH)
    return [origin + BUMP_PITCH * k for k in range(first, last + 1)]


def feed_points(straps, die, origin):
    """Feed points and the number of pads that feed any, for one rail at one origin."""
    origin_x, origin_y = origin
    found = []
    pads = set()
    for centre_x in pad_centres(origin_x, die[0], die[2]):
        covered = [strap for strap in straps if abs(strap[0] - centre_x) <= PAD_SIZE / 2]
        if not covered:
            continue
        for centre_y in pad_centres(origin_y, die[1], die[3]):
            for x, bottom, top in covered:
                for index in range(POINTS_PER_STRAP):
                    y = centre_y - PAD_SIZE / 2 + PAD_SIZE * (index + 0.5) / POINTS_PER_STRAP
                    if bottom <= y <= top:
                        found.append((round(x, 3), round(y, 3)))
                        pads.add((round(centre_x, 3), round(centre_y, 3)))
    return found, len(pads)


def intervals(breaks):
    """Open intervals of [0, pitch) between breakpoints, cyclic: (start, end) with end > start."""
    values = sorted({round(value % BUMP_PITCH, 6) for value in breaks})
    if not values:
        return [(0.0, BUMP_PITCH)]
    spans = []
    for index, start in enumerate(values):
        end = values[index + 1] if index + 1 < len(values) else values[0] + BUMP_PITCH
        if end - start > 1e-6:
            spans.append((start, end))
    return spans


def breakpoints(straps):
    xs = []
    ys = []
    offsets = [-PAD_SIZE / 2 + PAD_SIZE * (index + 0.5) / POINTS_PER_STRAP for index in range(POINTS_PER_STRAP)]
    for x, bottom, top in straps:
        xs += [x - PAD_SIZE / 2, x + PAD_SIZE / 2]
        for offset in offsets:
            ys += [bottom - offset, top - offset]
    return intervals(xs), intervals(ys)


def binned(points):
    """Supply points on a fine grid, and grouped by the cells of a coarse grid."""
    if not points:
        fail("no standard cell or macro supply pin in the layout")
    array = numpy.unique(numpy.round(numpy.array(points, dtype=float) / BIN) * BIN, axis=0)
    cells = numpy.floor(array / COARSE).astype(numpy.int64)
    keys, inverse = numpy.unique(cells, axis=0, return_inverse=True)
    centres = (keys + 0.5) * COARSE
    return {"fine": array, "group": inverse.reshape(-1), "centres": centres}


def nearest(points, feed):
    result = numpy.empty(len(points))
    for start in range(0, len(points), 2048):
        chunk = points[start:start + 2048]
        dx = chunk[:, 0:1] - feed[None, :, 0]
        dy = chunk[:, 1:2] - feed[None, :, 1]
        result[start:start + 2048] = numpy.sqrt(numpy.min(dx * dx + dy * dy, axis=1))
    return result


def longest_way(points, feeds):
    """Longest straight way from any supply point to its nearest feed point.

    The coarse cells' centres bound it first: a point lies within half a
    coarse cell's diagonal of its cell's centre, so only cells whose centre
    is that close to the best bound can hold the longest way, and only their
    points are measured."""
    if not feeds:
        return math.inf
    feed = numpy.array(feeds, dtype=float)
    reach = COARSE * math.sqrt(2) / 2
    coarse = nearest(points["centres"], feed)
    bound = coarse.max() - reach
    keep = numpy.nonzero(coarse >= bound - reach)[0]
    chosen = numpy.isin(points["group"], keep)
    fine = nearest(points["fine"][chosen], feed)
    return float(fine.max())


def wrap(value):
    return value % BUMP_PITCH


def rank_rail(layout, rail, point=None):
    straps = layout["straps"][rail]
    die = layout["die"]
    points = binned(layout["points"][rail])
    x_spans, y_spans = breakpoints(straps)
    cases = []
    for x_start, x_end in x_spans:
        origin_x = wrap((x_start + x_end) / 2)
        for y_start, y_end in y_spans:
            inset = min(1e-3, (y_end - y_start) / 4)
            trials = [y_start + inset, (y_start + y_end) / 2, y_end - inset,
                      y_start + (y_end - y_start) / 4, y_start + 3 * (y_end - y_start) / 4]
            middle = (y_start + y_end) / 2
            feeds, pads = feed_points(straps, die, (origin_x, wrap(middle)))
            worst = None
            for trial in trials:
                trial_feeds, trial_pads = feed_points(straps, die, (origin_x, wrap(trial)))
                if len(trial_feeds) != len(feeds) or trial_pads != pads:
                    fail(f"{rail}: the feed points change inside the case y {y_start:.3f} to {y_end:.3f}")
                way = longest_way(points, trial_feeds)
                if worst is None or way > worst[0]:
                    worst = (way, wrap(trial))
            cases.append({
                "rail": rail, "x": (wrap(x_start), wrap(x_end)), "y": (wrap(y_start), wrap(y_end)),
                "origin": (round(origin_x, 3), round(worst[1], 3)),
                "pads": pads, "feeds": len(feeds), "way": worst[0],
            })
    if point is not None:
        # the way from one given point (a drop's worst place) to its nearest feed
        spot = {"fine": numpy.array([point]), "group": numpy.zeros(1, dtype=numpy.int64),
                "centres": numpy.array([point])}
        for case in cases:
            y_low, y_high = case["y"]
            if y_high < y_low:
                y_high += BUMP_PITCH
            worst = None
            for trial in numpy.linspace(y_low + 1e-3, y_high - 1e-3, 41):
                feeds = feed_points(straps, die, (case["origin"][0], wrap(trial)))[0]
                way = longest_way(spot, feeds)
                if worst is None or way > worst[0]:
                    worst = (way, wrap(trial))
            case["from_point"] = worst
    cases.sort(key=lambda case: (case["feeds"], -case["way"]))
    first_feeds, first_pads = feed_points(straps, die, FIRST_ORIGIN[rail])
    first = {"origin": FIRST_ORIGIN[rail], "pads": first_pads, "feeds": len(first_feeds),
             "way": longest_way(points, first_feeds)}
    return cases, first, len(points["fine"])


def parse_origin(text):
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        fail(f"an offset is X,Y in um, not {text!r}")
    return (x, y)


def main():
    parser = argparse.ArgumentParser(description="feed points of the chip's bumps at any offset of the bump grid")
    sub = parser.add_subparsers(dest="command", required=True)
    rank = sub.add_parser("rank")
    rank.add_argument("def_path")
    rank.add_argument("--lef", action="append", default=[])
    rank.add_argument("--top", type=int, default=10)
    rank.add_argument("--point", help="X,Y in um: also the case farthest from this point (a drop's worst place)")
    write = sub.add_parser("write")
    write.add_argument("def_path")
    write.add_argument("output")
    write.add_argument("--vdd", required=True)
    write.add_argument("--vss", required=True)
    write.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    macros = read_lef_macros(arguments.lef)
    layout = read_def(arguments.def_path, macros)
    if arguments.command == "rank":
        print(f"# bump offsets of {arguments.def_path}: {layout['cells']} cells, {layout['macros']} macros; "
              f"bumps every {BUMP_PITCH:g} um per rail, {PAD_SIZE:g} um pads")
        print("# origin: the bump grid's origin from the tile's corner (um), the worst point of the case")
        print("rail  rank  x_case_um        y_case_um        origin_x  origin_y  pads  feeds  longest_um")
        for rail in RAILS:
            cases, first, count = rank_rail(layout, rail, parse_origin(arguments.point) if arguments.point else None)
            for index, case in enumerate(cases[:arguments.top]):
                print(f"{rail:4}  {index + 1:4}  {case['x'][0]:6.3f}-{case['x'][1]:<6.3f}   "
                      f"{case['y'][0]:6.3f}-{case['y'][1]:<6.3f}   {case['origin'][0]:8.3f}  {case['origin'][1]:8.3f}  "
                      f"{case['pads']:4}  {case['feeds']:5}  {case['way']:10.1f}")
            by_way = max(cases, key=lambda case: (case["way"], -case["feeds"]))
            print(f"{rail:4}  most   longest way: origin {by_way['origin'][0]:.3f},{by_way['origin'][1]:.3f}, "
                  f"{by_way['pads']} pads, {by_way['feeds']} feeds, {by_way['way']:.1f} um")
            if arguments.point:
                far = max(cases, key=lambda case: (case["from_point"][0], -case["feeds"]))
                print(f"{rail:4}  far    from ({arguments.point}): origin {far['origin'][0]:.3f},{far['from_point'][1]:.3f}, "
                      f"{far['pads']} pads, {far['feeds']} feeds, {far['from_point'][0]:.1f} um from the point")
            print(f"{rail:4}  first  origin {first['origin'][0]:g},{first['origin'][1]:g}: {first['pads']} pads, "
                  f"{first['feeds']} feeds, {first['way']:.1f} um")
            print(f"{rail:4}  cases  {len(cases)}; fewest feed points {cases[0]['feeds']}, most {max(c['feeds'] for c in cases)}; "
                  f"{count} supply points")
        return
    origins = {}
    for rail, text in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        if text.startswith("rank:"):
            # the case of that rank in the listing of rank
            cases = rank_rail(layout, rail)[0]
            try:
                origins[rail] = cases[int(text[5:]) - 1]["origin"]
            except (ValueError, IndexError):
                fail(f"{rail} has no case of {text}")
        else:
            origins[rail] = parse_origin(text)
    found = {}
    for rail in RAILS:
        feeds, pads = feed_points(layout["straps"][rail], layout["die"], origins[rail])
        if not feeds:
            fail(f"no feed point of {rail} lies on its straps at origin {origins[rail]}")
        way = longest_way(binned(layout["points"][rail]), feeds) if arguments.lef else None
        found[rail] = (feeds, pads, way)
    with open(arguments.output, "w") as handle:
        handle.write("# generated by scripts/bump_offsets.py write from the power grid of the routed layout; do not edit\n")
        handle.write(f"# bumps every {BUMP_PITCH:g} um per rail, {PAD_SIZE:g} um pads, {POINTS_PER_STRAP} points on each M9 strap under a pad\n")
        for rail in RAILS:
            feeds, pads, way = found[rail]
            way_text = f", longest way {way:.1f} um" if way is not None else ""
            handle.write(f"# {rail} grid origin ({origins[rail][0]:g}, {origins[rail][1]:g}) um from the tile's corner: "
                         f"{pads} pads, {len(feeds)} feed points{way_text}\n")
        handle.write("[power]\n")
        for rail in RAILS:
            entries = ", ".join(f'["M9", {x}, {y}]' for x, y in found[rail][0])
            handle.write(f"sources.{rail} = [{entries}]\n")
    print(f"bump_offsets: {len(found['VDD'][0])} VDD and {len(found['VSS'][0])} VSS feed points")


if __name__ == "__main__":
    main()
