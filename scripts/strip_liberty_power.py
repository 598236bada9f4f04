#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"internal_power\s*\([^)]*\)\s*\{")


def closing_brace(text, start):
    depth = 0
    index = start
    quoted = False
    while index < len(text):
        char = text[index]
        if char == '"' and text[index - 1] != "\\":
            quoted = not quoted
        elif not quoted and text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    sys.exit(f"unbalanced braces after offset {start}")


def strip(text):
    pieces = []
    position = 0
    removed = 0
    for match in GROUP.finditer(text):
        if match.start() < position:
            continue
        end = closing_brace(text, match.end() - 1) + 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            line_start = match.start()
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[position:line_start])
        position = end
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file without its internal_power groups.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    stripped, removed = strip(text)

    # Sanity checks on the copy
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")
    if "internal_power" in stripped:
        sys.exit(f"{args.source}: an internal_power group is left after stripping")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"{args.source}: braces do not balance after stripping")
    for word in ("timing", "cell_rise", "rise_constraint", "pin", "bus"):
        before = len(re.findall(rf"\b{word}\s*\(", text))
        after = len(re.findall(rf"\b{word}\s*\(", stripped))
        if before != after:
            sys.exit(f"{args.source}: {word} groups went from {before} to {after}")

    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(stripped)
    print(f"{args.target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
