#!/usr/bin/env python3
"""Write a speed grade's design file: a copy of a design file with one clock's period and target changed.

    grade_design.py SOURCE OUTPUT --clock clk_core --period-ns 0.833 --sdc constraints/fbc_1200_func.sdc

The flow's SDC list becomes the one given. Every other key is copied unchanged. The run fails if the clock is not in the source's clock list.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.source} has {len(clocks)} clocks on port {args.clock}, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if "sdc" not in (design.get("flow") or {}):
        sys.exit(f"grade_design: {args.source} names no flow SDC")
    design["flow"]["sdc"] = args.sdc
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
