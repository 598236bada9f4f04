#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def block_masters(lef_files):
    masters = set()
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters.add(macro)
    return masters


def read_def(path, masters):
    macros = {}
    blockages = Counter()
    sections = set()
    section = None
    entry = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                    sections.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text = " ".join(entry.split())
            entry = ""
            if section == "BLOCKAGES":
                blockages[text] += 1
                continue
            fields = text.split()
            if len(fields) < 3 or fields[2] not in masters:
                continue
            place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            halo = re.search(r"\+ HALO( SOFT)? (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            macros[fields[1]] = {
                "master": fields[2],
                "status": place[1] if place else "UNPLACED",
                "location": (int(place[2]), int(place[3])) if place else None,
                "orientation": place[4] if place else None,
                "halo": halo[0] if halo else "no halo",
            }
    if "COMPONENTS" not in sections:
        sys.exit(f"FAIL {path} has no COMPONENTS section")
    return macros, blockages


def main():
    parser = argparse.ArgumentParser(description="Compare the macros and keep-outs of a layout with the base's.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    args = parser.parse_args()

    try:
        masters = block_masters(args.lef)
        base_macros, base_blockages = read_def(args.base, masters)
        final_macros, final_blockages = read_def(args.final, masters)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not masters:
        sys.exit("FAIL no block macro in the LEF files")
    if not base_macros:
        sys.exit(f"FAIL {args.base} has no macro")

    faults = []
    for name in sorted(base_macros.keys() - final_macros.keys()):
        faults.append(f"{name} of the base is missing")
    for name in sorted(final_macros.keys() - base_macros.keys()):
        faults.append(f"{name} is not in the base")
    for name in sorted(base_macros.keys() & final_macros.keys()):
        base = base_macros[name]
        final = final_macros[name]
        if final["master"] != base["master"]:
            faults.append(f"{name} is {final['master']}, the base's is {base['master']}")
        if final["location"] != base["location"]:
            faults.append(f"{name} location {final['location']} differs from the base's {base['location']}")
        if final["orientation"] != base["orientation"]:
            faults.append(f"{name} orientation {final['orientation']} differs from the base's {base['orientation']}")
        if final["status"] != "FIXED":
            faults.append(f"{name} is {final['status']}, not FIXED")
        if final["halo"] != base["halo"]:
            faults.append(f"{name} has {final['halo']}, the base has {base['halo']}")
    for text, count in sorted((base_blockages - final_blockages).items()):
        faults.append(f"blockage missing ({count}x): {text}")
    for text, count in sorted((final_blockages - base_blockages).items()):
        faults.append(f"blockage not in the base ({count}x): {text}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"macros: {len(final_macros)} in {args.final}, {len(base_macros)} in {args.base}; "
          f"blockages: {sum(final_blockages.values())} and {sum(base_blockages.values())}")
    if faults:
        print(f"macro check: {len(faults)} faults")
        return 1
    print("macro check: every macro, halo and placement blockage equals the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
