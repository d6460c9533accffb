#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# GDS numbers of the kit's layer map (asap7_TechLib.layermap)
ACTIVE = (11, 0)
M3 = (30, 0)

SITE_WIDTH = 0.054
LOGIC_CELL = re.compile(r"^(?!FILLER|DECAP|TAPCELL).*_ASAP7_75t_(R|L|SL)$")


def move_one_cell(layout, top):
    candidates = []
    for instance in top.each_inst():
        if instance.is_regular_array() or not LOGIC_CELL.match(instance.cell.name):
            continue
        position = instance.trans.disp
        candidates.append((position.y, position.x, instance))
    if not candidates:
        raise SystemExit("no standard-cell instance in the top cell")
    y, x, instance = min(candidates, key=lambda entry: entry[:2])
    step = round(SITE_WIDTH / layout.dbu)
    instance.transform(db.Trans(step, 0))
    print(f"moved {instance.cell.name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by one site ({SITE_WIDTH} um)")


def add_box(layout, top, layer, box):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(*box))
    print(f"added a {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um box on {layer[0]}/{layer[1]} at ({box[0]}, {box[1]}) um")


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS file with a planted layout change")
    parser.add_argument("source", help="GDS file to copy")
    parser.add_argument("target", help="GDS file to write")
    parser.add_argument("--top", default="nse_engine")
    parser.add_argument("--extra-m3-only", action="store_true",
                        help="add one M3 shape and nothing else, a change that a metal-only revision may make")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"{arguments.source} has no cell {arguments.top}")

    # both shapes lie in the pin margin outside the core, where no cell or
    # wire reaches
    if arguments.extra_m3_only:
        add_box(layout, top, M3, (1.0, 1.0, 1.2, 1.024))
    else:
        move_one_cell(layout, top)
        add_box(layout, top, ACTIVE, (0.5, 0.5, 0.6, 0.6))
    layout.write(arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
