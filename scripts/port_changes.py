#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import subprocess
import sys

REVISIONS = ("base", "final")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
GROUP_ORDER = ("pix_data", "pix_type", "pix_valid", "pix_first", "pix_last", "pix_ready", "m_axis_tdata",
               "m_axis_tvalid", "m_axis_tlast", "m_axis_tready", "scan_in", "scan_out", "scan_en", "scan_mode",
               "rst_core_n", "rst_fabric_n", "clk_core", "clk_fabric")
KIND_ORDER = ("setup", "hold", "recovery", "removal", "output, late", "output, early", "pin capacitance")
RESETS = ("rst_core_n", "rst_fabric_n")
IGNORED_CHECKS = ("min_pulse_width", "minimum_period")
OUTPUT_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
CLOCK_NAMES = {"clk_core": "core", "clk_fabric": "fabric"}
SUMMARY_COUNT = 4


class ModelError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{source}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token[0] == "\\"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def parse_liberty(text, source):
    tokens = tokenize(text, source)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens):
            raise ModelError(f"{source}: ends where {value!r} was expected")
        token, line = tokens[index]
        if token != value:
            raise ModelError(f"{source}:{line}: found {token!r} where {value!r} was expected")
        index += 1

    def statements(parent):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            index += 1
            if index >= len(tokens):
                raise ModelError(f"{source}:{line}: ends after {name!r}")
            separator = tokens[index][0]
            if separator == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] not in (";", "}"):
                    words.append(unquote(tokens[index][0]))
                    index += 1
                expect(";")
                parent.attributes[name] = " ".join(words)
            elif separator == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(unquote(tokens[index][0]))
                    index += 1
                expect(")")
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    group = Group(name, args, line)
                    statements(group)
                    expect("}")
                    parent.groups.append(group)
                else:
                    expect(";")
                    parent.complex.setdefault(name, []).append(args)
            else:
                raise ModelError(f"{source}:{line}: {name!r} is followed by {separator!r}")

    top = Group("", [], 0)
    statements(top)
    if index != len(tokens):
        raise ModelError(f"{source}:{tokens[index][1]}: unmatched '}}'")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{source}: holds {len(libraries)} library groups, not one")
    return libraries[0]


