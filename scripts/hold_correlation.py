#!/usr/bin/env python3
import argparse
import math
import statistics
import sys

SIGNOFF_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin", "nearest",
    "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
    "unannotated", "warning", "width", "worst",
}
CLASSES = ["pixel inputs", "other input ports", "macro inputs", "scan links", "output ports", "other"]
PORT_CLASSES = {"pixel inputs", "other input ports", "output ports"}
KNOWN_ENDS = ["u_out_cdc.read_pointer[2]$_SDFFE_PP0P_/D"]


class CorrelationError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise CorrelationError(f"cannot read {path}: {error.strerror}")


# SIGN-OFF
# sta.tsv holds one tab-separated record a line and ends with "end". Each slack record is
# "slack SIDE ROLE PORT SLACK_NS ENDPOINT STARTPOINT", one for each endpoint, with the worst path.
def read_signoff(path):
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    ends = {}
    macro_pins = set()
    ports = {}
    worst = None
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise CorrelationError(f"{path}:{number}: record after the end")
        if kind not in SIGNOFF_KINDS:
            raise CorrelationError(f"{path}:{number}: unknown record {kind!r}")
        if kind == "end":
            ended = True
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("min", "max"):
                raise CorrelationError(f"{path}:{number}: unparsed slack record")
            if fields[1] != "min":
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise CorrelationError(f"{path}:{number}: slack {fields[4]!r} is not a number")
            endpoint = fields[5]
            if endpoint in ends:
                raise CorrelationError(f"{path}:{number}: endpoint {endpoint} listed twice")
            ends[endpoint] = {"slack": slack, "role": fields[2], "start": fields[6], "port": fields[3] == "1"}
        elif kind == "worst" and len(fields) == 3 and fields[1] == "min":
            worst = float(fields[2]) * 1000.0
        elif kind == "macro_pin":
            macro_pins.add(fields[1])
        elif kind == "port" and len(fields) >= 3:
            ports[fields[1]] = fields[2]
    if not ended:
        raise CorrelationError(f"{path}: no end record, the report is cut short")
    if not ends:
        raise CorrelationError(f"{path}: no hold slack records")
    if worst is None:
        raise CorrelationError(f"{path}: no worst hold record")
    if not ports:
        raise CorrelationError(f"{path}: no port records")
    least = min(end["slack"] for end in ends.values())
    if abs(least - worst) > 0.001:
        raise CorrelationError(f"{path}: worst hold {worst:.3f} ps but the least endpoint slack is {least:.3f} ps")
    return ends, macro_pins, ports


# LAYOUT TIMER
# "hold SETTING SCENE SLACK_PS ENDPOINT STARTPOINT ON_MACRO THROUGH_CHAIN", between a model line
# and an end line.
def read_layout(path):
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("model\t"):
        raise CorrelationError(f"{path}: no model line")
    if lines[-1] != "end":
        raise CorrelationError(f"{path}: no end line, the file is cut short")
    model = lines[0].split("\t")[1]
    settings = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] != "hold" or fields[6] not in ("0", "1") or fields[7] not in ("0", "1"):
            raise CorrelationError(f"{path}:{number}: unparsed line")
        try:
            slack = float(fields[3])
        except ValueError:
            raise CorrelationError(f"{path}:{number}: slack {fields[3]!r} is not a number")
        setting, scene, endpoint = fields[1], fields[2], fields[4]
        scene_ends = settings.setdefault(setting, {}).setdefault(scene, {})
        if endpoint in scene_ends:
            raise CorrelationError(f"{path}:{number}: endpoint {endpoint} listed twice")
        scene_ends[endpoint] = {"slack": slack, "start": fields[5], "macro": fields[6] == "1",
                                "chain": fields[7] == "1"}
    if "default" not in settings or "func_fast" not in settings["default"]:
        raise CorrelationError(f"{path}: no func_fast ends of the default setting")
    return model, settings


# CLASSES
# By sign-off's own path to the endpoint: the port it starts at, the macro pin it ends on, or the
# chain link it follows.
def classify(endpoint, end, ports, macro_pins, layout_end):
    start = end["start"]
    if start in ports and ports[start] == "input":
        return "pixel inputs" if start.startswith("pix_") else "other input ports"
    if end["port"]:
        return "output ports"
    if endpoint in macro_pins or layout_end["macro"]:
        return "macro inputs"
    if endpoint.endswith("/SI") or (layout_end["chain"] and layout_end["start"] == start):
        return "scan links"
    return "other"


def summary(differences):
    count = len(differences)
    mean = statistics.fmean(differences)
    spread = statistics.pstdev(differences) if count > 1 else 0.0
    low, high = min(differences), max(differences)
    sign = "+" if low > 0 else "-" if high < 0 else "+/-"
    return {"count": count, "mean": mean, "min": low, "max": high, "spread": spread, "sign": sign}


