#!/usr/bin/env python3
import argparse
import re
import sys

SHARED_PORTS = ("clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "scan_en", "scan_mode")
SUPPLY_PINS = ("VDD", "VSS")
CLOCK_PORTS = ("clk_core", "clk_fabric")
PIN_SLEW = 40.0


# ABSTRACT PINS
def abstract_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:1] == ["DIRECTION"]:
            if pin in SUPPLY_PINS:
                pins[pin] = "supply"
                continue
            if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT"):
                sys.exit(f"top_four: {path}:{number}: pin {pin} has no input or output direction")
            pins[pin] = words[1].lower()
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
    if not pins:
        sys.exit(f"top_four: no pins of {macro} in {path}")
    return pins


# BUSES
def group_buses(pins):
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin) or re.fullmatch(r"(\w+)()", pin)
        if not match:
            sys.exit(f"top_four: pin name {pin} is neither a scalar nor a bus bit")
        name, bit = match.groups()
        entry = buses.setdefault(name, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            sys.exit(f"top_four: bus {name} mixes directions")
        if bit:
            entry["bits"].append(int(bit))
    for name, entry in buses.items():
        bits = sorted(entry["bits"])
        if bits and bits != list(range(len(bits))):
            sys.exit(f"top_four: bus {name} has gaps")
        entry["width"] = len(bits)
    return buses


def declaration(direction, width, name):
    return f"  {direction} {'[' + str(width - 1) + ':0] ' if width else ''}{name};"


# NETLIST
def write_netlist(buses, macro, top, count, output):
    lines = []
    ports = []
    declarations = []
    for name in SHARED_PORTS:
        if name not in buses:
            sys.exit(f"top_four: the abstract has no shared port {name}")
        ports.append(name)
        declarations.append(declaration(buses[name]["direction"], buses[name]["width"], name))
    for index in range(count):
        for name, entry in buses.items():
            if name in SHARED_PORTS:
                continue
            ports.append(f"{name}_{index}")
            declarations.append(declaration(entry["direction"], entry["width"], f"{name}_{index}"))

    lines.append(f"module {top} (")
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    lines.extend(declarations)
    for index in range(count):
        connections = []
        for name in buses:
            net = name if name in SHARED_PORTS else f"{name}_{index}"
            connections.append(f"    .{name}({net})")
        lines.append("")
        lines.append(f"  {macro} u_{macro}_{index} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(ports)


# CLOCK INSERTION
# The latest rise of each clock tree at a 40 ps pin slew, which the block's own clock port driver gave it.
def clock_insertion(path, output):
    text = open(path).read()
    lines = []
    for clock in CLOCK_PORTS:
        pin = re.search(r'\n    pin\("' + clock + r'"\) \{(.*?)\n    \}', text, re.S)
        if not pin:
            sys.exit(f"top_four: no pin {clock} in {path}")
        arc = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]*)\"\)",
                        pin.group(1))
        if not arc:
            sys.exit(f"top_four: no max_clock_tree_path rise table on {clock} in {path}")
        template = re.search(r"lu_table_template\(" + arc.group(1) + r"\) \{\s*variable_1 : \w+;\s*"
                             r"index_1\(\"([^\"]*)\"\)", text)
        if not template:
            sys.exit(f"top_four: no template {arc.group(1)} in {path}")
        slews = [float(value) for value in template.group(1).split(",")]
        delays = [float(value) for value in arc.group(2).split(",")]
        if len(slews) != len(delays) or PIN_SLEW not in slews:
            sys.exit(f"top_four: the {clock} tree table in {path} has no entry at {PIN_SLEW} ps")
        lines.append(f"set ::block_insertion({clock}) {delays[slews.index(PIN_SLEW)]}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# GRADE
# The block's functional constraints as the views wrote them must hold the core period and budgets that the top is
# timed at, so that the views of one speed grade are never timed at the other's.
GRADE_VALUES = (
    ("core period", r"create_clock -name clk_core -period ([\d.]+) \[get_ports \{clk_core\}\]"),
    ("pix_valid input delay", r"set_input_delay ([\d.]+) -clock \[get_clocks \{clk_core\}\] -max -add_delay "
                              r"\[get_ports \{pix_valid\}\]"),
    ("pix_ready output delay", r"set_output_delay ([\d.]+) -clock \[get_clocks \{clk_core\}\] -max -add_delay "
                               r"\[get_ports \{pix_ready\}\]"),
    ("scan_in[1] input delay", r"set_input_delay ([\d.]+) -clock \[get_clocks \{clk_core\}\] -max -add_delay "
                               r"\[get_ports \{scan_in\[1\]\}\]"),
    ("scan_out[1] output delay", r"set_output_delay ([\d.]+) -clock \[get_clocks \{clk_core\}\] -max -add_delay "
                                 r"\[get_ports \{scan_out\[1\]\}\]"),
    ("reset pin bound", r"set_max_delay -ignore_clock_latency -from \[list \[get_ports \{rst_core_n\}\] "
                        r"\[get_ports \{rst_fabric_n\}\]\] ([\d.]+)"),
)


def check_grade(path, period, pixel_delay, scan_delay):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    expected = (period, pixel_delay, pixel_delay, scan_delay, scan_delay, period)
    for (name, pattern), value in zip(GRADE_VALUES, expected):
        found = re.findall(pattern, text)
        if len(found) != 1:
            sys.exit(f"top_four: {len(found)} lines with the {name} in {path}, not one")
        if float(found[0]) != value:
            sys.exit(f"top_four: the {name} in {path} is {float(found[0]):g} ps, the top is timed at {value:g} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fbc")
    parser.add_argument("--top", default="fbc_four")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--output", required=True)
    parser.add_argument("--model")
    parser.add_argument("--insertion-output")
    parser.add_argument("--constraints")
    parser.add_argument("--core-period", type=float)
    parser.add_argument("--pixel-delay", type=float)
    parser.add_argument("--scan-delay", type=float)
    args = parser.parse_args()

    if args.constraints:
        if None in (args.core_period, args.pixel_delay, args.scan_delay):
            sys.exit("top_four: --constraints needs --core-period, --pixel-delay and --scan-delay")
        check_grade(args.constraints, args.core_period, args.pixel_delay, args.scan_delay)

    pins = abstract_pins(args.lef, args.macro)
    missing = [pin for pin in SUPPLY_PINS if pin not in pins]
    if missing:
        sys.exit(f"top_four: the abstract has no supply pin {' '.join(missing)}")
    buses = group_buses({pin: direction for pin, direction in pins.items() if pin not in SUPPLY_PINS})
    port_count = write_netlist(buses, args.macro, args.top, args.instances, args.output)
    if args.model and args.insertion_output:
        clock_insertion(args.model, args.insertion_output)
    print(f"top_four: {args.instances} instances of {args.macro}, {len(pins) - len(SUPPLY_PINS)} signal pins each, "
          f"{port_count} top ports in {args.output}")


if __name__ == "__main__":
    main()
