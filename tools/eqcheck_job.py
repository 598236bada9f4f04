#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBRARY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
MACROS = ["build/kit/fakeram_256x64.lib", "build/kit/fakeram_256x128.lib"]
LAYOUT_ONLY = ["TAPCELL*", "FILLER*", "DECAP*"]
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries(vts):
    found = [PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in vts for group in LIBRARY_GROUPS]
    found += [Path(name) for name in MACROS]
    missing = [str(path) for path in found if not path.is_file()]
    if missing:
        sys.exit(f"missing Liberty: {', '.join(missing)}")
    return [os.path.realpath(path) for path in found]


def without_port(netlist, port, target):
    # The scan outputs become plain wires, so that the netlist has the reference's ports
    text = netlist.read_text()
    module = re.search(r"module\s+fbc\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"{netlist}: no module fbc")
    ports = [name.strip() for name in module[1].split(",")]
    if port not in ports:
        sys.exit(f"{netlist}: fbc has no port {port}")
    ports.remove(port)
    text = text[:module.start(1)] + ", ".join(ports) + text[module.end(1):]
    text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;",
                          lambda found: f"wire {found[1] or ''}{port};", text)
    if count != 1:
        sys.exit(f"{netlist}: no single output declaration of {port}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of fbc equal to its RTL.")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--rtl", required=True, nargs="+", type=Path)
    parser.add_argument("--orders", required=True, type=int, help="N_ORDERS of the netlist")
    parser.add_argument("--hints", type=Path, help="the synthesis stages")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched chains")
    parser.add_argument("--scan-out-gated", action="store_true",
                        help="with --scan: scan_out is gated by scan_en, so it stays and is compared with scan_en at 0")
    parser.add_argument("--vt", nargs="+", default=["LVT", "SLVT"])
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()
    libs = libraries(args.vt)

    # The checker refuses links in its paths and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # REFERENCE
    command = [args.synthesis, "ref", "--top", "fbc", "-G", f"N_ORDERS={args.orders}", "--threads", str(args.threads),
               "-o", inputs / "reference.v", "--findings", work / "reference.findings"]
    command += [word for lib in libs for word in ("--lib", lib)]
    drop_scan_out = args.scan and not args.scan_out_gated
    if drop_scan_out:
        command += ["--remove-port", "scan_out"]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(work / "reference.log", "w") as log:
        if subprocess.run([str(word) for word in command], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"the reference was not written; see {work / 'reference.log'}")
    kinds = {line.split()[0] for line in (work / "reference.findings").read_text().splitlines()
             if line.strip() and not line.startswith("#")}
    loose = sorted(kinds & LOOSE_FINDINGS)

    # NETLIST
    if drop_scan_out:
        without_port(args.netlist, "scan_out", inputs / "netlist.v")
    else:
        shutil.copy(args.netlist, inputs / "netlist.v")
    if args.hints:
        shutil.copytree(args.hints, inputs / "hints")

    # JOB
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: 'fbc'",
        "verilog_design2_top: 'fbc'",
        f"liberty_files: [{', '.join(repr(path) for path in libs)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: ['clk_core', 'clk_fabric']",
        "control_rule: off",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.hints:
        job.append("hints: ['in/hints']")
    if args.scan:
        job.append("constants: {scan_en: 0}")
        job.append(f"ignored_cells: [{', '.join(repr(name) for name in LAYOUT_ONLY)}]")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    if loose:
        print(f"the reference holds values that the RTL leaves open ({', '.join(loose)}), so the job takes them as don't care")

    result = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work)
    print(f"{args.checker} exit {result.returncode} in {work}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
