#!/usr/bin/env python3
import argparse
import sys

import netlist


def count(design, clocks, gate, spare_prefix=None):
    """Flops by clock port, and those whose clock passes a clock gate's GCLK on its way from that port. Spare
    flops, which hold no state until a change uses them, are left out."""
    flops, gated, plain, stray = {}, {}, [], []
    for flop in design.flops():
        if spare_prefix and flop.startswith(spare_prefix):
            continue
        port, gates = design.clock_source(design.pin(flop, "CLK"))
        if port not in clocks:
            stray.append(flop)
            continue
        behind = any(design.cell(g) == gate for g in gates)
        flops[port] = flops.get(port, 0) + 1
        gated[port] = gated.get(port, 0) + behind
        plain += [] if behind else [flop]
    return flops, gated, plain, stray


def main():
    parser = argparse.ArgumentParser(description="Counts the flops of a netlist whose clock passes a clock gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block it instantiates")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--target", type=float, required=True, help="least share of gated flops, in percent")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells")
    args = parser.parse_args()

    design = netlist.load(args.netlist, args.lib, args.block)
    flops, gated, plain, stray = count(design, args.clock, args.clock_gate, args.spare_prefix)
    total, behind = sum(flops.values()) + len(stray), sum(gated.values())
    for port in args.clock:
        print(f"clock {port}: {flops.get(port, 0)} flops, {gated.get(port, 0)} gated")
    if plain:
        print(f"ungated: {', '.join(plain[:4])}" + (f" and {len(plain) - 4} more" if len(plain) > 4 else ""))
    if stray:
        print(f"{len(stray)} flops reached from no clock port, counted ungated: {', '.join(stray[:4])}")
    share = 100.0 * behind / total if total else 0.0
    ok = total > 0 and share >= args.target
    print(f"{'PASS' if ok else 'FAIL'} clock gating: {total} flops, {behind} gated, {share:.1f}% (target {args.target:g}%)")

    # the blocks' own flops beside the netlist's, for the whole chip
    blocks = 0
    for inst, (cell, pins) in design.module.instances.items():
        if cell not in design.blocks:
            continue
        block = design.blocks[cell]
        for flop in block.flops():
            if args.spare_prefix and flop.startswith(args.spare_prefix):
                continue
            pin, inner = block.clock_source(block.pin(flop, "CLK"))
            port, outer = design.clock_source(pins.get(pin)) if pin else (None, [])
            blocks += 1
            behind += port in args.clock and (any(block.cell(g) == args.clock_gate for g in inner)
                                              or any(design.cell(g) == args.clock_gate for g in outer))
    if blocks:
        total += blocks
        print(f"note: with the blocks' {blocks} flops, {total} flops, {behind} gated, {100.0 * behind / total:.1f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