def compare(signoff, macro_pins, ports, models, count, partial, scene_name):
    rows = []
    known = []
    classes = {}
    for label, (path, settings) in models.items():
        if scene_name not in settings["default"]:
            raise CorrelationError(f"{path}: no {scene_name} ends")
        default = settings["default"][scene_name]
        missing = sorted(set(signoff) - set(default))
        extra = sorted(set(default) - set(signoff))
        if (missing or extra) and label not in partial:
            shown = ", ".join((missing + extra)[:5])
            raise CorrelationError(f"{path}: {len(missing)} sign-off endpoints missing and {len(extra)} "
                                   f"not in sign-off, for example {shown}")
        if label in partial and len(missing) > len(signoff) // 10:
            raise CorrelationError(f"{path}: {len(missing)} of {len(signoff)} sign-off endpoints missing")
        rows.append(("match", label, len(signoff) - len(missing), len(missing), len(extra)))
        for endpoint, end in signoff.items():
            if endpoint in default and endpoint not in classes:
                classes[endpoint] = classify(endpoint, end, ports, macro_pins, default[endpoint])
        for setting in sorted(settings):
            scene = settings[setting].get(scene_name, {})
            for name in CLASSES:
                members = sorted((end["slack"], endpoint) for endpoint, end in signoff.items()
                                 if classes.get(endpoint) == name and endpoint in scene)
                worst = members[:count]
                if not worst:
                    continue
                differences = [scene[endpoint]["slack"] - slack for slack, endpoint in worst]
                largest = max(zip(differences, (endpoint for _, endpoint in worst)))
                rows.append(("class", label, setting, name, len(members), summary(differences), largest))
            every = [(scene[endpoint]["slack"] - end["slack"], endpoint) for endpoint, end in signoff.items()
                     if endpoint in scene]
            rows.append(("every", label, setting, "every endpoint", len(every),
                         summary([difference for difference, _ in every]), max(every)))
            for endpoint in KNOWN_ENDS:
                if endpoint in scene and endpoint in signoff:
                    known.append((label, setting, endpoint, signoff[endpoint]["start"], scene[endpoint]["start"],
                                  scene[endpoint]["slack"], signoff[endpoint]["slack"]))
    if not any(row[0] == "class" for row in rows):
        raise CorrelationError("no endpoint could be compared")
    return rows, known, classes


# MARGIN
# Hold repair keeps the layout slack at or above the margin, and sign-off reads the layout slack less
# the difference, so the margin must cover the largest difference of any class plus that class's spread.
def margin(rows, label, setting):
    needed = None
    for row in rows:
        if row[0] == "class" and row[1] == label and row[2] == setting:
            stats = row[5]
            bound = stats["max"] + stats["spread"]
            if needed is None or bound > needed[0]:
                needed = (bound, row[3])
    if needed is None:
        return None
    return max(0, math.ceil(needed[0] - 1e-9)), needed[0], needed[1]


def main():
    parser = argparse.ArgumentParser(description="hold slack of the layout timer against sign-off, by class")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of func mode at FF")
    parser.add_argument("--layout", action="append", required=True, metavar="LABEL=FILE",
                        help="hold ends from the layout tool's timer")
    parser.add_argument("--partial", action="append", default=[], metavar="LABEL",
                        help="a model timed on an earlier layout, which may lack a few endpoints")
    parser.add_argument("--scene", default="func_fast", help="scene of the layout timer that sign-off's mode matches")
    parser.add_argument("--count", type=int, default=50, help="worst sign-off endpoints of each class")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        signoff, macro_pins, ports = read_signoff(arguments.signoff)
        models = {}
        for item in arguments.layout:
            label, separator, path = item.partition("=")
            if not separator:
                raise CorrelationError(f"--layout {item}: expected LABEL=FILE")
            model, settings = read_layout(path)
            models[label] = (path, settings)
        rows, known, classes = compare(signoff, macro_pins, ports, models, arguments.count, arguments.partial,
                                        arguments.scene)
    except CorrelationError as error:
        print(f"hold correlation: {error}", file=sys.stderr)
        return 1

    out = []
    out.append(f"sign-off {arguments.signoff}: {len(signoff)} hold endpoints, against {arguments.scene}")
    for name in CLASSES:
        out.append(f"class {name}: {sum(1 for value in classes.values() if value == name)} endpoints")
    for row in rows:
        if row[0] == "match":
            out.append(f"model {row[1]}: {row[2]} endpoints matched, {row[3]} missing, {row[4]} not in sign-off")
    out.append("")
    out.append("layout minus sign-off, ps, worst sign-off endpoints of each class")
    header = (f"{'model':10} {'setting':9} {'class':18} {'ends':>6} {'count':>5} {'mean':>7} {'min':>7} "
              f"{'max':>7} {'spread':>7} {'bound':>7} {'sign':>4}  largest at")
    out.append(header)
    for row in rows:
        if row[0] not in ("class", "every"):
            continue
        _, label, setting, name, size, stats, largest = row
        out.append(f"{label:10} {setting:9} {name:18} {size:6d} {stats['count']:5d} {stats['mean']:7.2f} "
                   f"{stats['min']:7.2f} {stats['max']:7.2f} {stats['spread']:7.2f} "
                   f"{stats['max'] + stats['spread']:7.2f} {stats['sign']:>4}  "
                   f"{largest[1]} ({largest[0]:+.2f})")
    out.append("")
    for label, setting, endpoint, start, layout_start, layout_slack, signoff_slack in known:
        out.append(f"known {label} {setting} {endpoint}: layout {layout_slack:.2f} ps from {layout_start}, "
                   f"sign-off {signoff_slack:.2f} ps from {start}, {layout_slack - signoff_slack:+.2f} ps")
    for label, (_, settings) in models.items():
        for setting in sorted(settings):
            result = margin(rows, label, setting)
            if result is not None:
                out.append(f"margin {label} {setting}: {result[0]} ps (largest difference plus spread "
                           f"{result[1]:+.2f} ps, {result[2]})")
    text = "\n".join(out) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
