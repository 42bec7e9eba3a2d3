#!/usr/bin/env python3
import argparse
import re
import sys

import netlist
import simulation

TEST_MODE = "test_mode"
EXTRA_BITS = 100


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def scan_loads(design, net):
    """The scan flops, block scan inputs and scan output ports that a net reaches through buffers, inverters and
    gates whose other inputs come from test_mode."""
    found, level, seen = [], [net], {net}
    while level:
        following = []
        for name in level:
            if name in design.outputs and name.startswith("scan_out["):
                found.append(("port", name, None))
            for inst, pin in design.loads.get(name, []):
                kind = design.kind(inst)
                if kind == "flop" and pin == "SCD":
                    found.append(("flop", inst, None))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", inst, pin))
                elif kind in ("buffer", "inverter") or (kind == "logic" and gated_by_test_mode(design, inst, pin)):
                    for out_pin, net_out in design.module.instances[inst][1].items():
                        if design.direction(design.cell(inst), out_pin) == "output" and net_out not in seen:
                            seen.add(net_out)
                            following.append(net_out)
        level = following
    return found


def gated_by_test_mode(design, inst, pin):
    pins = design.module.instances[inst][1]
    others = [net for p, net in pins.items() if p != pin and design.direction(design.cell(inst), p) == "input"]
    return bool(others) and all(design.source_port(net) == TEST_MODE for net in others)


def trace(design, start, cache):
    """The flops from the net start to a scan output port, as (design, path, flop), and the port or a fault."""
    flops, net, seen = [], start, set()
    while True:
        found = scan_loads(design, net)
        if len(found) != 1:
            where = f"after {flops[-1][1]}" if flops else "at its scan input"
            what = "reaches nothing" if not found else f"forks to {', '.join(f[1] for f in found[:4])}"
            return flops, f"{what} {where}"
        kind, name, pin = found[0]
        if kind == "port":
            return flops, name
        if name in seen:
            return flops, f"loops back to {name}"
        seen.add(name)
        if kind == "flop":
            flops.append((design, name, name))
            net = design.pin(name, "Q")
            continue
        block = design.blocks[design.cell(name)]
        key = (block.module.name, pin)
        if key not in cache:
            cache[key] = trace(block, pin, cache)
        inner, end = cache[key]
        flops += [(d, f"{name}/{path}", flop) for d, path, flop in inner]
        if not end.startswith("scan_out["):
            return flops, f"{end} inside {name}"
        net = design.pin(name, end)


def first_stage(design, flop):
    """Whether a flop takes a constant, a port or another clock's flop, through buffers and inverters."""
    net = design.pin(flop, "D")
    own_clock = design.clock_source(design.pin(flop, "CLK"))[0]
    for _ in range(8):
        if net is None or net in design.inputs:
            return True
        source = design.driver(net)
        if source is None:
            return True
        inputs = [p for p in design.module.instances[source[0]][1]
                  if design.direction(design.cell(source[0]), p) == "input"]
        if design.kind(source[0]) == "flop":
            return design.clock_source(design.pin(source[0], "CLK"))[0] != own_clock
        if not inputs:
            return True
        if len(inputs) != 1:
            return False
        net = design.pin(source[0], inputs[0])
    return False


