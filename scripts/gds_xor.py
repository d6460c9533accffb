#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import multiprocessing
import sys
import time

import klayout.db as db

# metal and via layers of ASAP7 by GDS layer number, as the layer map of the
# kit's technology library gives them (asap7_TechLib.layermap in the PDK's
# cdslib/asap7_TechLib_10). every datatype of these numbers counts as metal.
METAL_LAYERS = {
    19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
    21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9",
}


class CheckError(Exception):
    pass


def read_layer_map(path):
    names = collections.defaultdict(list)
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                    raise CheckError(f"layer map {path}: cannot parse line '{line.strip()}'")
                names[(int(fields[2]), int(fields[3]))].append(f"{fields[0]} {fields[1]}")
    except OSError as error:
        raise CheckError(f"cannot read the layer map: {error}")
    if not names:
        raise CheckError(f"layer map {path} holds no layers")
    return {key: "/".join(value) for key, value in names.items()}


def check_metal_numbers(names):
    for number, metal in METAL_LAYERS.items():
        drawn = names.get((number, 0), "")
        if drawn.split(" ")[0] != metal:
            raise CheckError(f"the layer map gives {number}/0 as '{drawn}', not {metal}")


def read_layout(label, path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {label} ({path}): {error}")
    return layout


def top_cell(label, layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise CheckError(f"{label} has no cell {name}")
    if not cell.is_top():
        raise CheckError(f"{label}: cell {name} is placed inside another cell")
    others = [other.name for other in layout.top_cells() if other.name != name]
    if others:
        raise CheckError(f"{label} has top cells beside {name}: {' '.join(others[:5])}")
    return cell


def multiplicities(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def flat_texts(layout, counts, top, layer):
    texts = collections.Counter()
    if not any(True for index in counts for _ in layout.cell(index).shapes(layer).each(db.Shapes.STexts)):
        return texts
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def compare_layer(key):
    number, datatype = key
    shapes = []
    regions = []
    texts = []
    for layout, count, cell in zip(LOADED["layouts"], LOADED["counts"], LOADED["cells"]):
        layer = layout.find_layer(number, datatype)
        if layer is None:
            shapes.append(0)
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        shapes.append(sum(layout.cell(index).shapes(layer).size() * times for index, times in count.items()))
        regions.append(db.Region(cell.begin_shapes_rec(layer), LOADED["store"]))
        texts.append(flat_texts(layout, count, cell, layer))
    xor_area = (regions[0] ^ regions[1]).area()
    text_diff = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return shapes, xor_area, text_diff


# the layouts are read once, and the workers see them through fork
LOADED = {}


def compare(arguments, report):
    names = read_layer_map(arguments.layer_map) if arguments.layer_map else {}
    if names:
        check_metal_numbers(names)

    layouts = [read_layout("A", arguments.a), read_layout("B", arguments.b)]
    cells = [top_cell(label, layout, arguments.top) for label, layout in zip("AB", layouts)]
    if layouts[0].dbu != layouts[1].dbu:
        raise CheckError(f"database units differ: {layouts[0].dbu} um in A, {layouts[1].dbu} um in B")
    dbu = layouts[0].dbu

    dies = [cell.dbbox() for cell in cells]
    report.write(f"die A {dies[0]}\ndie B {dies[1]}\n")
    if dies[0] != dies[1]:
        raise CheckError(f"the dies differ: {dies[0]} in A, {dies[1]} in B")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # deep mode keeps the cells' hierarchy, which makes the XOR about five
    # times faster than flat regions on this layout. it runs on one thread
    # whatever the store is given, so the layers are shared out to processes.
    LOADED["layouts"] = layouts
    LOADED["cells"] = cells
    LOADED["counts"] = [multiplicities(layout, cell) for layout, cell in zip(layouts, cells)]
    LOADED["store"] = db.DeepShapeStore()
    keys = sorted(keys)
    workers = concurrent.futures.ProcessPoolExecutor(arguments.jobs, mp_context=multiprocessing.get_context("fork"))

    report.write(f"\n{'layer':>5} {'type':>4}  {'name':<18} {'class':<6} {'shapes A':>10} {'shapes B':>10} "
                 f"{'XOR um2':>14} {'texts':>6}  result\n")
    other = []
    metal = []
    for (number, datatype), (shapes, xor_area, text_diff) in zip(keys, workers.map(compare_layer, keys)):
        kind = "metal" if number in METAL_LAYERS else "other"
        differs = xor_area > 0 or text_diff > 0
        if not differs:
            result = "same"
        elif kind == "metal":
            result = "differs"
            metal.append(f"{number}/{datatype}")
        else:
            result = "FAIL"
            other.append(f"{number}/{datatype}")
        report.write(f"{number:>5} {datatype:>4}  {names.get((number, datatype), ''):<18} {kind:<6} "
                     f"{shapes[0]:>10} {shapes[1]:>10} {xor_area * dbu * dbu:>14.6f} {text_diff:>6}  {result}\n")
        report.flush()
    workers.shutdown()
    return len(keys), metal, other


def main():
    parser = argparse.ArgumentParser(description="Flat XOR of two GDS files, layer by layer")
    parser.add_argument("a", help="first GDS file (A)")
    parser.add_argument("b", help="second GDS file (B)")
    parser.add_argument("report", help="table to write")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--layer-map", help="the kit's layer map, for layer names")
    parser.add_argument("--jobs", type=int, default=2, help="processes, each on one thread")
    arguments = parser.parse_args()

    start = time.time()
    with open(arguments.report, "w") as report:
        report.write(f"A {arguments.a}\nB {arguments.b}\ntop {arguments.top}\n")
        try:
            count, metal, other = compare(arguments, report)
        except Exception as error:
            line = f"FAIL gds xor: {error}"
            report.write(f"\n{line}\n")
            print(line)
            return 2
        if other:
            line = f"FAIL gds xor: {len(other)} layers outside metal differ ({' '.join(other)})"
        else:
            line = f"PASS gds xor: {count} layers, {len(metal)} metal layers differ, none outside metal"
        report.write(f"\n{line}\ntime {time.time() - start:.1f} s\n")
    print(line)
    if metal:
        print(f"metal layers that differ: {' '.join(metal)}")
    return 1 if other else 0


if __name__ == "__main__":
    sys.exit(main())
