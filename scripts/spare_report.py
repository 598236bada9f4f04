#!/usr/bin/env python3
import argparse
import re
import sys
import time

SPARE = re.compile(r"^(spare_c\d+_r\d+)_([a-z0-9]+?)(?:_(\d+))?$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN_LIST = re.compile(r"(\s*\(\s*\S+\s+\S+\s*\))*\s*")
TIE_FUNCTIONS = ("tielo", "tiehi")


class Unreadable(Exception):
    pass


# LIBRARY
def read_lef(paths, macros):
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and macro["pins"].get(words[1]) is pin:
                        pin = None
                    elif words[1] in macros and macros[words[1]] is macro:
                        macro = None
                        pin = None


def read_mix(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set mix \{(.*?)\}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no mix list")
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise Unreadable(f"{path}: the mix list is not in threes")
    mix = {}
    for index in range(0, len(words), 3):
        function, cell, count = words[index:index + 3]
        mix[function] = (cell + "_ASAP7_75t_L", int(count))
    for function in TIE_FUNCTIONS:
        tie = re.search(r"\[list %s (\S+) (\d+)\]" % function, text)
        if not tie:
            raise Unreadable(f"{path}: no {function} cell")
        mix[function] = (tie.group(1) + "_ASAP7_75t_L", int(tie.group(2)))
    return mix


# LAYOUT
def header_count(line, section):
    match = re.match(r"^%s (\d+) ;" % section, line)
    if not match:
        raise Unreadable(f"cannot read: {line.strip()}")
    return int(match.group(1))


def statements(handle, section):
    pending = []
    for line in handle:
        if line.startswith("END " + section):
            if pending:
                raise Unreadable(f"{section} ends inside: {' '.join(pending)[:120]}")
            return
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield pending
            pending = []
    raise Unreadable(f"no END {section}")


def read_def(path, macros):
    units = None
    components = {}
    connections = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                expected = header_count(line, "COMPONENTS")
                for lines in statements(handle, "COMPONENTS"):
                    text = " ".join(" ".join(lines).split())
                    words = text.split()
                    if len(words) < 4 or words[0] != "-" or not text.endswith(";"):
                        raise Unreadable(f"cannot read component: {text[:120]}")
                    name, master = words[1], words[2]
                    if master not in macros:
                        raise Unreadable(f"component {name}: no LEF macro {master}")
                    place = PLACEMENT.search(text)
                    if place:
                        components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
                    elif "+ UNPLACED" in text or "+" not in text:
                        components[name] = (master, None, None, None)
                    else:
                        raise Unreadable(f"cannot read placement: {text[:120]}")
                sections.add("COMPONENTS")
                if len(components) != expected:
                    raise Unreadable(f"COMPONENTS names {expected}, read {len(components)}")
            elif line.startswith("NETS "):
                expected = header_count(line, "NETS")
                nets = 0
                for lines in statements(handle, "NETS"):
                    nets += 1
                    head = lines[0].split()
                    if len(head) < 2 or head[0] != "-":
                        raise Unreadable(f"cannot read net: {lines[0].strip()[:120]}")
                    net = head[1]
                    rest = lines[0].split(None, 2)[2] if len(head) > 2 else ""
                    for text in [rest] + lines[1:]:
                        pins, plus, _ = text.partition("+")
                        pins = pins.strip()
                        ending = pins.endswith(";")
                        pins = pins.rstrip(";")
                        if not PIN_LIST.fullmatch(pins):
                            raise Unreadable(f"cannot read pins of net {net}: {text.strip()[:120]}")
                        for inst, pin in PIN_PAIR.findall(pins):
                            if inst == "PIN":
                                continue
                            if inst not in components:
                                raise Unreadable(f"net {net} names no component {inst}")
                            if inst.startswith("spare_"):
                                connections[(inst, pin)] = net
                        if plus or ending:
                            break
                sections.add("NETS")
                if nets != expected:
                    raise Unreadable(f"NETS names {expected}, read {nets}")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise Unreadable(f"no {section} section")
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    return units, components, connections


# GEOMETRY
def centre(macro, x, y, orient, units):
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


def reach(cells, spares, bin_size):
    if not spares:
        return None, None
    worst = -1.0
    worst_cell = None
    for (xmin, ymin, xmax, ymax), members in cells:
        bounds = []
        for sx, sy, _ in spares:
            low = max(0.0, xmin - sx, sx - xmax) + max(0.0, ymin - sy, sy - ymax)
            high = max(abs(xmin - sx), abs(xmax - sx)) + max(abs(ymin - sy), abs(ymax - sy))
            bounds.append((low, high, sx, sy))
        limit = min(high for _, high, _, _ in bounds)
        if limit <= worst:
            continue
        near = [(sx, sy) for low, _, sx, sy in bounds if low <= limit]
        for x, y, name in members:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in near)
            if distance > worst:
                worst = distance
                worst_cell = name
    return worst, worst_cell


def bins_of(points, size):
    table = {}
    for x, y, name in points:
        table.setdefault((int(x // size), int(y // size)), []).append((x, y, name))
    result = []
    for members in table.values():
        xs = [x for x, _, _ in members]
        ys = [y for _, y, _ in members]
        result.append(((min(xs), min(ys), max(xs), max(ys)), members))
    return result


# POWER
def read_power(path):
    leakage = {}
    number = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
    row = re.compile(r"^\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\S+)\s*$" % (number, number, number, number))
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                leakage[match.group(5)] = float(match.group(3))
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True, help="the spare stage script, which holds the mix")
    parser.add_argument("--groups", required=True, help="the group list that the spare stage wrote")
    parser.add_argument("--power", required=True, help="the timer's power report of the spare cells")
    parser.add_argument("--placed", help="the DEF that the spare stage wrote; every spare must keep its master, place "
                        "and orientation from it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach-limit", type=float, default=25.0, help="um")
    parser.add_argument("--area-min", type=float, default=1.0, help="percent of the standard-cell area")
    parser.add_argument("--area-max", type=float, default=3.0, help="percent of the standard-cell area")
    args = parser.parse_args()

    start = time.time()
    faults = []
    lines = [f"Spare cells of {args.layout}", ""]
    try:
        macros = {}
        read_lef(args.lef, macros)
        mix = read_mix(args.mix)
        with open(args.groups) as handle:
            listed = [line.split()[0] for line in handle if line.strip()]
        units, components, connections = read_def(args.layout, macros)
        leakage = read_power(args.power)
        placed = read_def(args.placed, macros)[1] if args.placed else None
    except (OSError, Unreadable, ValueError, IndexError) as error:
        sys.exit(f"spare_report: FAIL, {error}")

    # PLACES
    # No stage after the spare stage may move, resize or remove a spare.
    if placed is not None:
        first = {name: value for name, value in placed.items() if name.startswith("spare_")}
        last = {name: value for name, value in components.items() if name.startswith("spare_")}
        if not first:
            faults.append(f"no spare cells in {args.placed}")
        for name in sorted(set(first) | set(last)):
            if first.get(name) != last.get(name):
                faults.append(f"{name} is {last.get(name)} in the layout and {first.get(name)} after the spare stage")
        lines.append(f"places                {len(first)} spares compared with {args.placed}")

    # CELLS
    groups = {}
    spares = {}
    std_area = 0.0
    std_cells = []
    skipped = {"fillers": 0, "taps": 0, "unplaced": 0}
    for name, (master, x, y, orient) in components.items():
        macro = macros[master]
        kind = macro["class"]
        if not kind.startswith("CORE"):
            continue
        if kind == "CORE SPACER":
            skipped["fillers"] += 1
            continue
        if kind == "CORE WELLTAP":
            skipped["taps"] += 1
            continue
        if x is None:
            skipped["unplaced"] += 1
            if name.startswith("spare_"):
                faults.append(f"spare {name} is not placed")
            continue
        if macro["size"] is None:
            faults.append(f"LEF macro {master} has no size")
            continue
        std_area += macro["size"][0] * macro["size"][1]
        cx, cy = centre(macro, x, y, orient, units)
        if not name.startswith("spare_"):
            std_cells.append((cx, cy, name))
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in mix:
            faults.append(f"cannot read spare name {name}")
            continue
        group, function = match.group(1), match.group(2)
        if master != mix[function][0]:
            faults.append(f"{name} is {master}, the mix names {mix[function][0]}")
        groups.setdefault(group, {}).setdefault(function, []).append(name)
        spares[name] = {"group": group, "function": function, "master": master, "x": cx, "y": cy}

    if not spares:
        sys.exit(f"spare_report: FAIL, no spare cells in {args.layout}")

    # TAKEN
    # Every input of a spare must be on a net: a free spare's on its group's tie nets. An open input is a fault.
    open_inputs = {}
    for name, spare in spares.items():
        ties = {spare["group"] + "_lo", spare["group"] + "_hi"}
        taken = False
        for pin, info in macros[spare["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = connections.get((name, pin))
            if spare["function"] in TIE_FUNCTIONS:
                own = spare["group"] + ("_lo" if spare["function"] == "tielo" else "_hi")
                taken = taken or net != own
            elif info["direction"] == "OUTPUT":
                taken = taken or net is not None
            elif net is None:
                open_inputs.setdefault(f"{spare['function']} {pin}", []).append(name)
            elif net not in ties:
                taken = True
        spare["taken"] = taken

    # GROUPS
    for group in listed:
        if group not in groups:
            faults.append(f"group {group} of {args.groups} has no spare cells in the layout")
    for group in sorted(set(groups) - set(listed)):
        faults.append(f"group {group} is not in {args.groups}")
    for group, functions in sorted(groups.items()):
        missing = [function for function in mix if function not in functions]
        if missing:
            faults.append(f"group {group} lacks {' '.join(missing)}")

    # AREA
    spare_area = sum(macros[spare["master"]]["size"][0] * macros[spare["master"]]["size"][1]
                     for spare in spares.values())
    share = 100.0 * spare_area / std_area
    lines.append(f"groups                {len(groups)} ({len(listed)} listed by the spare stage)")
    lines.append(f"spare cells           {len(spares)}")
    lines.append("")
    lines.append(f"  {'function':10s}{'master':24s}{'cells':>6s}{'taken':>7s}{'free':>6s}")
    for function, (master, _) in mix.items():
        names = [name for name, spare in spares.items() if spare["function"] == function]
        taken = sum(spares[name]["taken"] for name in names)
        lines.append(f"  {function:10s}{master:24s}{len(names):6d}{taken:7d}{len(names) - taken:6d}")
    lines.append("")
    lines.append(f"spare area            {spare_area:.2f} um2, {share:.2f}% of {std_area:.2f} um2 of standard cells")
    lines.append("                      (every placed core cell, spares included; fillers, decaps and taps not")
    lines.append(f"                      counted: {skipped['fillers']} fillers and decaps, {skipped['taps']} taps)")
    if skipped["unplaced"]:
        lines.append(f"                      {skipped['unplaced']} unplaced cells not counted")
    if not args.area_min <= share <= args.area_max:
        faults.append(f"spare area is {share:.2f}% of the standard cells, outside {args.area_min:g}% to {args.area_max:g}%")

    taken = sorted(name for name, spare in spares.items() if spare["taken"])
    lines.append(f"spares taken          {len(taken)} (output connected, or an input off its group's tie nets)")
    for name in taken:
        lines.append(f"                      {name}")
    for key, names in sorted(open_inputs.items()):
        lines.append(f"open inputs           {key}: {len(names)} spares, on no net")
        faults.append(f"{len(names)} {key} inputs are on no net, first {names[0]}")

    # LEAKAGE
    missing = sorted(set(spares) - set(leakage))
    if missing:
        faults.append(f"{len(missing)} spares have no power figure, first {missing[0]}")
    total = sum(leakage.get(name, 0.0) for name in spares)
    lines.append(f"leakage at TT         {total * 1e3:.6f} mW ({total * 1e6:.3f} uW), the timer's report_power on the")
    lines.append("                      spare cells with the TT Liberty; inputs take their tie cells' states")
    if open_inputs:
        lines.append("                      and open inputs the timer's default activity")

    # REACH
    bin_size = 10.0 * units
    cells = bins_of(std_cells, bin_size)
    lines.append("")
    lines.append(f"reach                 largest Manhattan distance from the centre of any of {len(std_cells)} placed")
    lines.append("                      standard cells (fillers, taps and spares excluded) to the centre of the")
    lines.append(f"                      nearest spare of each function, limit {args.reach_limit:g} um for all spares")
    lines.append("")
    lines.append(f"  {'function':10s}{'all um':>8s}  {'farthest cell':40s}{'free um':>8s}  farthest cell")
    for function in mix:
        if function in TIE_FUNCTIONS:
            continue
        every = [(s["x"], s["y"], n) for n, s in spares.items() if s["function"] == function]
        free = [(s["x"], s["y"], n) for n, s in spares.items() if s["function"] == function and not s["taken"]]
        distance, cell = reach(cells, every, bin_size)
        free_distance, free_cell = reach(cells, free, bin_size)
        if distance is None:
            faults.append(f"no {function} spare")
            lines.append(f"  {function:10s}{'none':>8s}")
            continue
        free_text = f"{free_distance / units:8.2f}  {free_cell}" if free_distance is not None else f"{'none':>8s}"
        lines.append(f"  {function:10s}{distance / units:8.2f}  {cell:40s}{free_text}")
        if distance / units > args.reach_limit:
            faults.append(f"{function} reach {distance / units:.2f} um at {cell}, over {args.reach_limit:g} um")

    lines.append("")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"spare_report: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'} "
                 f"in {time.time() - start:.1f} s")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