# TABLE LOOKUP
def numbers(text, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise ModelError(f"{where}: a table holds a word that is no number") from None


def segment(axis, value, where):
    if any(later <= earlier for earlier, later in zip(axis, axis[1:])):
        raise ModelError(f"{where}: the index {axis} does not rise")
    if value < axis[0] or value > axis[-1]:
        raise ModelError(f"{where}: {value:g} lies outside the index {axis[0]:g} to {axis[-1]:g}")
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


class Model:
    def __init__(self, library, source):
        self.source = source
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.name()] = template
        cells = library.children("cell")
        if len(cells) != 1:
            raise ModelError(f"{source}: holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.add_pin(group)
            elif group.kind == "bus":
                bits = group.children("pin")
                if not bits:
                    raise ModelError(f"{source}:{group.line}: bus {group.name()} has no bit pins")
                for bit in bits:
                    if "direction" not in bit.attributes:
                        bit.attributes["direction"] = group.attributes.get("direction", "")
                    self.add_pin(bit)

    def add_pin(self, group):
        for name in group.args:
            if name in self.pins:
                raise ModelError(f"{self.source}:{group.line}: pin {name} appears twice")
            self.pins[name] = group

    def lookup(self, table, point):
        where = f"{self.source}:{table.line}"
        template_name = table.name()
        rows = [numbers(text, where) for text in table.complex.get("values", [[]])[0]]
        if not rows:
            raise ModelError(f"{where}: table {table.kind} has no values")
        if template_name == "scalar":
            if len(rows) != 1 or len(rows[0]) != 1:
                raise ModelError(f"{where}: a scalar table holds more than one value")
            return rows[0][0]
        template = self.templates.get(template_name)
        if template is None:
            raise ModelError(f"{where}: no template {template_name}")
        if "variable_3" in template.attributes:
            raise ModelError(f"{where}: template {template_name} has three variables")
        axes = []
        for number in ("1", "2"):
            variable = template.attributes.get("variable_" + number)
            if variable is None:
                continue
            if variable not in point:
                raise ModelError(f"{where}: no value is given for {variable}")
            index = table.complex.get("index_" + number) or template.complex.get("index_" + number)
            if not index:
                raise ModelError(f"{where}: no index_{number} for {template_name}")
            axes.append((numbers(",".join(index[0]), where), point[variable]))
        if not axes:
            raise ModelError(f"{where}: template {template_name} has no variable")
        if len(axes) == 1:
            axis, value = axes[0]
            if len(rows) != 1 or len(rows[0]) != len(axis):
                raise ModelError(f"{where}: {sum(map(len, rows))} values for an index of {len(axis)}")
            lower, upper, fraction = segment(axis, value, where)
            return rows[0][lower] + fraction * (rows[0][upper] - rows[0][lower])
        (first, first_value), (second, second_value) = axes
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise ModelError(f"{where}: the values are not {len(first)} rows of {len(second)}")
        row_low, row_high, row_fraction = segment(first, first_value, where)
        column_low, column_high, column_fraction = segment(second, second_value, where)

        def along(row):
            return row[column_low] + column_fraction * (row[column_high] - row[column_low])

        low = along(rows[row_low])
        high = along(rows[row_high])
        return low + row_fraction * (high - low)

    def tables(self, timing, kinds, point):
        values = [self.lookup(table, point) for table in timing.groups if table.kind in kinds]
        if not values:
            raise ModelError(f"{self.source}:{timing.line}: timing group has none of {', '.join(kinds)}")
        return values


# ARCS
def group_of(port):
    return port.split("[", 1)[0]


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def read_arcs(model, conditions):
    clock_slew, data_slew, load = conditions
    check_point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    output_point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    tree_point = {"input_net_transition": clock_slew}
    arcs = {}
    clocks = {}

    def record(port, kind, clock, value):
        arcs.setdefault((group_of(port), kind, clock), {})[port] = value

    for port, pin in model.pins.items():
        direction = pin.attributes.get("direction", "")
        is_clock = pin.attributes.get("clock", "false") == "true"
        where = f"{model.source}:{pin.line}"
        if direction == "input":
            if "capacitance" not in pin.attributes:
                raise ModelError(f"{where}: input {port} has no capacitance")
            capacitance = float(pin.attributes["capacitance"])
            if is_clock:
                clocks.setdefault(port, {})["capacitance"] = capacitance
            else:
                record(port, "pin capacitance", "", capacitance)
        late = {}
        early = {}
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            # Every register of the block is clocked on the rising edge, so the sinks are read from the rise
            # arcs alone.
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                values = model.tables(timing, ("cell_rise",), tree_point)
                tree = clocks.setdefault(port, {})
                if timing_type == "min_clock_tree_path":
                    tree["earliest"] = min(values + [tree.get("earliest", math.inf)])
                else:
                    tree["latest"] = max(values + [tree.get("latest", -math.inf)])
                continue
            if timing_type in IGNORED_CHECKS:
                continue
            if not related or len(related.split()) != 1:
                raise ModelError(f"{model.source}:{timing.line}: {port} has a {timing_type} arc "
                                 f"without a single related pin")
            if re.match(r"(setup|recovery|hold|removal)_(rising|falling)$", timing_type):
                check = timing_type.split("_")[0]
                if group_of(port) in RESETS:
                    check = {"setup": "recovery", "hold": "removal"}.get(check, check)
                value = max(model.tables(timing, ("rise_constraint", "fall_constraint"), check_point))
                record(port, check, related, value)
            elif timing_type in OUTPUT_TYPES and direction in ("output", "inout"):
                values = model.tables(timing, ("cell_rise", "cell_fall"), output_point)
                side = early if "sdf_cond" in timing.attributes else late
                if related in side:
                    raise ModelError(f"{model.source}:{timing.line}: {port} has two "
                                     f"{'early' if side is early else 'late'} arcs from {related}")
                side[related] = values
            else:
                raise ModelError(f"{model.source}:{timing.line}: {port} has a {timing_type} arc "
                                 f"that this report does not know")
        # The layout tool writes the early times into the groups with an sdf_cond. Without one, the single
        # group holds both.
        for related, values in late.items():
            record(port, "output, late", related, max(values))
            record(port, "output, early", related, min(early.get(related, values)))
        for related in early:
            if related not in late:
                raise ModelError(f"{model.source}:{pin.line}: {port} has early arcs from {related} but no late arc")
    for clock, figures in clocks.items():
        if ("earliest" in figures) != ("latest" in figures):
            raise ModelError(f"{model.source}: clock {clock} has only one of the two clock tree path arcs")
    return arcs, clocks


# MODEL SOURCES
def read_text(old_rev, directory, path, root):
    if old_rev:
        result = subprocess.run(["git", "-C", root, "show", f"{old_rev}:{path}"], capture_output=True, text=True)
        if result.returncode != 0:
            raise ModelError(f"git show {old_rev}:{path}: {result.stderr.strip()}")
        return result.stdout, f"{old_rev}:{path}"
    full = os.path.join(directory, path)
    try:
        with open(full) as handle:
            return handle.read(), full
    except (OSError, UnicodeDecodeError) as error:
        raise ModelError(f"{full}: {error}") from None


def load(old_rev, directory, views, revision, corner_file, root, conditions):
    path = f"{views}/{revision}/fbc_{corner_file}.lib"
    text, source = read_text(old_rev, directory, path, root)
    model = Model(parse_liberty(text, source), source)
    ports = {name: pin.attributes.get("direction", "") for name, pin in model.pins.items()}
    return ports, read_arcs(model, conditions)


# FORMATTING
def whole(value):
    return math.floor(value + 0.5)


def number(value, digits):
    if digits == 0:
        return str(whole(value))
    return f"{value:.{digits}f}"


def change(value, digits):
    text = number(value, digits)
    if float(text) == 0:
        return "0" if digits == 0 else f"{0:.{digits}f}"
    return text if text.startswith("-") else "+" + text


def span(values, digits):
    if not values:
        return "none"
    low = number(min(values), digits)
    high = number(max(values), digits)
    return low if len(values) == 1 else f"{low} to {high}"


def delta(old, new, digits):
    if not old or not new:
        return ""
    if len(old) == 1 and len(new) == 1:
        return f"({change(new[0] - old[0], digits)})"
    return f"({change(min(new) - min(old), digits)}, {change(max(new) - max(old), digits)})"


def port_label(group, ports):
    bits = sorted(bit for bit in map(bit_of, ports) if bit is not None)
    if not bits:
        return group
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    text = ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in runs)
    return f"{group}[{text}]"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *[line for row in rows for line in row])]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        for line in row:
            out.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def row_order(key):
    group, kind, clock = key
    rank = GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER)
    return rank, group, KIND_ORDER.index(kind), clock


