#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def plain(name):
    """A name with its escapes taken out, as the netlist and the activity file both give it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """The header entries and the instance tree of a SAIF file, with each net's (T0, T1, TX, TC)."""
    tokens = SAIF_TOKEN.findall(open(path).read())
    at = 0

    def group():
        nonlocal at
        if tokens[at] != "(":
            raise ValueError(f"{path}: '(' expected at token {at}, found {tokens[at]!r}")
        at += 1
        items = []
        while tokens[at] != ")":
            if tokens[at] == "(":
                items.append(group())
            else:
                items.append(tokens[at])
                at += 1
        at += 1
        return items

    try:
        tree = group()
    except IndexError:
        raise ValueError(f"{path}: the file ends inside a group") from None
    if at != len(tokens) or not tree or tree[0] != "SAIFILE":
        raise ValueError(f"{path}: not one SAIFILE group")

    header, roots = {}, {}

    def instance(items):
        scope = Scope(plain(items[1]))
        for item in items[2:]:
            if not isinstance(item, list):
                raise ValueError(f"{path}: stray word {item!r} in instance {scope.name}")
            if item[0] in ("NET", "PORT"):
                for net in item[1:]:
                    times = {entry[0]: int(entry[1]) for entry in net[1:]
                             if isinstance(entry, list) and len(entry) == 2}
                    if not all(key in times for key in ("T0", "T1", "TC")):
                        raise ValueError(f"{path}: net {net[0]} in {scope.name} lacks T0, T1 or TC")
                    scope.nets[plain(net[0])] = (times["T0"], times["T1"], times.get("TX", 0), times["TC"])
            elif item[0] == "INSTANCE":
                child = instance(item)
                scope.children[child.name] = child
        return scope

    for item in tree[1:]:
        if not isinstance(item, list):
            raise ValueError(f"{path}: stray word {item!r}")
        if item[0] == "INSTANCE":
            root = instance(item)
            roots[root.name] = root
        else:
            header[item[0]] = " ".join(item[1:])
    for key in ("DURATION", "TIMESCALE"):
        if key not in header:
            raise ValueError(f"{path}: no {key}")
    return header, roots


def find_scope(roots, path):
    names = path.split("/")
    scope = roots.get(names[0])
    for name in names[1:]:
        scope = scope.children.get(name) if scope else None
    return scope


def saif_name(name):
    return re.sub(r"([()\\])", r"\\\1", name.lstrip("\\"))


def pin_activity(module, modules, scope, duration, lines, counts):
    """Writes each cell pin of the module with the activity of its net, and descends into the blocks."""
    def activity(net):
        net = module.net(net)
        if net in ("1'b0", "1'b1"):
            counts["constant"] += 1
            return (duration, 0, 0, 0) if net == "1'b0" else (0, duration, 0, 0)
        return scope.nets.get(plain(net.lstrip("\\")))

    def row(name, times):
        return f"({saif_name(name)} (T0 {times[0]}) (T1 {times[1]}) (TX {times[2]}) (TC {times[3]}))"

    ports = [bit for port in module.ports for bit in module.bits(port)]
    found = [(bit, scope.nets[plain(bit.lstrip("\\"))]) for bit in ports if plain(bit.lstrip("\\")) in scope.nets]
    counts["pins"] += len(ports)
    counts["missing"] += len(ports) - len(found)
    lines += ["(NET"] + [row(bit, times) for bit, times in found] + [")"]
    for name, (cell, pins) in module.instances.items():
        if cell in modules:
            child = scope.children.get(plain(name.lstrip("\\")))
            if child is None:
                raise ValueError(f"no activity of the block instance {scope.name}/{name}")
            lines.append(f"(INSTANCE {saif_name(name)}")
            pin_activity(modules[cell], modules, child, duration, lines, counts)
            lines.append(")")
            continue
        rows = []
        for pin, net in pins.items():
            counts["pins"] += 1
            times = activity(net)
            if times is None:
                counts["missing"] += 1
            else:
                counts["unknown"] += times[2] >= duration
                rows.append(row(pin, times))
        if rows:
            lines += [f"(INSTANCE {saif_name(name)}", "(NET"] + rows + ["))"]


def bench_passed(log):
    # the simulator's own notes may follow the bench's last line
    lines = [line.strip() for line in open(log)]
    return "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)


