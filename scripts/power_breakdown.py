#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import netlist
import power_ratio

PIN_ROW = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def plain(name):
    return power_ratio.plain(name.lstrip("\\"))


def register_group(name):
    """A flop's register: its name without the synthesis suffix and the bit index."""
    name = plain(name).split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    """The RTL unit a hierarchical name lies in, or None for a name that synthesis or the layout made."""
    name = plain(name)
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0].startswith("g_macro["):
        return ".".join(parts[:2])
    if parts[0].startswith("u_"):
        return parts[0]
    return None


def read_instances(path):
    """Each cell's (cell, internal, switching, leakage, total) in W, from a power run's instance table."""
    found = {}
    with open(path) as table:
        head = table.readline().split()
        if head[:2] != ["instance", "cell"] or len(head) != 6:
            raise ValueError(f"{path}: not an instance table")
        for line in table:
            words = line.split("\t")
            if len(words) != 6:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            found[plain(words[0])] = (words[1], *(float(word) for word in words[2:]))
    if not found:
        raise ValueError(f"{path}: no instances")
    return found


def read_pins(path, scope):
    """Each instance's pins as {pin: (T0, T1, TX, TC)}, the lane's ports, and the run's duration."""
    header, roots = power_ratio.read_saif(path)
    top = power_ratio.find_scope(roots, scope)
    if top is None:
        raise ValueError(f"{path}: no instance {scope}")
    pins = {name: child.nets for name, child in top.children.items()}
    return pins, top.nets, int(header["DURATION"])


def clock_network(design, root):
    """Buffers and gates of the clock tree from the port root, each with its depth, and the flops, macros
    and gates each buffer reaches."""
    depth, order = {}, []
    frontier = [(design.module.net(root), 0)]
    while frontier:
        net, level = frontier.pop()
        for name, pin in design.loads.get(net, []):
            kind = design.kind(name)
            if name in depth:
                continue
            if kind in ("buffer", "inverter") or (kind == "clock_gate" and pin == "CLK"):
                depth[name] = level + 1
                order.append(name)
                output = design.pin(name, "GCLK") if kind == "clock_gate" else design.through(name)[1]
                frontier.append((output, level + 1))

    sinks = {}
    for name in reversed(order):
        reached = set()
        output = design.pin(name, "GCLK") if design.kind(name) == "clock_gate" else design.through(name)[1]
        for load, _ in design.loads.get(output, []):
            reached |= sinks.get(load, {load})
        sinks[name] = reached
    return depth, sinks


def attribute(design, clock_depth, clock_sinks, spare_prefix):
    """The unit of every cell, by name, then by the names of the nets it drives, then by its loads, then by
    its drivers; the rule that placed each cell is kept beside it."""
    units, rules = {}, {}
    names = list(design.module.instances)

    for name in names:
        unit = unit_of(name)
        if unit is None and spare_prefix and plain(name).startswith(spare_prefix):
            unit = "spare cells"
        elif unit is None and "." not in plain(name) and design.kind(name) in ("flop", "clock_gate"):
            unit = "xpc_lane"
        elif unit is None and plain(name).startswith(("u_reset_sync", "u_root_gate")):
            unit = plain(name).split(".")[0]
        if unit:
            units[name], rules[name] = unit, "name"

    outputs = {}
    for name in names:
        cell, pins = design.module.instances[name]
        outputs[name] = [net for pin, net in pins.items() if design.direction(cell, pin) == "output"]
        if name in units:
            continue
        if name in clock_depth:
            reached = {units.get(sink) for sink in clock_sinks[name]} - {None}
            units[name] = reached.pop() if len(reached) == 1 else "clock tree, shared"
            rules[name] = "clock sinks"
            continue
        found = {unit_of(net) for net in outputs[name]} - {None}
        if len(found) == 1:
            units[name], rules[name] = found.pop(), "net"

    def by_neighbours(rule, neighbours):
        changed = True
        while changed:
            changed = False
            for name in names:
                if name in units:
                    continue
                votes = Counter(units[other] for other in neighbours(name) if other in units)
                if votes:
                    units[name], rules[name] = votes.most_common(1)[0][0], rule
                    changed = True

    def loads(name):
        return [load for net in outputs[name] for load, _ in design.loads.get(net, [])]

    def drivers(name):
        cell, pins = design.module.instances[name]
        found = []
        for pin, net in pins.items():
            if design.direction(cell, pin) == "input":
                driver = design.driver(net)
                found += [driver[0]] if driver else []
        return found

    by_neighbours("loads", loads)
    by_neighbours("drivers", drivers)
    return units, rules


