#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHECKS = {"max": ("setup", "recovery", "output setup"), "min": ("hold", "removal", "output hold")}
PORT_NAME = re.compile(r"[a-z_]+(\[\d+\])?")


def fail(message):
    sys.exit(f"top_compare: {message}")


# BLOCK SIGN-OFF SLACK
# An input port takes the worst path end that starts at it, an output port the path end at it. Figures are in ns.
def block_slack(path, delay):
    worst = {}
    count = 0
    for number, line in enumerate(open(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: a slack line with {len(fields)} fields")
        _, kind, check, output, value, endpoint, startpoint = fields
        if kind not in CHECKS or check not in CHECKS["max"] + CHECKS["min"] or output not in ("0", "1"):
            fail(f"{path}:{number}: unknown slack line: {line.strip()}")
        try:
            slack = float(value) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: slack {value!r} is not a number")
        if check not in CHECKS[kind]:
            fail(f"{path}:{number}: check {check} under {kind}")
        count += 1
        if kind != delay:
            continue
        if output == "1":
            if not PORT_NAME.fullmatch(endpoint):
                fail(f"{path}:{number}: an output path end at {endpoint}, which is no port")
            port = endpoint
        elif "/" not in startpoint and PORT_NAME.fullmatch(startpoint):
            port = startpoint
        else:
            continue
        if port not in worst or slack < worst[port]:
            worst[port] = slack
    if count == 0:
        fail(f"{path} holds no slack line")
    return worst


# TOP SLACK
def top_slack(path, delay):
    slack = defaultdict(dict)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[3] != delay or fields[2] not in ("input", "output"):
            fail(f"{path}:{number}: cannot read: {line.strip()}")
        instance, port, _, _, value, _ = fields
        if value == "none":
            slack[instance][port] = None
            continue
        try:
            slack[instance][port] = float(value)
        except ValueError:
            fail(f"{path}:{number}: slack {value!r} is not a number")
    if not slack:
        fail(f"{path} holds no port")
    return slack


def group(port):
    for prefix in ("pix_", "m_axis_", "scan_", "rst_"):
        if port.startswith(prefix):
            return prefix + "*"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-setup", required=True)
    parser.add_argument("--block-hold", required=True)
    parser.add_argument("--top-setup", required=True)
    parser.add_argument("--top-hold", required=True)
    parser.add_argument("--untimed", nargs="*", default=[])
    parser.add_argument("--untimed-hold", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    misses = []
    for check, block_file, top_file, delay in (("setup SS", args.block_setup, args.top_setup, "max"),
                                               ("hold FF", args.block_hold, args.top_hold, "min")):
        untimed = args.untimed + (args.untimed_hold if delay == "min" else [])
        block = block_slack(block_file, delay)
        top = top_slack(top_file, delay)
        instance_ports = set().union(*(set(ports) for ports in top.values()))
        for port in sorted(instance_ports | set(block)):
            for instance in sorted(top):
                top_value = top[instance].get(port)
                block_value = block.get(port)
                if port in untimed:
                    if top_value is not None or block_value is not None:
                        misses.append(f"{check} {instance}/{port}: listed as untimed but has a path")
                    rows.append((check, instance, port, block_value, top_value, None, "untimed"))
                    continue
                if top_value is None or block_value is None:
                    sides = [side for side, value in (("top", top_value), ("block sign-off", block_value)) if value is None]
                    misses.append(f"{check} {instance}/{port}: no slack in the {' or the '.join(sides)}")
                    rows.append((check, instance, port, block_value, top_value, None, "MISSING"))
                    continue
                difference = top_value - block_value
                verdict = "ok"
                if top_value < 0:
                    verdict = "NEGATIVE"
                    misses.append(f"{check} {instance}/{port}: top slack {top_value:.2f} ps")
                elif difference > args.tolerance:
                    verdict = "OPTIMISTIC"
                    misses.append(f"{check} {instance}/{port}: top {top_value:.2f} ps against the block's "
                                  f"{block_value:.2f} ps, {difference:+.2f} ps")
                rows.append((check, instance, port, block_value, top_value, difference, verdict))

    # PORT TABLE
    with open(args.output, "w") as stream:
        stream.write(f"{'check':9} {'instance':9} {'port':20} {'block ps':>9} {'top ps':>9} {'top-block':>9}  verdict\n")
        for check, instance, port, block_value, top_value, difference, verdict in rows:
            text = [f"{value:9.2f}" if value is not None else f"{'-':>9}" for value in (block_value, top_value, difference)]
            stream.write(f"{check:9} {instance:9} {port:20} {text[0]} {text[1]} {text[2]}  {verdict}\n")

        # GROUP SUMMARY
        stream.write(f"\ntolerance {args.tolerance:.1f} ps (top slack may exceed the block's by this much)\n\n")
        stream.write(f"{'check':9} {'group':9} {'ports':>5} {'min diff':>9} {'max diff':>9} {'worst top':>9}\n")
        summary = defaultdict(list)
        for check, instance, port, block_value, top_value, difference, verdict in rows:
            if difference is not None:
                summary[(check, group(port))].append((difference, top_value))
        for (check, name), values in sorted(summary.items()):
            differences = [value[0] for value in values]
            tops = [value[1] for value in values]
            stream.write(f"{check:9} {name:9} {len(values):5d} {min(differences):9.2f} {max(differences):9.2f} "
                         f"{min(tops):9.2f}\n")
        stream.write(f"\n{len(misses)} misses\n")
        for miss in misses:
            stream.write(f"miss: {miss}\n")

    compared = sum(1 for row in rows if row[5] is not None)
    print(f"top_compare: {compared} port checks compared, {len(misses)} misses, table in {args.output}")
    for miss in misses[:20]:
        print(f"top_compare: miss: {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