def activity(args):
    """Net activity of a testbench run, as the simulator writes it, turned into activity on every cell pin."""
    if args.log and not bench_passed(args.log):
        print(f"FAIL {args.workload} bench: {args.log} holds no BENCH PASS, or a BENCH FAIL")
        return 1
    try:
        header, roots = read_saif(args.saif)
        scope = find_scope(roots, args.scope)
        if scope is None:
            raise ValueError(f"{args.saif}: no instance {args.scope}")
        modules = {}
        for path in args.netlist:
            modules.update(netlist.read_netlist(path))
        if args.top not in modules:
            raise ValueError(f"no module {args.top} in {' '.join(args.netlist)}")
        duration = int(header["DURATION"])
        names = args.scope.split("/")
        lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
                 f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {duration})"]
        lines += [f"(INSTANCE {saif_name(name)}" for name in names]
        counts = {"pins": 0, "missing": 0, "constant": 0, "unknown": 0}
        pin_activity(modules[args.top], modules, scope, duration, lines, counts)
        lines += [")"] * len(names) + [")"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.workload} activity: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.workload} activity: {counts['pins']} pins and ports, {counts['missing']} without a net in the run, "
          f"{counts['constant']} on constants, {counts['unknown']} unknown throughout, "
          f"over {duration} x {header['TIMESCALE']}")
    return 0


class Spef:
    """A SPEF file as its header, name map and nets, each net as its name, total and lines."""

    def __init__(self, path):
        self.path, self.header, self.names, self.ports, self.nets = path, [], {}, [], []
        section = "header"
        net = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                section, net = "nets", [words[1], float(words[2]), []]
            elif words[0] == "*END":
                if net is None:
                    raise ValueError(f"{path}: *END outside a net")
                self.nets.append(net)
                net = None
            elif net is not None:
                net[2].append(words)
            elif section == "header":
                self.header.append(line.rstrip("\n"))
            elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                self.names[words[0]] = words[1]
            elif section == "ports":
                self.ports.append(words)
            else:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
        if net is not None:
            raise ValueError(f"{path}: the file ends inside the net {net[0]}")
        if "*DIVIDER /" not in self.header or "*DELIMITER :" not in self.header:
            raise ValueError(f"{path}: a divider other than / or a delimiter other than :")

    def name(self, token):
        """A net, port or pin node with its name map entries written out."""
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail

    def pins(self, net):
        return [pin for pin, _ in self.connections(net)]

    def connections(self, net):
        """Each port and pin of a net with its direction."""
        return [(self.name(words[1]), words[2]) for words in net[2] if words[0] in ("*P", "*I")]

    def write(self, path, nets):
        with open(path, "w") as out:
            out.write("\n".join(self.header) + "\n\n*NAME_MAP\n")
            out.write("".join(f"{key} {value}\n" for key, value in self.names.items()))
            out.write("\n*PORTS\n" + "".join(" ".join(words) + "\n" for words in self.ports))
            for name, total, lines in nets:
                out.write(f"\n*D_NET {name} {total:g}\n")
                out.write("".join(" ".join(words) + "\n" for words in lines) + "*END\n")


def parasitics(args):
    """Parts the nets that cross into a block from the rest of both files, each such net with the
    capacitance of the top's wire and of the block's wire behind the pin."""
    try:
        top, block = Spef(args.spef), Spef(args.block_spef)
        instances = set(args.instance)

        port_nets = {}
        for net in block.nets:
            ports = [block.name(words[1]) for words in net[2] if words[0] == "*P"]
            if len(ports) > 1:
                raise ValueError(f"{block.path}: the net {block.name(net[0])} joins the ports {' '.join(ports)}")
            if ports:
                port_nets[ports[0]] = net

        kept, loads, reached = [], [], set()
        for net in top.nets:
            crossings = [pin.split(":") for pin in top.pins(net) if pin.split(":")[0] in instances]
            if not crossings:
                kept.append(net)
                continue
            capacitance = net[1]
            drivers = [plain(pin).replace(":", "/") for pin, direction in top.connections(net)
                       if pin.split(":")[0] not in instances and direction == ("O" if ":" in pin else "I")]
            for instance, port in crossings:
                if port not in port_nets:
                    raise ValueError(f"{block.path}: no net at the port {port}, which {top.name(net[0])} reaches")
                capacitance += port_nets[port][1]
                drivers += [f"{instance}/{plain(pin).replace(':', '/')}" for pin, direction
                            in block.connections(port_nets[port]) if ":" in pin and direction == "O"]
                reached.add((instance, port))
            loads.append((plain(top.name(net[0])), capacitance, drivers))
    except (OSError, ValueError) as error:
        print(f"FAIL parasitics: {error}")
        return 1

    # a port that some instance leaves open keeps the block's own wire in every instance
    open_ports = {port for port in port_nets for instance in instances if (instance, port) not in reached}
    stripped = {id(net) for port, net in port_nets.items() if port not in open_ports}
    inner = [net for net in block.nets if id(net) not in stripped]
    top.write(args.out_spef, kept)
    block.write(args.out_block_spef, inner)
    with open(args.out_loads, "w") as out:
        out.write("".join(f"{name} {capacitance:.6g} {' '.join(drivers)}\n" for name, capacitance, drivers in loads))
    print(f"parasitics: {len(loads)} nets cross into {len(instances)} blocks at {len(reached)} pins, "
          f"{sum(load[1] for load in loads):.3f} pF in all")
    return 0


