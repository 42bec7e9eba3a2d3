#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import netlist
import simulation

RESET_CYCLES = 10
HELD_NS = 20.0


def signal(control):
    """A port of the design, or a hierarchical reference to an output of one of its blocks."""
    return "dut." + control.replace("/", ".") if "/" in control else control


def bench(design, clocks, resets, holds, controls, run_ns):
    # The resets assert at time 0 with the clocks stopped, so the outputs must settle by the asynchronous
    # reset alone. The clocks then run for ten cycles of the slowest before the release, which falls off
    # every edge.
    release = RESET_CYCLES * max(clocks.values()) + 1.3
    ports = [c for c in controls if "/" not in c]
    others = [p for p, d in design.module.ports.items() if d == "output" and p not in ports]
    signals = {port: port for port in list(clocks) + resets + ports + others}
    signals.update({port: f"{simulation.width(design, port)}'d{value}" for port, value in holds.items()})
    lines = ["`timescale 1ns/1ps", "module tb;"]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [f"  logic {reset} = 1'b0;" for reset in resets]
    lines += [f"  wire [{simulation.width(design, port) - 1}:0] {port};" for port in ports + others]
    lines += [f"  int unknown [{len(controls)}];", f"  int samples [{len(controls)}];",
              f"  realtime first [{len(controls)}];", "  bit running = 1'b0;", "  bit released = 1'b0;",
              "  int failed = 0;", ""]
    lines += [f"  always #{period / 2:g} if (running) {clock} = ~{clock};" for clock, period in clocks.items()]
    lines += ["", simulation.instance(design, signals)]
    lines += ["  task automatic sample();"]
    for index, port in enumerate(controls):
        lines += [f"    samples[{index}]++;",
                  f"    if ($isunknown({signal(port)})) begin",
                  f"      if (unknown[{index}] == 0) first[{index}] = $realtime;",
                  f"      unknown[{index}]++;",
                  "    end"]
    lines += ["  endtask", ""]
    lines += [f"  always @(negedge {clock}) if (released) sample();" for clock in clocks]
    lines += ["", "  initial begin", f"    #{HELD_NS:g};"]
    for port in controls:
        lines += [f'    $display("under reset {port}: %b", {signal(port)});',
                  f"    failed += $isunknown({signal(port)});"]
    lines += ["    running = 1'b1;", f"    #{release:g};"]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += ["    released = 1'b1;", f"    #{run_ns:g};"]
    for index, port in enumerate(controls):
        lines += [f'    $display("output {port}: %0d unknown of %0d samples, first at %0.1f ns, last %b", '
                  f"unknown[{index}], samples[{index}], first[{index}], {signal(port)});",
                  f"    failed += unknown[{index}] != 0;"]
    lines += [f'    if ($isunknown({port})) $display("note: {port} is %b at the end", {port});' for port in others]
    lines += ['    if (failed != 0) $error("%0d control outputs unknown in or after reset", failed);',
              '    $display("reset run done");', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Runs a placed netlist from all-X through its resets and finds control outputs left unknown.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block it instantiates")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and macros")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held throughout")
    parser.add_argument("--control", action="append", default=[], help="pattern of the control outputs, or BLOCK/PORT")
    parser.add_argument("--run-ns", type=float, default=20000.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run in the output folder")
    args = parser.parse_args()

    design = netlist.load(args.netlist, args.lib, args.block)
    ports = design.module.ports
    failed = 0
    missing = [p for p in [c.split("=")[0] for c in args.clock] + args.reset if ports.get(p) != "input"]
    controls = []
    pins = [f"{inst}/{port}" for inst, (cell, _) in design.module.instances.items() if cell in design.blocks
            for port, direction in design.blocks[cell].module.ports.items() if direction == "output"]
    for pattern in args.control:
        candidates = pins if "/" in pattern else [p for p in ports if ports[p] == "output"]
        matched = [p for p in candidates if fnmatch.fnmatch(p, pattern)]
        controls += [p for p in matched if p not in controls]
        missing += [] if matched else [pattern]
    if missing:
        print(f"FAIL ports: {', '.join(missing)} not found on {design.module.name}")
        return 1

    clocks = {c.split("=")[0]: float(c.split("=")[1]) for c in args.clock}
    holds = dict(h.split("=", 1) for h in args.hold)
    files = args.model + args.block + [args.netlist]
    status, log = simulation.run(args.out, files, bench(design, clocks, args.reset, holds, controls, args.run_ns),
                                 args.simulate)
    held = dict(re.findall(r"^under reset (\S+): (\S+)", log, re.M))
    results = {m[1]: m for m in re.finditer(r"^output (\S+): (\d+) unknown of (\d+) samples, first at (\S+) ns, last (\S+)", log, re.M)}
    for port in controls:
        found = results.get(port)
        if found is None or port not in held:
            print(f"FAIL {port}: no result in the simulation log")
            failed += 1
            continue
        unknown, samples = int(found[2]), int(found[3])
        ok = unknown == 0 and samples > 0 and re.fullmatch(r"[01]+", held[port]) is not None
        print(f"{'PASS' if ok else 'FAIL'} {port}: {held[port]} under reset before any clock edge, "
              f"{unknown} unknown of {samples} samples after the release, "
              + (f"first at {found[4]} ns, " if unknown else "") + f"{found[5]} at the end")
        failed += not ok
    for note in re.findall(r"^note: .*$", log, re.M):
        print(note)
    done = "reset run done" in log
    print(f"{'PASS' if status == 0 and done else 'FAIL'} reset simulation: exit {status}, "
          f"{'finished' if done else 'never finished'}, log {args.out}/sim.log")
    failed += not (status == 0 and done)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
