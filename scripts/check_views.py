#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb < lsb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# RTL PORTS
def rtl_ports(path, module):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\bmodule\s+" + module + r"\b.*?\)\s*;", text, re.S)
    if not match:
        sys.exit(f"check_views: no module {module} in {path}")
    header = match.group(0)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        width = (int(msb), int(lsb)) if msb else None
        for bit in expand(name, width):
            ports[bit] = direction
    return ports


# NETLIST PORTS
def netlist_ports(path, module):
    ports = {}
    inside = False
    for line in open(path):
        if re.match(r"\s*module\s+" + module + r"\b", line):
            inside = True
        elif inside and re.match(r"\s*endmodule", line):
            break
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = (int(msb), int(lsb)) if msb else None
                for bit in expand(name, width):
                    ports[bit] = direction
    return ports


# ABSTRACT
def lef_view(path, module):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if pin:
                pins[pin]["layers"].add(layer)
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin]["rects"].append((layer, rect))
            elif section == "OBS":
                obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# TIMING MODEL
def liberty_pins(path, module):
    pins = {}
    stack = []
    cell = None
    for line in open(path):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cell = name
            if kind == "pin" and cell == module:
                pins[name] = None
            continue
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and stack and stack[-1][0] == "pin" and cell == module:
            pins[stack[-1][1]] = direction.group(1)
        if "}" in line and stack:
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
    return pins


def die_size(path):
    units = None
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and units:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"check_views: no DIEAREA in {path}")


def compare(view, ports, pins, faults):
    for name, direction in sorted(ports.items()):
        if name not in pins:
            faults.append(f"{view}: port {name} is missing")
        elif pins[name] != direction:
            faults.append(f"{view}: port {name} is {pins[name]}, the RTL has {direction}")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{view}: pin {name} is not a port of the RTL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="fbc")
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.module)
    faults = []

    # ABSTRACT PINS AND SIZE
    size, lef_pins, obstructions = lef_view(args.lef, args.module)
    signal_pins = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare("LEF", ports, signal_pins, faults)
    for name, pin in sorted(lef_pins.items()):
        if name in SUPPLY_PINS:
            if pin["use"] != SUPPLY_PINS[name] or not pin["layers"] or not pin["layers"] <= SUPPLY_LAYERS:
                faults.append(f"LEF: supply pin {name} is {pin['use']} on {sorted(pin['layers'])}")
        elif not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS:
            faults.append(f"LEF: pin {name} is on {sorted(pin['layers'])}, outside M1 to M7")
    for name in sorted(set(SUPPLY_PINS) - set(lef_pins)):
        faults.append(f"LEF: supply pin {name} is missing")

    # OBSTRUCTIONS
    # M8 and M9 stay open between the supply straps, and no signal pin is covered on its own layer.
    for layer in sorted(SUPPLY_LAYERS & set(obstructions)):
        faults.append(f"LEF: {len(obstructions[layer])} obstructions on {layer}")
    for layer in sorted(SIGNAL_LAYERS - set(obstructions)):
        faults.append(f"LEF: no obstruction on {layer}")
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["rects"]:
            if any(touches(rect, shape) for shape in obstructions.get(layer, [])):
                faults.append(f"LEF: pin {name} touches an obstruction on {layer}")
    die = die_size(args.def_file)
    if size is None:
        faults.append("LEF: no SIZE")
    elif any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        faults.append(f"LEF: size {size[0]} x {size[1]} um, the die is {die[0]} x {die[1]} um")

    # TIMING MODELS AND NETLIST
    for path in args.lib:
        compare(path, ports, liberty_pins(path, args.module), faults)
    compare("netlist", ports, netlist_ports(args.netlist, args.module), faults)

    for fault in faults:
        print(f"check_views: {fault}")
    views = 2 + len(args.lib)
    print(f"check_views: {len(ports)} ports of the RTL against {views} views, die {die[0]} x {die[1]} um, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