def read_groups(prefix):
    """The power groups of one report, which must add up to its total."""
    groups = json.load(open(prefix + ".json"))
    power = {}
    for group in GROUPS:
        power[group] = {part: float(groups[group][part]) for part in PARTS}
    parts = sum(power[group]["total"] for group in GROUPS[:-1])
    if abs(parts - power["Total"]["total"]) > 1e-3 * max(power["Total"]["total"], 1e-12):
        raise ValueError(f"{prefix}.json: the groups add up to {parts:.6e} W, "
                         f"not the total {power['Total']['total']:.6e} W")
    return power


def read_annotation(prefix):
    counts = {}
    for line in open(prefix + ".annotation"):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit():
            raise ValueError(f"{prefix}.annotation: unread line {line.strip()!r}")
        counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        raise ValueError(f"{prefix}.annotation: no count of unannotated pins")
    return counts


def annotated_share(counts):
    pins = sum(counts.values())
    return 100.0 * counts.get("saif", 0) / pins if pins else 0.0


def read_power(prefix):
    """The power groups of one report and the annotation counts of its activity, on complete parasitics."""
    power = read_groups(prefix)
    counts = read_annotation(prefix)
    wires, missing = {}, []
    for line in open(prefix + ".parasitics"):
        words = line.split()
        if len(words) == 2 and words[0] in ("lumped", "unloaded", "unexplained", "partial") and words[1].isdigit():
            wires[words[0]] = int(words[1])
        elif len(words) == 2 and words[0] in ("unexplained", "partial"):
            missing.append(words[1])
        elif words:
            raise ValueError(f"{prefix}.parasitics: unread line {line.strip()!r}")
    if len(wires) != 4:
        raise ValueError(f"{prefix}.parasitics: no count of drivers without parasitics")
    if wires["unexplained"] or wires["partial"]:
        raise ValueError(f"{prefix}.parasitics: {wires['unexplained']} drivers without parasitics and "
                         f"{wires['partial']} with a part of them, such as {missing[0]}")
    return power, counts, wires


def check(args):
    """Standard-cell and total power of each workload, and the idle and quarter-load ratios against full load."""
    failed, found = 0, {}
    for entry in args.workload:
        name, prefix = entry.split("=", 1)
        try:
            found[name] = read_power(prefix)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL {name} report: {error}")
            failed += 1

    print(f"{'workload':<10}{'internal':>10}{'switching':>11}{'leakage':>10}{'cells':>10}{'macros':>10}"
          f"{'total':>10}{'annotated':>12}")
    figures = {}
    for name, (power, counts, _) in found.items():
        cells = {part: sum(power[group][part] for group in ("Sequential", "Combinational", "Clock", "Pad"))
                 for part in PARTS}
        macros, total = power["Macro"]["total"], power["Total"]["total"]
        share = annotated_share(counts)
        figures[name] = (cells["total"], total, share)
        print(f"{name:<10}{1e3 * cells['internal']:>10.3f}{1e3 * cells['switching']:>11.3f}"
              f"{1e3 * cells['leakage']:>10.4f}{1e3 * cells['total']:>10.3f}{1e3 * macros:>10.3f}"
              f"{1e3 * total:>10.3f}{share:>11.1f}%")
    print("powers in mW; cells are the internal, switching and leakage power of all but the macros")

    for name, (_, _, wires) in found.items():
        if wires["lumped"] or wires["unloaded"]:
            print(f"note: {name}: {wires['lumped']} drivers see lumped wire loads where their nets cross into a "
                  f"block, {wires['unloaded']} drive nothing")
            break

    for name, (cells, total, share) in figures.items():
        pins = sum(found[name][1].values())
        ok = share >= args.annotated
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name} activity: {share:.1f}% of {pins} pins annotated from the run "
              f"(at least {args.annotated:g}%)")

    def ratio(label, name, part, limit, what):
        if name not in figures or "full" not in figures:
            print(f"FAIL {label} ratio: no figure of {'full' if name in figures else name} load")
            return 1
        share = figures[name][2] >= args.annotated and figures["full"][2] >= args.annotated
        value, reference = figures[name][part], figures["full"][part]
        percent = 100.0 * value / reference if reference > 0 else float("inf")
        ok = share and percent <= limit
        print(f"{'PASS' if ok else 'FAIL'} {label} ratio: {what} {1e3 * value:.3f} mW, {percent:.1f}% of full load's "
              f"{1e3 * reference:.3f} mW (at most {limit:g}%)" + ("" if share else ", on too little activity"))
        return not ok

    failed += ratio("idle", "idle", 0, args.idle_limit, "standard cells")
    failed += ratio("quarter", "quarter", 1, args.quarter_limit, "cells and macros")
    return 1 if failed else 0