# REPORT
def corner_table(rows_by_key, corner_cells):
    rows = []
    for first_cells, key in rows_by_key:
        first = list(first_cells)
        second = [""] * len(first)
        for corner, _ in CORNERS:
            old_values, new_values, digits = corner_cells(key, corner)
            first += [span(old_values, digits), span(new_values, digits)]
            second += ["", delta(old_values, new_values, digits)]
        rows.append([first, second] if any(second) else [first])
    return rows


def arc_moves(old_arcs, new_arcs):
    moves = []
    for key in set(old_arcs) & set(new_arcs):
        if key[1] == "pin capacitance":
            continue
        old = list(old_arcs[key].values())
        new = list(new_arcs[key].values())
        ports = set(old_arcs[key]) | set(new_arcs[key])
        if len(old) == 1 and len(new) == 1:
            moves.append((new[0] - old[0], "", key, ports))
            continue
        for end, pick in (("smallest", min), ("largest", max)):
            moves.append((pick(new) - pick(old), end, key, ports))
    moves.sort(key=lambda move: (-abs(move[0]), row_order(move[2])))
    return moves


def capacitance_moves(old_arcs, new_arcs):
    moves = []
    for key in set(old_arcs) & set(new_arcs):
        if key[1] != "pin capacitance":
            continue
        for port in set(old_arcs[key]) & set(new_arcs[key]):
            moves.append((new_arcs[key][port] - old_arcs[key][port], port))
    moves.sort(key=lambda move: (-abs(move[0]), move[1]))
    return moves


