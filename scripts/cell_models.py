#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
CONNECTED = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.', re.M)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_][\w$]*)', re.M)

# The kit's integrated clock gate: transparent while CLK is low, GCLK = CLK & (ENA | SE).
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY READING
def cell_chunks(path, wanted):
    """Yield (name, text) for each wanted cell of one Liberty file."""
    name = None
    lines = []
    with open_text(path) as handle:
        for line in handle:
            match = CELL_LINE.match(line)
            if match:
                if name is not None:
                    yield name, "".join(lines)
                name = match.group(1) if match.group(1) in wanted else None
                lines = [line]
            elif name is not None:
                lines.append(line)
    if name is not None:
        yield name, "".join(lines)


def parse_group(tokens, position):
    """Parse the body of a group after its '{'; return (attributes, groups, next position)."""
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        if token == "\\\n":
            position += 1
            continue
        key = token
        position += 1
        if tokens[position] == ":":
            attributes[key] = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] not in (",", "\\\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner_attributes, inner_groups, position = parse_group(tokens, position + 1)
                groups.append((key, arguments, inner_attributes, inner_groups))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            position += 1
    return attributes, groups, position


def parse_cell(text):
    tokens = TOKEN.findall(text)
    start = tokens.index("{") + 1
    attributes, groups, _ = parse_group(tokens, start)
    return attributes, groups


# EXPRESSIONS
def expression(text, names):
    """Translate a Liberty boolean function into a Verilog expression."""
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|\d+|\S", text):
        if token in ("!", "*", "+", "^", "(", ")", "&", "|"):
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in names:
            out.append(token)
        else:
            raise ValueError(f"cannot translate '{token}' in function '{text}'")
    return " ".join(out)


# MODEL WRITING
def write_model(name, attributes, groups):
    pins = {}
    state = {}
    for kind, arguments, inner, _ in groups:
        if kind == "pin":
            pins[arguments[0]] = inner
        elif kind in ("ff", "latch", "statetable"):
            state = {"kind": kind, "names": arguments, **inner}
    ports = [pin for pin, inner in pins.items() if inner.get("direction") in ("input", "output")]
    inputs = [pin for pin in ports if pins[pin]["direction"] == "input"]
    outputs = [pin for pin in ports if pins[pin]["direction"] == "output"]
    signals = set(inputs)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin};")

    if state.get("kind") in ("ff", "latch"):
        variable, complement = state["names"]
        signals.update((variable, complement))
        lines.append(f"  reg {variable};")
        lines.append(f"  wire {complement} = ~{variable};")
        clear = expression(state["clear"], signals) if "clear" in state else "1'b0"
        preset = expression(state["preset"], signals) if "preset" in state else "1'b0"
        lines.append(f"  wire clear_active = {clear};")
        lines.append(f"  wire preset_active = {preset};")
        # An unknown clear or preset makes the state unknown, so that a floating reset shows.
        lines.append("  wire async_known = (clear_active === 1'b0) && (preset_active === 1'b0);")
        if state["kind"] == "ff":
            clock = expression(state["clocked_on"], signals)
            data = expression(state["next_state"], signals)
            lines.append(f"  wire clock = {clock};")
            lines.append(f"  wire next_value = {data};")
            lines.append("  always @(posedge clock or posedge clear_active or posedge preset_active or negedge async_known)")
            lines.append(f"    if (clear_active === 1'b1) {variable} <= 1'b0;")
            lines.append(f"    else if (preset_active === 1'b1) {variable} <= 1'b1;")
            lines.append(f"    else if (!async_known) {variable} <= 1'bx;")
            lines.append(f"    else if (clock === 1'b1) {variable} <= next_value;")
            lines.append(f"    else if ({variable} !== next_value) {variable} <= 1'bx;")
        else:
            enable = expression(state["enable"], signals)
            data = expression(state["data_in"], signals)
            lines.append(f"  wire enable = {enable};")
            lines.append(f"  wire next_value = {data};")
            lines.append("  always @*")
            lines.append(f"    if (clear_active === 1'b1) {variable} = 1'b0;")
            lines.append(f"    else if (preset_active === 1'b1) {variable} = 1'b1;")
            lines.append(f"    else if (!async_known) {variable} = 1'bx;")
            lines.append(f"    else if (enable === 1'b1) {variable} = next_value;")
            lines.append(f"    else if (enable !== 1'b0 && {variable} !== next_value) {variable} = 1'bx;")
    elif state.get("kind") == "statetable":
        table = " ".join(state.get("table", "").replace("\\", " ").replace(",", " , ").split())
        if state["names"] != ["CLK ENA SE", "IQ"] or table != ICG_TABLE:
            raise ValueError(f"{name}: statetable of unknown form")
        signals.add("IQ")
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append("    if (CLK === 1'b0) IQ = ENA | SE;")
        lines.append("    else if (CLK !== 1'b1 && IQ !== (ENA | SE)) IQ = 1'bx;")
    elif state:
        raise ValueError(f"{name}: state of kind {state.get('kind')} is not modelled")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, signals)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--cell-dir", required=True, help="the kit's folder of Verilog cell models")
    parser.add_argument("--have", nargs="*", default=[], help="model files of the project")
    parser.add_argument("--out", required=True, help="models derived from Liberty")
    parser.add_argument("--list", required=True, help="file list of every model the netlist needs")
    args = parser.parse_args()

    netlist_text = Path(args.netlist).read_text()
    defined_here = set(MODULE.findall(netlist_text))
    used = {master for master, _ in INSTANCE.findall(netlist_text)} - defined_here - {"module"}

    # Project models first, then the kit's Verilog, then Liberty for the rest.
    covered = {}
    for path in args.have:
        for module in MODULE.findall(Path(path).read_text()):
            covered[module] = path
    kit_files = []
    for path in sorted(Path(args.cell_dir).glob("*.v")):
        modules = MODULE.findall(path.read_text())
        needed = [module for module in modules if module in used and module not in covered]
        if needed:
            kit_files.append(str(path))
            for module in modules:
                covered.setdefault(module, str(path))

    wanted = used - set(covered)
    models = {}
    for lib in args.lib:
        for name, text in cell_chunks(lib, wanted - set(models)):
            attributes, groups = parse_cell(text)
            models[name] = write_model(name, attributes, groups)

    # Fill and other cells that no instance connects need only an empty module.
    connected = {master for master, _ in CONNECTED.findall(netlist_text)}
    for name in sorted(wanted - set(models) - connected):
        models[name] = f"module {name} ();\nendmodule\n"

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")

    Path(args.out).write_text(
        f"// Generated by scripts/cell_models.py from the Liberty functions of {len(models)} cells.\n"
        + "`timescale 1ns/1ps\n"
        + "\n".join(models[name] for name in sorted(models)))
    listed = [path for path in args.have] + kit_files + [args.out]
    Path(args.list).write_text("\n".join(listed) + "\n")
    print(f"cell_models: {len(used)} cell types, {len(models)} from Liberty, "
          f"{len(used) - len(models)} from models ({', '.join(kit_files + args.have)})")


if __name__ == "__main__":
    main()
