#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

BLOCKED_METALS = [f"M{n}" for n in range(1, 8)]
BLOCKED_CUTS = [f"V{n}" for n in range(1, 7)]
OPEN_METALS = ["M8", "M9"]
SUPPLY_NETS = ["VDD", "VSS"]

# A pin notch reaches 0.2 um past the pin on every side. The obstruction counts as wide metal, which needs 72 nm
# to a wire on M4 to M7, and a wire that ends in the pin also needs its end-of-line keep-out of 48 nm beyond it.
NOTCH_MARGIN = 0.2

# Notches closer than this are joined, so that no sliver of obstruction stands between two pins.
NOTCH_JOIN = 0.2


def fail(message):
    sys.exit(f"abstract_obstructions: {message}")


def box(units, values):
    x0, y0, x1, y1 = (round(float(value) * units) for value in values)
    return kdb.Box(x0, y0, x1, y1)


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def rect_lines(region, units, indent):
    lines = []
    for polygon in region.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            fail(f"obstruction shape {polygon} is not a rectangle")
        shape = polygon.bbox()
        corners = " ".join(microns(value, units) for value in (shape.left, shape.bottom, shape.right, shape.top))
        lines.append(f"{indent}RECT  {corners} ;\n")
    return sorted(lines, key=lambda line: [float(word) for word in line.split()[1:5]])


# SIGNAL WIRES ON THE OPEN LAYERS
# A top may route over the block on M8 and M9, so no signal wire of the block may use them.
def signal_wires_on(def_path, layers):
    found = []
    inside = False
    net = None
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if any(layer in words for layer in layers):
                found.append(net)
    if not inside:
        fail(f"no NETS section in {def_path}")
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--notch-margin", type=float, default=NOTCH_MARGIN)
    args = parser.parse_args()

    lines = open(args.lef).readlines()
    text = "".join(lines)
    units_match = re.search(r"DATABASE MICRONS (\d+)", text)
    size_match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not units_match or not size_match:
        fail(f"no units or size in {args.lef}")
    units = int(units_match.group(1))
    die = box(units, (0, 0, size_match.group(1), size_match.group(2)))

    wires = signal_wires_on(args.def_file, OPEN_METALS)
    if wires:
        fail(f"{len(wires)} signal nets have wires on {' and '.join(OPEN_METALS)}, first {wires[0]}")

    # SUPPLY STRAPS
    straps = {net: {layer: kdb.Region() for layer in OPEN_METALS} for net in SUPPLY_NETS}
    for line in open(args.straps):
        net, layer, *corners = line.split()
        if net not in straps or layer not in OPEN_METALS:
            fail(f"{net} has a shape on {layer}, which is not a supply strap")
        straps[net][layer].insert(kdb.Box(*(int(value) for value in corners)))
    for net in SUPPLY_NETS:
        for layer in OPEN_METALS:
            if straps[net][layer].is_empty():
                fail(f"{net} has no strap on {layer}")

    # SIGNAL PINS
    pins = {layer: kdb.Region() for layer in BLOCKED_METALS}
    pin = None
    use = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use == "SIGNAL":
            if layer not in pins:
                fail(f"pin {pin} is on {layer}, outside {BLOCKED_METALS[0]} to {BLOCKED_METALS[-1]}")
            pins[layer].insert(box(units, words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

    # OBSTRUCTIONS
    margin = round(args.notch_margin * units)
    join = round(NOTCH_JOIN * units) // 2
    obstructions = {}
    for layer in BLOCKED_METALS:
        notches = pins[layer].sized(margin).merged().sized(join).sized(-join) & kdb.Region(die)
        obstructions[layer] = kdb.Region(die) - notches
    for layer in BLOCKED_CUTS:
        obstructions[layer] = kdb.Region(die)

    # REWRITE
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in SUPPLY_NETS:
            net = words[1]
            while lines[index].split()[:1] != ["PORT"]:
                out.append(lines[index])
                index += 1
            out.append(lines[index])
            index += 1
            while lines[index].split()[:1] != ["END"]:
                index += 1
            for layer in OPEN_METALS:
                out.append(f"      LAYER {layer} ;\n")
                out.extend(rect_lines(straps[net][layer], units, "        "))
            continue
        if words == ["OBS"]:
            kept = []
            index += 1
            layer = None
            while lines[index].split() != ["END"]:
                obs_words = lines[index].replace(";", " ").split()
                if obs_words[0] == "LAYER":
                    layer = obs_words[1]
                if layer not in BLOCKED_METALS + BLOCKED_CUTS + OPEN_METALS:
                    kept.append(lines[index])
                index += 1
            out.append(line)
            out.extend(kept)
            for layer in BLOCKED_METALS + BLOCKED_CUTS:
                out.append(f"    LAYER {layer} ;\n")
                out.extend(rect_lines(obstructions[layer], units, "     "))
            continue
        out.append(line)
        index += 1

    if not any(line.split() == ["OBS"] for line in out):
        fail(f"no OBS section in {args.lef}")
    with open(args.out, "w") as handle:
        handle.writelines(out)

    for layer in BLOCKED_METALS:
        blocked = obstructions[layer].area() / die.area()
        print(f"abstract_obstructions: {layer} {len(rect_lines(obstructions[layer], units, ''))} rectangles, "
              f"{blocked:.4%} of the die blocked, {pins[layer].count()} pins")
    for net in SUPPLY_NETS:
        counts = ", ".join(f"{straps[net][layer].merged().count()} on {layer}" for layer in OPEN_METALS)
        print(f"abstract_obstructions: {net} straps {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
