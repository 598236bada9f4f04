#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


# The job's report names the compare points that the hint ladder left undecided by the golden's cell names, and the
# reference netlist gives the register that each such cell drives.
def main():
    parser = argparse.ArgumentParser(description="Name the registers at the compare points that an eqcheck job left "
                                                 "undecided, and require that they are exactly the expected ones.")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--expect", required=True, nargs="+", help="register names of the reference")
    args = parser.parse_args()

    try:
        report = json.loads((args.work / "report.json").read_text())
        reference = (args.work / "in" / "reference.v").read_text()
    except (OSError, ValueError) as error:
        sys.exit(f"undecided points: cannot read the job in {args.work}: {error}")
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT" or report.get("exit_code") == 0:
        sys.exit(f"undecided points: the job passed ({verdict})")
    found = re.search(r"ladder: [^:]*: (\d+) compare points? (?:is|are) not decided: (.*)$", report.get("hints", ""))
    if not found:
        sys.exit(f"undecided points: the report names no undecided compare points (verdict {verdict}, hints "
                 f"{report.get('hints')!r})")
    points = [word.strip() for word in found[2].split(",") if word.strip()]
    if len(points) != int(found[1]):
        sys.exit(f"undecided points: {found[1]} points counted, {len(points)} named")

    registers = []
    for point in points:
        cell = re.match(r"(\\\S+|[\w$]+)\[\d+\]@\d+$", point)
        if not cell:
            sys.exit(f"undecided points: cannot read the point {point}")
        body = re.search(rf"\)\s*{re.escape(cell[1])}\s*\((.*?)\);", reference, re.S)
        output = body and re.search(r"\.Q\(\s*\\?([^\s)]+)\s*\)", body[1])
        if not output:
            sys.exit(f"undecided points: no register cell {cell[1]} in the reference")
        registers.append(output[1])
        print(f"undecided points: {point} is the register {output[1]} ({verdict}, exit {report.get('exit_code')})")

    if sorted(registers) != sorted(args.expect):
        sys.exit(f"undecided points: expected {' '.join(args.expect)}, found {' '.join(registers)}")


if __name__ == "__main__":
    main()