def appearances(old_arcs, new_arcs):
    found = []
    for key in sorted(set(old_arcs) | set(new_arcs), key=row_order):
        group, kind, clock = key
        old_ports = set(old_arcs.get(key, {}))
        new_ports = set(new_arcs.get(key, {}))
        for side, ports in (("old", old_ports - new_ports), ("new", new_ports - old_ports)):
            if ports:
                found.append((side, port_label(group, ports), clock, kind))
    return found


def kinds_text(kinds):
    if len(kinds) > 1 and all(kind.startswith("output, ") for kind in kinds):
        return "output, " + " and ".join(kind.split(", ", 1)[1] for kind in kinds)
    return " and ".join(kinds)


def merged_appearances(found):
    merged = {}
    for side, label, clock, kind in found:
        merged.setdefault((side, label, clock), []).append(kind)
    return merged


def compare(old_sets, new_sets, labels, compared):
    old_label, new_label = labels
    header = []
    for corner, _ in CORNERS:
        header += [f"{corner}, {old_label}", f"{corner}, {new_label}"]
    lines = []

    for revision in REVISIONS:
        keys = set()
        for corner, _ in CORNERS:
            keys |= set(old_sets[revision][corner][1][0]) | set(new_sets[revision][corner][1][0])
        rows_by_key = []
        for key in sorted(keys, key=row_order):
            group, kind, clock = key
            ports = set()
            for corner, _ in CORNERS:
                ports |= set(old_sets[revision][corner][1][0].get(key, {}))
                ports |= set(new_sets[revision][corner][1][0].get(key, {}))
            rows_by_key.append(((f"``{port_label(group, ports)}``", kind, CLOCK_NAMES.get(clock, clock)), key))

        def port_cells(key, corner):
            old = old_sets[revision][corner][1][0].get(key, {})
            new = new_sets[revision][corner][1][0].get(key, {})
            return list(old.values()), list(new.values()), 2 if key[1] == "pin capacitance" else 0

        rows = corner_table(rows_by_key, port_cells)
        lines += [f"Port arcs of the {revision} revision:", ""]
        lines += table(["Ports", "Arc", "Clock"] + header, rows) + [""]

    listed = {}
    for revision in REVISIONS:
        for corner, _ in CORNERS:
            found = appearances(old_sets[revision][corner][1][0], new_sets[revision][corner][1][0])
            for (side, label, clock), kinds in merged_appearances(found).items():
                listed.setdefault((revision, label, clock, kinds_text(kinds), side), []).append(corner)
    lines += [f"Arcs that only one {compared}'s models carry:", ""]
    if listed:
        rows = []
        for (revision, label, clock, kinds, side), corners in listed.items():
            release = old_label if side == "old" else new_label
            rows.append([[revision, f"``{label}``", CLOCK_NAMES.get(clock, clock), kinds, ", ".join(corners),
                          f"{release} only"]])
        lines += table(["Revision", "Ports", "Clock", "Arcs", "Corners", "Models"], rows) + [""]
    else:
        lines += ["None.", ""]

    rows = []
    for revision in REVISIONS:
        clocks = set()
        for corner, _ in CORNERS:
            clocks |= set(old_sets[revision][corner][1][1]) | set(new_sets[revision][corner][1][1])
        rows_by_key = []
        for clock in sorted(clocks):
            rows_by_key.append(((revision, f"``{clock}`` sinks in the models"), (revision, clock, "sinks")))
            rows_by_key.append(((revision, f"``{clock}`` pin capacitance (fF)"), (revision, clock, "capacitance")))

        def clock_cells(key, corner):
            revision, clock, figure = key
            values = []
            for sets in (old_sets, new_sets):
                figures = sets[revision][corner][1][1].get(clock, {})
                names = ("earliest", "latest") if figure == "sinks" else ("capacitance",)
                values.append([figures[name] for name in names if name in figures])
            return values[0], values[1], 0 if figure == "sinks" else 2

        rows += corner_table(rows_by_key, clock_cells)
    lines += ["Clock pins:", ""] + table(["Revision", "Figure"] + header, rows)
    return lines