def bench(design, lengths, clocks, holds):
    chains = len(lengths)
    cycles = 2 * max(lengths) + EXTRA_BITS
    signals = {clock: "clock" for clock in clocks}
    signals.update({port: f"{simulation.width(design, port)}'d{value}" for port, value in holds.items()})
    signals["scan_in"], signals["scan_out"] = "scan_in", "scan_out"
    return f"""`timescale 1ns/1ps
module tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit history [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int wrong [CHAINS];
  int failed = 0;

{simulation.instance(design, signals)}
  initial begin
    for (int c = 0; c < CHAINS; c++) state[c] = 32'h2545_f491 ^ (c * 32'h9e37_79b9);

    // every chain shifts its own pseudo-random bits, and each must leave exactly LENGTH edges later
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && scan_out[c] !== history[c][t - LENGTH[c]]) begin
          if (wrong[c] < 3)
            $display("chain %0d: scan_out %b after %0d edges, %b went in %0d edges before", c, scan_out[c], t,
                     history[c][t - LENGTH[c]], LENGTH[c]);
          wrong[c]++;
        end
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        history[c][t] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #25 clock = 1'b1;
      #25 clock = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, LENGTH[c], CYCLES - LENGTH[c], wrong[c]);
      failed += wrong[c] != 0;
    end
    if (failed != 0) $error("%0d chains corrupt the shifted pattern", failed);
    $display("scan shift done");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a placed netlist and shifts a pattern through it.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block it instantiates")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and macros")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run in the output folder")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells")
    args = parser.parse_args()

    design = netlist.load(args.netlist, args.lib, args.block)
    report = Report()
    chains = simulation.width(design, "scan_in") if "scan_in" in design.module.ports else 0
    report.check("scan chains", chains == args.chains and simulation.width(design, "scan_out") == chains,
                 f"{chains} scan inputs, {args.chains} wanted")
    if chains == 0:
        return 1

    # chains traced from the netlist
    lengths, chained, cache = [], set(), {}
    for chain in range(chains):
        flops, end = trace(design, f"scan_in[{chain}]", cache)
        lengths.append(len(flops))
        chained |= {path for _, path, _ in flops}
        ok = end == f"scan_out[{chain}]" and flops
        blocks = sorted({path.split("/")[0] for _, path, _ in flops if "/" in path})
        detail = f"{len(flops)} flops from scan_in[{chain}]" + (f" through {', '.join(blocks)}" if blocks else "")
        report.check(f"scan chain {chain}", ok, detail + (f" to {end}" if end.startswith("scan_out[") else f", {end}"))
        if ok:
            last_design, last_path, last = flops[-1]
            risky = first_stage(last_design, last)
            report.check(f"scan chain {chain} end", not risky,
                         f"ends on {last_path}, which {'may be a' if risky else 'is no'} synchronizer's first stage")
    # spare flops stay off the chains until a change uses them
    spare = args.spare_prefix or "\0"
    own = {f for f in design.flops() if design.pin(f, "SCD") is not None and not f.startswith(spare)}
    loose = own - chained
    report.check("scan stitched", bool(own) and not loose,
                 f"{len(own) - len(loose)} of {len(own)} own scan flops on the chains" +
                 (f", not {', '.join(sorted(loose)[:4])}" if loose else ""))
    for inst, (cell, _) in design.module.instances.items():
        if cell in design.blocks:
            inner = {f for f in design.blocks[cell].flops()
                     if design.blocks[cell].pin(f, "SCD") is not None and not f.startswith(spare)}
            passed = {path.split("/", 1)[1] for path in chained if path.startswith(f"{inst}/")}
            report.check(f"scan stitched {inst}", bool(inner) and inner == passed,
                         f"{len(inner & passed)} of {len(inner)} scan flops on the chains through it")

    # shift through every chain at once
    holds = dict(h.split("=", 1) for h in args.hold)
    files = args.model + args.block + [args.netlist]
    status, log = simulation.run(args.out, files, bench(design, lengths, args.clock, holds), args.simulate)
    results = {int(m[1]): (int(m[2]), int(m[3])) for m in re.finditer(r"^chain (\d+): \d+ flops, (\d+) bits compared, (\d+) wrong", log, re.M)}
    for chain in range(chains):
        compared, wrong = results.get(chain, (0, -1))
        report.check(f"scan shift {chain}", wrong == 0 and compared > 0,
                     f"{compared - wrong if wrong >= 0 else 0} of {compared} bits out intact after {lengths[chain]} edges"
                     if wrong >= 0 else "no result in the simulation log")
    done = "scan shift done" in log
    report.check("scan simulation", status == 0 and done,
                 f"exit {status}, {'finished' if done else 'never finished'}, log {args.out}/sim.log")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
