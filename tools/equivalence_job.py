#!/usr/bin/env python3
import argparse
import os
import re
import shutil

SCAN_OUTPUT = "scan_out"
SCAN_ENABLE = "scan_en"


def without_port(text, port):
    """The netlist with an output port turned into a plain wire, so that nothing drives the port."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header[1].split(",") if p.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declared, count = re.subn(rf"\boutput(\s+(?:\[[^\]]+\]\s*)?){port}\s*;", rf"wire\1{port};", text, count=1)
    if not count:
        raise SystemExit(f"the netlist declares no output {port}")
    return declared


parser = argparse.ArgumentParser(description="Writes the equivalence job of a layout netlist against its RTL.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--job", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--findings", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=3600)
parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE held at the start of the run")
parser.add_argument("--reset-cycles", type=int, default=4)
args = parser.parse_args()

# the checker refuses inputs behind a link or in its own folder
folder = os.path.realpath(os.path.dirname(args.job))
inputs = os.path.join(folder, "in")
os.makedirs(inputs, exist_ok=True)
with open(args.netlist) as text:
    netlist = without_port(text.read(), SCAN_OUTPUT)
with open(os.path.join(inputs, "net.v"), "w") as text:
    text.write(netlist)
hints = os.path.join(inputs, "stages")
shutil.rmtree(hints, ignore_errors=True)
shutil.copytree(os.path.realpath(args.hints), hints)

# an x that the reference holds may take any value where the RTL leaves it open
with open(args.findings) as text:
    kinds = {line.split("\t")[0].split()[0] for line in text if line.strip()}
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libs.split())
clocks = ", ".join(f"'{clock}'" for clock in args.clocks.split())
with open(os.path.join(folder, os.path.basename(args.job)), "w") as job:
    job.write(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{SCAN_ENABLE}: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
""")
    # A level whose synthesis codes some registers anew is compared from its reset, where both codes meet.
    if args.reset:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
        job.write(f"reset: {{{pairs}}}\nreset_cycles: {args.reset_cycles}\n")
