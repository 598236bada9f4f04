#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# BASE-LAYER CHECK
# Compares the GDS of a revision's base-layer layout (the ECO round) with the GDS of its metal-only ECO layout, layer
# by layer below the first metal, and fails on any difference. The cells, their places and the fill are compared by
# sign-off's frozen check; this check reads the drawn layers that the streamed layouts hold.


class CannotRun(Exception):
    pass


def layer_map(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    found = re.search(r"<lefdef>.*?<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S)
    if not found:
        raise CannotRun(f"{path}: no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", found[1]):
        names[name] = (int(layer), int(datatype))
    return names


def layer_names(path):
    if not path:
        return {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    names = {}
    for label, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*"
                                             r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", text):
        names[(int(layer), int(datatype))] = label
    return names


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path}: no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# Flat shape counts from the number of placements of each cell under the top.
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def flat_counts(layout, counts, index):
    polygons = texts = 0
    for cell_index, count in counts.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        texts += count * cell_texts
        polygons += count * (shapes.size() - cell_texts)
    return polygons, texts


def flat_texts(top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    texts = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def compare_gds(base_path, eco_path, map_path, properties_path, top_name, required, threads, show, out):
    mapped = layer_map(map_path)
    metal = [f"{kind}{level}" for kind in "MV" for level in range(1, 10)]
    missing = [name for name in metal + ["BOUNDARY", "DIEAREA"] + required if name not in mapped]
    if missing:
        raise CannotRun(f"{map_path}: the layer map has no {', '.join(missing)}")
    excluded = {mapped[name][0] for name in metal + ["BOUNDARY", "DIEAREA"]}
    names = layer_names(properties_path)

    start = time.time()
    base, base_top, base_layers = read_gds(base_path, top_name)
    eco, eco_top, eco_layers = read_gds(eco_path, top_name)
    if base.dbu != eco.dbu:
        raise CannotRun(f"the database units differ: {base.dbu} and {eco.dbu}")
    base_counts = placements(base, base_top)
    eco_counts = placements(eco, eco_top)
    out(f"base-layers: read both GDS in {time.time() - start:.1f} s")

    compared = sorted(key for key in set(base_layers) | set(eco_layers) if key[0] not in excluded)
    for name in required:
        if mapped[name] not in base_layers or mapped[name] not in eco_layers:
            raise CannotRun(f"layer {name} {mapped[name][0]}/{mapped[name][1]} is missing from a GDS")

    store = db.DeepShapeStore()
    store.threads = threads
    table = []
    failed = []
    for key in compared:
        layer_start = time.time()
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "unnamed")
        if key not in base_layers or key not in eco_layers:
            present = base_path if key in base_layers else eco_path
            out(f"base-layers: layer {label} ({name}) is present in {present} only")
            if key in base_layers:
                base_flat, eco_flat = flat_counts(base, base_counts, base_layers[key]), ("-", "-")
            else:
                base_flat, eco_flat = ("-", "-"), flat_counts(eco, eco_counts, eco_layers[key])
            table.append((label, name, base_flat, eco_flat, "-", "-", 0.0))
            failed.append(label)
            continue
        base_flat = flat_counts(base, base_counts, base_layers[key])
        eco_flat = flat_counts(eco, eco_counts, eco_layers[key])
        problems = []
        if base_flat != eco_flat:
            problems.append(f"shape counts differ: {base_flat[0]} polygons and {base_flat[1]} texts -> "
                            f"{eco_flat[0]} polygons and {eco_flat[1]} texts")

        difference = db.Region(base_top.begin_shapes_rec(base_layers[key]), store) ^ \
            db.Region(eco_top.begin_shapes_rec(eco_layers[key]), store)
        xor_count = difference.count()
        if xor_count:
            places = []
            for polygon in difference.each():
                box = polygon.bbox()
                places.append(f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f})")
                if len(places) == show:
                    break
            problems.append(f"XOR has {xor_count} polygons, at {' '.join(places)} um")

        # The XOR sees polygons only, so the texts are compared by string and place.
        text_count = 0
        if base_flat[1] or eco_flat[1]:
            base_texts = flat_texts(base_top, base_layers[key])
            eco_texts = flat_texts(eco_top, eco_layers[key])
            only = sorted((base_texts - eco_texts) + (eco_texts - base_texts))
            text_count = len(only)
            if only:
                problems.append(f"{text_count} texts differ, first {only[0][0]} at "
                                f"({only[0][1] * base.dbu:.3f}, {only[0][2] * base.dbu:.3f}) um")

        for problem in problems:
            out(f"base-layers: layer {label} ({name}): {problem}")
        if problems:
            failed.append(label)
        table.append((label, name, base_flat, eco_flat, xor_count, text_count, time.time() - layer_start))

    out(f"base-layers: {len(compared)} layers compared; layer numbers {' '.join(str(number) for number in sorted(excluded))} "
        f"(M1 to M9, V1 to V9, boundary, die area) are left out with every datatype")
    out(f"  {'layer':<7} {'name':<16} {'base polygons':>13} {'eco polygons':>12} {'base texts':>10} {'eco texts':>9} "
        f"{'XOR':>5} {'texts differing':>15} {'time':>6}")
    for label, name, base_flat, eco_flat, xor_count, text_count, seconds in table:
        out(f"  {label:<7} {name[:16]:<16} {base_flat[0]:>13} {eco_flat[0]:>12} {base_flat[1]:>10} {eco_flat[1]:>9} "
            f"{xor_count:>5} {text_count:>15} {seconds:>5.1f}s")
    verdict = "FAIL" if failed else "PASS"
    out(f"base-layers: gds {verdict}: {len(failed)} of {len(compared)} layers differ"
        f"{' (' + ' '.join(failed) + ')' if failed else ''}, {time.time() - start:.0f} s")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer-properties")
    parser.add_argument("--top", default="fbc")
    parser.add_argument("--require", nargs="*", default=["V0", "GATE"])
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--show", type=int, default=5)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    out(f"base-layers: {options.revision}: {options.base_gds} against {options.eco_gds}")
    start = time.time()
    try:
        layers = compare_gds(options.base_gds, options.eco_gds, options.layer_map, options.layer_properties,
                             options.top, options.require, options.threads, options.show, out)
        verdict = "PASS" if layers else "FAIL"
    except CannotRun as error:
        out(f"base-layers: cannot run: {error}")
        verdict = "FAIL"
    out(f"base-layers: {options.revision} {verdict}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