def stage(args):
    """One layout stage's power in one line, refused on too little activity, and its groups against a
    reference run."""
    try:
        power = read_groups(args.report)
        counts = read_annotation(args.report)
        reference = read_groups(args.reference) if args.reference else None
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {args.stage} report: {error}")
        return 1

    share = annotated_share(counts)
    ok = share >= args.annotated
    groups = ", ".join(f"{group.lower()} {1e3 * power[group]['total']:.3f}" for group in GROUPS[:4])
    line = (f"{'PASS' if ok else 'FAIL'} {args.stage} power: {1e3 * power['Total']['total']:.3f} mW ({groups}) "
            f"with {args.clock} clock, {share:.1f}% of {sum(counts.values())} pins annotated from the run "
            f"(at least {args.annotated:g}%)")
    print(line)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(line + "\n")

    if reference:
        print(f"{'group':<15}{'stage':>10}{'reference':>11}{'change':>10}{'':>9}")
        for group in GROUPS[:4] + GROUPS[5:]:
            value, base = 1e3 * power[group]["total"], 1e3 * reference[group]["total"]
            percent = f"{100.0 * (value - base) / base:+.1f}%" if base > 0 else ""
            print(f"{group:<15}{value:>10.3f}{base:>11.3f}{value - base:>+10.3f}{percent:>9}")
        print(f"powers in mW; the reference is {args.reference}.json")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load power against full load, from the "
                                     "testbench's three workloads on the final netlists.")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("activity", help="turn a run's net activity into pin activity")
    pins.add_argument("--workload", required=True)
    pins.add_argument("--saif", required=True, help="net activity of the run")
    pins.add_argument("--log", help="the run's log, which must hold BENCH PASS")
    pins.add_argument("--scope", required=True, help="instance path of the design in the run, parted by /")
    pins.add_argument("--netlist", action="append", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--out", required=True)

    judge = commands.add_parser("check", help="judge the power reports")
    judge.add_argument("--workload", action="append", required=True, help="NAME=REPORT_PREFIX")
    judge.add_argument("--idle-limit", type=float, required=True, help="percent")
    judge.add_argument("--quarter-limit", type=float, required=True, help="percent")
    judge.add_argument("--annotated", type=float, required=True, help="least share of annotated pins, in percent")

    wires = commands.add_parser("parasitics", help="part the nets that cross into the blocks from the rest")
    wires.add_argument("--spef", required=True)
    wires.add_argument("--block-spef", required=True)
    wires.add_argument("--instance", action="append", required=True)
    wires.add_argument("--out-spef", required=True)
    wires.add_argument("--out-block-spef", required=True)
    wires.add_argument("--out-loads", required=True)

    one = commands.add_parser("stage", help="judge the power report of one layout stage")
    one.add_argument("--stage", required=True, help="name of the run in its lines")
    one.add_argument("--report", required=True, help="report prefix of the stage's run")
    one.add_argument("--clock", required=True, choices=("ideal", "propagated"))
    one.add_argument("--annotated", type=float, required=True, help="least share of annotated pins, in percent")
    one.add_argument("--reference", help="report prefix of a run to set the groups against")
    one.add_argument("--summary", help="file for the one-line result")

    args = parser.parse_args()
    return {"activity": activity, "check": check, "parasitics": parasitics, "stage": stage}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
