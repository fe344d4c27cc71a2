#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv.py : equivalence of a layout netlist against the RTL
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys


def rtl_sources(file_list):
    sources = []
    with open(file_list) as handle:
        for line in handle:
            line = line.split("#")[0].split("//")[0].strip()
            if line:
                sources.append(os.path.abspath(line))
    return sources


# The scan outputs exist only after stitching, so the netlist copy keeps
# them as inner wires and the reference leaves them out
def strip_scan_outputs(source, target):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit("equiv: no scan_out declaration in the netlist")
    with open(target, "w") as handle:
        handle.write(text)


def rtl_golden(args, work, inputs, libs):
    strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))

    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.found"), "--remove-port", "scan_out"]
    for lib in libs:
        reference += ["--lib", os.path.realpath(lib)]
    reference += rtl_sources(args.file_list)
    result = subprocess.run(reference, cwd=work)
    if result.returncode != 0:
        sys.exit(f"equiv: reference failed with {result.returncode}")

    # An x that the source leaves open lets the netlist take any value there,
    # so such findings turn the golden's x into don't-care
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & open_kinds else "free"
    print(f"equiv: golden_x {golden_x}, findings {' '.join(sorted(kinds & open_kinds)) or 'none open'}")

    return f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
golden_x: {golden_x}
coarse_cells: true
hints: ['in/hints']
"""


# Both netlists keep their scan ports. The clock tree stage orders the
# chains anew, so the two agree only with scan_en held at 0. A golden
# netlist from synthesis has no chains, so both then lose scan_out.
def netlist_golden(args, inputs):
    if args.strip_scan:
        strip_scan_outputs(args.golden_netlist, os.path.join(inputs, "golden.v"))
        strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))
    else:
        shutil.copyfile(args.golden_netlist, os.path.join(inputs, "golden.v"))
        shutil.copyfile(args.netlist, os.path.join(inputs, "net.v"))
    return "input_paths: ['in/golden.v', 'in/net.v']\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden-netlist", help="netlist to compare against, in place of the RTL")
    parser.add_argument("--strip-scan", action="store_true",
                        help="compare the two netlists without their scan outputs")
    parser.add_argument("--hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--file-list")
    parser.add_argument("--libs", required=True, help="Liberty files, blank separated")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if not args.golden_netlist and not (args.hints and args.file_list):
        parser.error("the RTL golden needs --hints and --file-list")

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    libs = args.libs.split()
    if args.golden_netlist:
        job = netlist_golden(args, inputs)
    else:
        job = rtl_golden(args, work, inputs, libs)

    lib_list = ", ".join(f"'{os.path.realpath(lib)}'" for lib in libs)
    job += f"""verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{lib_list}]
mode: replace
clock: ['clk_core', 'clk_fab']
control_rule: off
constants: {{scan_en: 0}}
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'report.json'
log_file: 'equiv.log'
"""
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: exit {result.returncode}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
