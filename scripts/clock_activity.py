#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import netlist
import power_ratio
from power_breakdown import plain, register_group

KINDS = ("clock", "macro-reads", "root-gate")


def read_rules(path):
    """Rules as (line, kind, workloads, target, limit, reason); an unread line is an error."""
    rules = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 4)
        if len(words) < 5 or words[0] not in KINDS:
            raise ValueError(f"{path}:{number}: unread rule {text!r}")
        try:
            limit = float(words[3])
        except ValueError:
            raise ValueError(f"{path}:{number}: limit {words[3]!r} is not a number") from None
        rules.append((number, words[0], words[1].split(","), words[2], limit, words[4]))
    if not rules:
        raise ValueError(f"{path}: no rules")
    return rules


def pattern(text):
    """A register pattern in which * and ? are wildcards and brackets stand for themselves."""
    return re.compile("^" + re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


class Run:
    """The pin activity of one workload, with its clock cycles."""

    def __init__(self, path, scope, clock):
        header, roots = power_ratio.read_saif(path)
        top = power_ratio.find_scope(roots, scope)
        if top is None:
            raise ValueError(f"{path}: no instance {scope}")
        self.path, self.duration = path, int(header["DURATION"])
        self.pins = {name: child.nets for name, child in top.children.items()}
        if clock not in top.nets or not top.nets[clock][3]:
            raise ValueError(f"{path}: the clock port {clock} does not toggle")
        self.cycles = top.nets[clock][3] / 2

    def pin(self, instance, pin):
        times = self.pins.get(plain(instance), {}).get(pin)
        if times is None:
            raise ValueError(f"{self.path}: no activity of {plain(instance)}/{pin}")
        return times

    def edges(self, instance, pin):
        """Rising edges per clock cycle."""
        return self.pin(instance, pin)[3] / 2 / self.cycles

    def high(self, instance, pin):
        """Share of the run's time at 1."""
        return self.pin(instance, pin)[1] / self.duration


def clock_rule(design, groups, run, target, limit):
    """Each register group that the pattern names, with its mean clock edges per cycle."""
    matched = sorted(name for name in groups if pattern(target).match(name))
    if not matched:
        raise ValueError(f"the pattern {target} names no register")
    found = []
    for name in matched:
        flops = groups[name]
        mean = sum(run.edges(flop, "CLK") for flop in flops) / len(flops)
        found.append((mean <= limit, f"{name} {mean:.4f} clock edges per cycle over {len(flops)} bits"))
    return found


def reads_rule(design, groups, run, target, limit, macros, read_pins):
    """Each macro's reads per cycle, as the high time of the lowest of its read enables, against the high
    time of the register that marks an accepted sample."""
    flops = [flop for name, members in groups.items() if pattern(target).match(name) for flop in members]
    if len(flops) != 1:
        raise ValueError(f"the pattern {target} names {len(flops)} flops, not one")
    samples = run.high(flops[0], "Q")
    found = []
    for macro in macros:
        reads = min(run.high(macro, pin) for pin in read_pins)
        found.append((reads <= samples + limit, f"{plain(macro)} {reads:.4f} reads per cycle, "
                      f"{samples:.4f} samples per cycle ({register_group(flops[0])})"))
    return found


def gate_rule(design, run, target, limit):
    """The clock edges per cycle at the output of the clock gate of an RTL instance."""
    gates = [name for name in design.module.instances
             if plain(name).startswith(target + ".") and design.kind(name) == "clock_gate"]
    if len(gates) != 1:
        raise ValueError(f"the instance {target} holds {len(gates)} clock gates, not one")
    edges = run.edges(gates[0], "GCLK")
    return [(edges <= limit, f"{plain(gates[0])} {edges:.4f} output edges per cycle, enable high "
             f"{run.high(gates[0], 'GATE'):.4f} of the time")]


def main():
    parser = argparse.ArgumentParser(description="Clock and macro activity of the final netlist's runs "
                                     "against a table of rules.")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--workload", action="append", required=True, help="NAME=PIN_ACTIVITY")
    parser.add_argument("--scope", required=True, help="instance path of the design in the runs, parted by /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macro-cell", required=True)
    parser.add_argument("--read-pin", action="append", required=True, help="a read enable of the macro")
    parser.add_argument("--spare-prefix")
    args = parser.parse_args()

    try:
        rules = read_rules(args.rules)
        design = netlist.load(args.netlist, args.lib)
    except (OSError, ValueError) as error:
        print(f"FAIL clock activity inputs: {error}")
        return 1

    groups = defaultdict(list)
    for flop in design.flops():
        if not (args.spare_prefix and plain(flop).startswith(args.spare_prefix)):
            groups[register_group(flop)].append(flop)
    macros = sorted(name for name, (cell, _) in design.module.instances.items() if cell == args.macro_cell)
    if not macros:
        print(f"FAIL clock activity inputs: no {args.macro_cell} in {args.netlist}")
        return 1

    runs, failed = {}, 0
    for entry in args.workload:
        name, path = entry.split("=", 1)
        try:
            runs[name] = Run(path, args.scope, args.clock)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {name} activity: {error}")
            failed += 1

    for number, kind, workloads, target, limit, reason in rules:
        for workload in workloads:
            label = f"{kind} {workload} {target}"
            if workload not in runs:
                print(f"FAIL {label}: no activity of the workload {workload} (rule on line {number})")
                failed += 1
                continue
            run = runs[workload]
            try:
                if kind == "clock":
                    found = clock_rule(design, groups, run, target, limit)
                elif kind == "macro-reads":
                    found = reads_rule(design, groups, run, target, limit, macros, args.read_pin)
                else:
                    found = gate_rule(design, run, target, limit)
            except ValueError as error:
                print(f"FAIL {label}: {error} (rule on line {number})")
                failed += 1
                continue
            for ok, text in found:
                failed += not ok
                bound = f"at most {limit:g} above the samples" if kind == "macro-reads" else f"at most {limit:g}"
                print(f"{'PASS' if ok else 'FAIL'} {label}: {text} ({bound})")

    print(f"clock activity: {len(rules)} rules on {len(runs)} workloads, "
          f"{'no failures' if not failed else f'{failed} failures'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
