#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FILL = re.compile(r"^(FILLER|DECAP)")


def masters_of_def(handle):
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                yield match.group(2)


def masters_of_netlist(handle):
    for line in handle:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) != "module":
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a DEF or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    opener = gzip.open if args.layout.endswith(".gz") else open
    reader = masters_of_def if re.search(r"\.def(\.gz)?$", args.layout) else masters_of_netlist
    cells = 0
    slvt = 0
    fill = 0
    with opener(args.layout, "rt") as handle:
        for master in reader(handle):
            if not CELL.search(master):
                continue
            if FILL.match(master):
                fill += 1
                continue
            cells += 1
            if master.endswith("_SL"):
                slvt += 1

    if cells == 0:
        sys.exit(f"slvt_share: no standard cells in {args.layout}")
    share = 100.0 * slvt / cells
    print(f"slvt_share: {slvt} SLVT of {cells} standard cells, {share:.1f}% "
          f"(limit {args.limit:g}%, {fill} fill and decap cells not counted) in {args.layout}")
    if share > args.limit:
        sys.exit(f"slvt_share: FAIL, {share:.1f}% SLVT is over the limit of {args.limit:g}%")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
