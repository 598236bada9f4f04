#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
STATE_LIKE = re.compile(r"ff|latch|_sr|^\$sr|^\$mem|fsm", re.IGNORECASE)
PATH_PART = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*$")


def read_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith(("+", "-")):
            files.append(line)
    return files


def elaborate(top, files, yosys):
    with tempfile.TemporaryDirectory() as work:
        netlist = os.path.join(work, "design.json")
        script = f"read_slang --top {top} {' '.join(files)}; proc; write_json {netlist}"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"domain_registers: elaboration failed\n{result.stdout}{result.stderr}")
        design = json.load(open(netlist))
    if top not in design["modules"] or len(design["modules"]) != 1:
        sys.exit(f"domain_registers: expected one flat module {top}, got {sorted(design['modules'])}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.port_of_bit = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_of_bit[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                yield port, [bit for bit in bits if isinstance(bit, int)]

    # Top-level input ports that reach a bit through logic alone, stopping at storage.
    def source_ports(self, bit, storage):
        seen = set()
        ports = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of_bit:
                ports.add(self.port_of_bit[bit])
                continue
            cell = self.driver.get(bit)
            if cell is None or cell in storage:
                continue
            for port, bits in self.inputs(cell):
                stack.extend(bits)
        return ports


def storage_elements(netlist, clocks):
    registers = {}
    memories = defaultdict(lambda: {"clocks": set(), "writers": [], "readers": []})
    latches = []
    storage = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            registers[name] = cell
            storage.add(name)
        elif kind in LATCHES:
            latches.append(name)
            storage.add(name)
        elif kind == "$memwr_v2":
            memories[cell["parameters"]["MEMID"].lstrip("\\")]["writers"].append(name)
        elif kind == "$memrd_v2":
            memories[cell["parameters"]["MEMID"].lstrip("\\")]["readers"].append(name)
            storage.add(name)
        elif STATE_LIKE.search(kind):
            sys.exit(f"domain_registers: storage cell {name} of type {kind} is not handled")
        elif not kind.startswith("$"):
            sys.exit(f"domain_registers: unresolved module {kind} (instance {name}); add its model to the file list")

    def one_clock(what, bit):
        found = netlist.source_ports(bit, storage) & set(clocks)
        if len(found) != 1:
            sys.exit(f"domain_registers: {what} is clocked by {sorted(found) or 'no listed clock'}")
        return found.pop()

    for name, cell in registers.items():
        cell["clock"] = one_clock(f"register {name}", cell["connections"]["CLK"][0])

    # Latches are left out, so each must be a clock gate's, opened by a clock.
    for name in latches:
        one_clock(f"latch {name}", netlist.cells[name]["connections"]["EN"][0])
    for memory, entry in memories.items():
        for writer in entry["writers"]:
            cell = netlist.cells[writer]
            if int(cell["parameters"]["CLK_ENABLE"], 2):
                entry["clocks"].add(one_clock(f"memory {memory}", cell["connections"]["CLK"][0]))
        if len(entry["clocks"]) != 1:
            sys.exit(f"domain_registers: memory {memory} is written on {sorted(entry['clocks']) or 'no clock'}")
    return registers, memories, latches, storage


# Clock domains whose storage reaches each bit through logic alone.
def domain_reach(netlist, registers, memories, storage):
    reader_domain = {}
    for memory, entry in memories.items():
        for reader in entry["readers"]:
            reader_domain[reader] = next(iter(entry["clocks"]))
    memo = {}

    def own(bit):
        cell = netlist.driver.get(bit)
        if cell in registers:
            return {registers[cell]["clock"]}
        if cell in reader_domain:
            return {reader_domain[cell]}
        return set()

    def sources(bit):
        cell = netlist.driver.get(bit)
        if cell is None or (cell in storage and cell not in reader_domain):
            return []
        return [source for port, bits in netlist.inputs(cell) for source in bits]

    def reach(start):
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if expanded:
                domains = own(bit)
                for source in sources(bit):
                    domains |= memo.get(source, frozenset())
                memo[bit] = frozenset(domains)
                active.discard(bit)
                continue
            if bit in active:
                continue
            active.add(bit)
            stack.append((bit, True))
            stack.extend((source, False) for source in sources(bit) if source not in memo)
        return memo[start]

    return reach


def data_inputs(netlist, cell_name):
    for port, bits in netlist.inputs(cell_name):
        if port != "CLK":
            yield from bits


def variable_of(netlist, bit):
    for name in sorted(netlist.names.get(bit, []), key=len, reverse=True):
        if all(PATH_PART.match(part) for part in name.split(".")):
            return name
    return None


def collect_variables(netlist, registers, memories, reach):
    variables = {}
    unnamed = set()
    for name, cell in registers.items():
        for bit in cell["connections"]["Q"]:
            variable = variable_of(netlist, bit) if isinstance(bit, int) else None
            if variable is None:
                names = netlist.names.get(bit, [])
                if not any("$" in name for name in names):
                    sys.exit(f"domain_registers: register {name} has no name in a named scope")
                unnamed.update(names)
                continue
            bits = len(netlist.module["netnames"][variable]["bits"])
            entry = variables.setdefault(variable, {"kind": "register", "clocks": set(), "reset": set(),
                                                    "cells": set(), "bits": bits})
            entry["clocks"].add(cell["clock"])
            entry["reset"].add(cell["type"] in ASYNC_FLOPS)
            entry["cells"].add(name)
    for memory, entry in memories.items():
        size = netlist.module["memories"][memory]
        variables[memory] = {"kind": "memory", "clocks": set(entry["clocks"]), "reset": {False},
                             "cells": set(entry["writers"]), "bits": size["width"] * size["size"]}
        if not all(PATH_PART.match(part) for part in memory.split(".")):
            sys.exit(f"domain_registers: memory {memory} has no hierarchical name")

    for variable, entry in variables.items():
        if len(entry["clocks"]) != 1:
            sys.exit(f"domain_registers: {variable} is written on {sorted(entry['clocks'])}")
        entry["clock"] = entry["clocks"].pop()

        # crossing: fed from another domain, or feeding one
        entry["crossing"] = False
        for cell in entry["cells"]:
            for bit in data_inputs(netlist, cell):
                if reach(bit) - {entry["clock"]}:
                    entry["crossing"] = True
    readers_of = defaultdict(list)
    for memory, entry in memories.items():
        readers_of[memory] = entry["readers"]
    for name, cell in registers.items():
        foreign = set()
        for bit in data_inputs(netlist, name):
            foreign |= reach(bit) - {cell["clock"]}
        if foreign:
            for source in feeding_variables(netlist, name, registers, readers_of):
                if source in variables and variables[source]["clock"] in foreign:
                    variables[source]["crossing"] = True

    # A synchronizer's later stages take only its first stage, and belong to the crossing with it.
    feeds = {}
    for variable, entry in variables.items():
        if entry["kind"] == "register":
            feeds[variable] = set()
            for cell in entry["cells"]:
                feeds[variable] |= feeding_variables(netlist, cell, registers, readers_of)
    changed = True
    while changed:
        changed = False
        for variable, sources in feeds.items():
            entry = variables[variable]
            if not entry["crossing"] and sources and all(variables.get(source, {}).get("crossing") and
                                                         variables[source]["clock"] == entry["clock"]
                                                         for source in sources):
                entry["crossing"] = True
                changed = True
    return variables, sorted(unnamed)


def feeding_variables(netlist, cell_name, registers, readers_of):
    reader_memory = {reader: memory for memory, readers in readers_of.items() for reader in readers}
    found = set()
    seen = set()
    stack = list(data_inputs(netlist, cell_name))
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        cell = netlist.driver.get(bit)
        if cell is None:
            continue
        if cell in registers:
            variable = variable_of(netlist, bit)
            if variable:
                found.add(variable)
            continue
        if cell in reader_memory:
            found.add(reader_memory[cell])
        elif netlist.cells[cell]["type"] in FLOPS | LATCHES:
            continue
        for port, bits in netlist.inputs(cell):
            stack.extend(bits)
    return found


def write_include(path, variables, clocks, instance, latches, unnamed, source_count):
    largest = max(entry["bits"] for entry in variables.values())
    lines = [f"// Generated by scripts/domain_registers.py from {source_count} source files. Do not edit.",
             f"// Left out: {len(latches)} clock-gate latches, and variables of unnamed scopes:"]
    lines += [f"//   {name}" for name in unnamed]
    lines += ["",
              "int deposit_count = 0;",
              f"logic [{largest - 1}:0] deposit_value;",
              "",
              "function automatic void deposit_fill(int bits);",
              "  for (int i = 0; i < bits; i += 32)",
              "    deposit_value[i +: 32] = random32();",
              "endfunction",
              ""]
    for clock in clocks:
        for group, crossing in (("own", False), ("crossing", True)):
            members = sorted(v for v, e in variables.items() if e["clock"] == clock and e["crossing"] == crossing)
            bits = sum(variables[v]["bits"] for v in members)
            lines.append(f"// {clock}, {group}: {len(members)} variables, {bits} bits")
            lines.append(f"task automatic deposit_{clock}_{group}();")
            for variable in members:
                entry = variables[variable]
                target = f"{instance}.{variable}"
                if entry["kind"] == "memory":
                    note = "memory"
                else:
                    note = "asynchronous reset" if True in entry["reset"] else "no reset"
                lines.append(f"  if ($bits({target}) != {entry['bits']})")
                lines.append(f"    fail($sformatf(\"{variable} has %0d bits, the list gives {entry['bits']}\", "
                             f"$bits({target})));")
                lines.append(f"  deposit_fill({entry['bits']});")
                lines.append(f"  {{>>{{{target}}}}} = deposit_value[{entry['bits'] - 1}:0];  // {note}")
            lines.append(f"  deposit_count += {len(members)};")
            lines.append("endtask")
            lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Lists every register and memory of a design by clock domain and "
                                     "writes bench tasks that deposit random values into each domain.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each domain")
    parser.add_argument("--list", action="append", default=[], help="file list, one source a line")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--report", help="table of every variable, its domain and group")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    files = list(args.files)
    for path in args.list:
        files += read_list(path)
    missing = [path for path in files if not Path(path).is_file()]
    if not files or missing:
        sys.exit(f"domain_registers: missing sources {missing or '(none given)'}")

    netlist = Netlist(elaborate(args.top, files, args.yosys))
    registers, memories, latches, storage = storage_elements(netlist, args.clock)
    reach = domain_reach(netlist, registers, memories, storage)
    variables, unnamed = collect_variables(netlist, registers, memories, reach)
    for clock in args.clock:
        if not any(entry["clock"] == clock for entry in variables.values()):
            sys.exit(f"domain_registers: no register on {clock}")

    write_include(args.out, variables, args.clock, args.instance, latches, unnamed, len(files))
    if args.report:
        with open(args.report, "w") as report:
            report.write("variable\tclock\tgroup\tkind\treset\tbits\n")
            for variable in sorted(variables):
                entry = variables[variable]
                report.write(f"{variable}\t{entry['clock']}\t{'crossing' if entry['crossing'] else 'own'}\t"
                             f"{entry['kind']}\t{'async' if True in entry['reset'] else 'none'}\t{entry['bits']}\n")
    for clock in args.clock:
        for crossing in (False, True):
            members = [e for e in variables.values() if e["clock"] == clock and e["crossing"] == crossing]
            print(f"domain_registers: {clock} {'crossing' if crossing else 'own'}: {len(members)} variables, "
                  f"{sum(e['bits'] for e in members)} bits")
    print(f"domain_registers: left out {len(latches)} clock-gate latches and {len(unnamed)} unnamed temporaries")


if __name__ == "__main__":
    main()
