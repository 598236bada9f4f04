#!/usr/bin/env python3
import argparse
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

LINE = "assign tile_raw = header_attr[18] && coded_size >= RAW_SIZE;"
COMPARISON = "header_attr[18] && coded_size >= RAW_SIZE"

MUTANTS = {
    "rule_1.2": "header_attr[18] && coded_size > RAW_SIZE",
    "raw_stuck_0": "1'b0",
    "raw_stuck_1": "1'b1",
    "raw_inverted": f"!({COMPARISON})",
    "fallback_stuck_0": "1'b0 && coded_size >= RAW_SIZE",
    "fallback_stuck_1": "1'b1 && coded_size >= RAW_SIZE",
}
for bit in range(11):
    MUTANTS[f"limit_bit_{bit}"] = f"header_attr[18] && coded_size >= (RAW_SIZE ^ 11'd{1 << bit})"


def main():
    parser = argparse.ArgumentParser(description="Run the raw limit run on mutants of band_stats' raw comparison; "
                                                 "every mutant must make it fail.")
    parser.add_argument("--band-stats", required=True, type=Path)
    parser.add_argument("--list", required=True, type=Path, help="the bench's file list, which names --band-stats")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--simulate", required=True, help="the four-state simulation command")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    source = args.band_stats.read_text()
    if source.count(LINE) != 1:
        sys.exit(f"raw mutants: {args.band_stats} does not hold the line '{LINE}' once")
    files = args.list.read_text().splitlines()
    if files.count(str(args.band_stats)) != 1:
        sys.exit(f"raw mutants: {args.list} does not name {args.band_stats} once")
    shutil.rmtree(args.out, ignore_errors=True)

    missed = []
    for name, expression in MUTANTS.items():
        folder = args.out / name
        folder.mkdir(parents=True)
        mutant = folder / "band_stats.sv"
        mutant.write_text(source.replace(LINE, f"assign tile_raw = {expression};"))
        listing = folder / "bench.f"
        listing.write_text("\n".join(str(mutant) if line == str(args.band_stats) else line for line in files) + "\n")
        log = folder / "run.log"
        command = shlex.split(args.simulate) + ["--top", "fbc_tb", "--list", str(listing), "--log", str(log)]
        command += shlex.split(args.plusargs)
        try:
            result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        failed = any(line.startswith("BENCH FAIL") for line in lines)
        passed = any(line.startswith("BENCH PASS") for line in lines) and not failed
        if failed:
            first = next((line for line in lines if line.startswith("BENCH ERROR")), "")
            print(f"raw mutants: {name} caught: {first[:110]}")
        elif passed and code == 0:
            missed.append(name)
            print(f"raw mutants: {name} survived")
        else:
            missed.append(name)
            print(f"raw mutants: {name} did not finish (exit {code}), see {log}")
    print(f"raw mutants: {len(MUTANTS) - len(missed)} of {len(MUTANTS)} caught")
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