def kind_of(design, name, cell, clock_depth, macro_cell):
    if cell == macro_cell:
        return "macros"
    if name in clock_depth:
        if design.kind(name) == "clock_gate":
            return "clock gates"
        return f"clock tree, depth {clock_depth[name]}"
    kind = design.kind(name)
    if kind == "flop":
        return "flop"
    if kind == "clock_gate":
        return "clock gates"
    if "dly" in cell:
        return "delay cells"
    if kind in ("buffer", "inverter"):
        return "other buffers"
    if cell.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
        return "physical cells"
    return "logic"


def quiet(args):
    """The run's pin activity with every flop pin but the clock held still, for the flops' clock-pin power."""
    design = netlist.load(args.netlist, args.lib)
    flops = {plain(name) for name in design.flops()}
    instance, held, lines = None, 0, []
    try:
        with open(args.saif) as source:
            for line in source:
                text = line.rstrip("\n")
                if text.startswith("(INSTANCE "):
                    instance = power_ratio.plain(text.split(" ", 1)[1])
                elif text == "))":
                    instance = None
                else:
                    row = PIN_ROW.match(text)
                    if row and instance in flops and row[1] != "CLK":
                        text = f"({row[1]} (T0 {row[2]}) (T1 {row[3]}) (TX {row[4]}) (TC 0))"
                        held += 1
                lines.append(text)
    except OSError as error:
        print(f"FAIL quiet activity: {error}")
        return 1
    if not held:
        print(f"FAIL quiet activity: no flop pin of {args.netlist} in {args.saif}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"quiet activity: {held} pins of {len(flops)} flops held still")
    return 0


def table(headings, rows, aligns):
    """A simple reStructuredText table."""
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if align == "r" else value.ljust(width)
                         for value, width, align in zip(row, widths, aligns)).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def report(args):
    try:
        power = read_instances(args.instances)
        clock_power = read_instances(args.clock_instances)
        pins, ports, duration = read_pins(args.saif, args.scope)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL breakdown inputs: {error}")
        return 1
    design = netlist.load(args.netlist, args.lib)
    if args.clock not in ports or not ports[args.clock][3]:
        print(f"FAIL breakdown inputs: no toggling clock port {args.clock} in {args.saif}")
        return 1
    cycles = ports[args.clock][3] / 2

    clock_depth, clock_sinks = clock_network(design, args.clock)
    units, rules = attribute(design, clock_depth, clock_sinks, args.spare_prefix)

    missing = [name for name in design.module.instances if plain(name) not in power]
    if missing:
        print(f"FAIL breakdown inputs: {len(missing)} cells of the netlist not in {args.instances}, "
              f"such as {plain(missing[0])}")
        return 1

    total = sum(entry[4] for entry in power.values())
    by_unit = defaultdict(lambda: [0, 0.0])
    by_rule = Counter()
    by_kind = defaultdict(lambda: [0, 0.0])
    for name in design.module.instances:
        cell, internal, switching, leakage, whole = power[plain(name)]
        unit = units.get(name, "unattributed")
        by_unit[unit][0] += 1
        by_unit[unit][1] += whole
        by_rule[rules.get(name, "none")] += 1
        kind = kind_of(design, name, cell, clock_depth, args.macro_cell)
        if kind == "flop":
            pin = clock_power[plain(name)][1]
            by_kind["flop clock pin"][0] += 1
            by_kind["flop clock pin"][1] += pin
            by_kind["flop data"][1] += whole - pin
        else:
            by_kind[kind][0] += 1
            by_kind[kind][1] += whole

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in design.flops():
        if args.spare_prefix and plain(name).startswith(args.spare_prefix):
            continue
        activity = pins.get(plain(name), {})
        if "CLK" not in activity or "Q" not in activity:
            print(f"FAIL breakdown inputs: no CLK or Q activity of the flop {plain(name)} in {args.saif}")
            return 1
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += activity["CLK"][3] / 2 / cycles
        group[2] += activity["Q"][3] / cycles
        group[3] += clock_power[plain(name)][1]

    out = [args.title, "=" * len(args.title), "",
           f"Generated by ``scripts/power_breakdown.py`` (``make lane-power-breakdown``) from {args.run}. "
           "Do not edit.", "",
           f"The run covers {cycles:.0f} cycles of ``{args.clock}`` and gives {milliwatts(total)} mW in "
           f"{len(power)} cells.", ""]

    out += ["Power by unit", "-------------", "",
            "A cell belongs to the unit of its own hierarchical name. A cell that synthesis or the layout named "
            "belongs, in this order, to the unit named by the nets it drives, to the unit of most of its loads, "
            "and to the unit of most of the cells that drive it. A clock buffer belongs to the unit of the "
            "flops, macros and gates it reaches, or to the shared clock tree where they lie in several units. "
            "The lane's own registers outside the units are listed as ``xpc_lane``.", ""]
    rows = sorted(by_unit.items(), key=lambda item: -item[1][1])
    out += table(["Unit", "Cells", "mW", "Share"],
                 [[unit, str(count), milliwatts(watts), f"{100 * watts / total:.1f}%"] for unit, (count, watts) in rows]
                 + [["all", str(len(power)), milliwatts(total), "100.0%"]], "lrrr")
    out += ["Cells placed by each rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
            + f". Unattributed: {by_unit['unattributed'][0]} cells, "
            f"{milliwatts(by_unit['unattributed'][1])} mW.", ""]

    out += ["Power by kind", "-------------", "",
            "The flop clock pin is each flop's internal power in a second run of the same activity in which "
            "every flop pin but the clock is held still; flop data is the rest of the flops' power. "
            "Clock tree depth counts buffers and gates from the clock port.", ""]

    def kind_order(item):
        name = item[0]
        fixed = ["flop clock pin", "flop data", "clock gates", "macros", "delay cells", "other buffers",
                 "logic", "physical cells"]
        if name.startswith("clock tree"):
            return (1, int(name.rsplit(" ", 1)[1]))
        return (0 if fixed.index(name) < 2 else 2, fixed.index(name))

    rows = sorted(by_kind.items(), key=kind_order)
    out += table(["Kind", "Cells", "mW", "Share"],
                 [[kind, str(count) if count else "", milliwatts(watts), f"{100 * watts / total:.1f}%"]
                  for kind, (count, watts) in rows], "lrrr")

    out += ["Register groups", "---------------", "",
            "Activity per bit as a fraction of clock cycles: the clock edges at the flops' clock pins, the "
            "changes of their outputs, and the cycles clocked without a change (their difference). The "
            "groups are sorted by the clocked-unchanged cycles of all their bits, from which power measures "
            "are chosen; the clock-pin power is that of the second run.", ""]
    ranked = sorted(groups.items(), key=lambda item: -(item[1][1] - item[1][2]))
    out += table(["Register", "Bits", "Clock", "Data", "Unchanged", "Unchanged bits", "Clock pin uW"],
                 [[group, str(bits), f"{clock / bits:.3f}", f"{data / bits:.3f}", f"{(clock - data) / bits:.3f}",
                   f"{clock - data:.1f}", f"{1e6 * pin:.1f}"]
                  for group, (bits, clock, data, pin) in ranked], "lrrrrrr")

    with open(args.out, "w") as file:
        file.write("\n".join(out).rstrip("\n") + "\n")
    print(f"power breakdown: {len(power)} cells, {milliwatts(total)} mW, {len(groups)} register groups, "
          f"{by_unit['unattributed'][0]} cells unattributed, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of one run by unit, kind and register group.")
    commands = parser.add_subparsers(dest="command", required=True)

    still = commands.add_parser("quiet", help="hold every flop pin but the clock still")
    still.add_argument("--saif", required=True, help="pin activity of the run")
    still.add_argument("--netlist", required=True)
    still.add_argument("--lib", action="append", default=[])
    still.add_argument("--out", required=True)

    tables = commands.add_parser("report", help="write the breakdown")
    tables.add_argument("--instances", required=True, help="instance table of the run")
    tables.add_argument("--clock-instances", required=True, help="instance table of the run with quiet flops")
    tables.add_argument("--saif", required=True, help="pin activity of the run")
    tables.add_argument("--scope", required=True)
    tables.add_argument("--netlist", required=True)
    tables.add_argument("--lib", action="append", default=[])
    tables.add_argument("--clock", default="clk")
    tables.add_argument("--macro-cell", required=True)
    tables.add_argument("--spare-prefix")
    tables.add_argument("--title", required=True)
    tables.add_argument("--run", required=True, help="name of the run, for the report")
    tables.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"quiet": quiet, "report": report}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
