#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    pin = re.search(r'\n    pin\("' + re.escape(args.pin) + r'"\) \{.*?\n    \}', text, re.S)
    if not pin:
        sys.exit(f"top_skew_arc: no pin {args.pin} in {args.lib}")

    # SHIFT THE ARC
    count = 0

    def shift_group(match):
        nonlocal count
        group = match.group(0)
        if f"timing_type : {args.timing_type};" not in group:
            return group
        count += 1
        return re.sub(r'values\(([^;]*)\);', lambda values: "values(" + re.sub(
            r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + args.shift:.2f}", values.group(1)) + ");",
            group)

    body = re.sub(r"\n      timing\(\) \{.*?\n      \}", shift_group, pin.group(0), flags=re.S)
    if count == 0:
        sys.exit(f"top_skew_arc: pin {args.pin} has no {args.timing_type} arc")
    with open(args.output, "w") as stream:
        stream.write(text[:pin.start()] + body + text[pin.end():])
    print(f"top_skew_arc: {count} {args.timing_type} arcs of {args.pin} moved by {args.shift:+.1f} ps")


if __name__ == "__main__":
    main()