def summary_lines(old_sets, new_sets, labels):
    old_label, new_label = labels
    out = [f"Largest changes from {old_label} to {new_label}:"]
    for revision in REVISIONS:
        for corner, _ in CORNERS:
            old_arcs, old_clocks = old_sets[revision][corner][1]
            new_arcs, new_clocks = new_sets[revision][corner][1]
            parts = []
            moves = [move for move in arc_moves(old_arcs, new_arcs) if change(move[0], 0) != "0"]
            for value, end, (group, kind, clock), ports in moves[:SUMMARY_COUNT]:
                where = f", {end}" if end else ""
                parts.append(f"{port_label(group, ports)} {kind} ({CLOCK_NAMES.get(clock, clock)}{where}) "
                             f"{change(value, 0)} ps")
            capacitances = [move for move in capacitance_moves(old_arcs, new_arcs) if change(move[0], 2) != "0.00"]
            for value, port in capacitances[:2]:
                parts.append(f"{port} {change(value, 2)} fF")
            for clock in sorted(set(old_clocks) & set(new_clocks)):
                old = old_clocks[clock]
                new = new_clocks[clock]
                text = f"{clock}"
                if "earliest" in old and "earliest" in new:
                    text += (f" sinks {change(new['earliest'] - old['earliest'], 0)}/"
                             f"{change(new['latest'] - old['latest'], 0)} ps")
                text += f" {change(new['capacitance'] - old['capacitance'], 2)} fF"
                parts.append(text)
            found = merged_appearances(appearances(old_arcs, new_arcs))
            for (side, label, clock), kinds in found.items():
                release = old_label if side == "old" else new_label
                parts.append(f"{label} {kinds_text(kinds)} ({CLOCK_NAMES.get(clock, clock)}) "
                             f"only in {release}")
            out.append(f"  {revision} {corner}: " + ("; ".join(parts) or "no change"))
    return out


# MAIN
def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Compare the port arcs of two releases' timing models.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--old-rev", help="git revision that holds the old models")
    source.add_argument("--old-dir", help="checkout or folder that holds views/ of the old models")
    parser.add_argument("--new-dir", default=root, help="folder that holds views/ of the new models")
    parser.add_argument("--old-views", default="views", help="folder of the old models' revisions, below the old side")
    parser.add_argument("--new-views", default="views", help="folder of the new models' revisions, below --new-dir")
    parser.add_argument("--compared", choices=("release", "grade"), default="release", help="what the labels name")
    parser.add_argument("--old-label", default="1.1")
    parser.add_argument("--new-label", default="1.2")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--load", type=float, default=10.0, help="fF")
    parser.add_argument("--output", help="reStructuredText file; standard output if not given")
    args = parser.parse_args()
    conditions = (args.clock_slew, args.data_slew, args.load)
    labels = (args.old_label, args.new_label)

    old_sets = {}
    new_sets = {}
    try:
        for revision in REVISIONS:
            old_sets[revision] = {}
            new_sets[revision] = {}
            for corner, corner_file in CORNERS:
                old = load(args.old_rev, args.old_dir, args.old_views, revision, corner_file, root, conditions)
                new = load(None, args.new_dir, args.new_views, revision, corner_file, root, conditions)
                only_old = sorted(set(old[0]) - set(new[0]))
                only_new = sorted(set(new[0]) - set(old[0]))
                if only_old or only_new:
                    raise ModelError(f"{revision} {corner}: ports only in {args.old_label}: "
                                     f"{' '.join(only_old) or 'none'}; only in {args.new_label}: "
                                     f"{' '.join(only_new) or 'none'}")
                turned = sorted(port for port in old[0] if old[0][port] != new[0][port])
                if turned:
                    raise ModelError(f"{revision} {corner}: ports that change direction: {' '.join(turned)}")
                old_sets[revision][corner] = old
                new_sets[revision][corner] = new
    except ModelError as error:
        print(f"port_changes: FAIL {error}", file=sys.stderr)
        return 1

    text = "\n".join(compare(old_sets, new_sets, labels, args.compared)) + "\n"
    summary = "\n".join(summary_lines(old_sets, new_sets, labels))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"port_changes: wrote {args.output}")
        print(summary)
    else:
        print(text)
        print(summary, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
