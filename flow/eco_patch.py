import argparse
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings_file import read_settings  # noqa: E402

# random patterns in blocks whose bits are one with a chance of 1/2, 1/2, 15/16, 255/256 and 1/16, so that wide
# ANDs and ORs of register bits, such as a counter at all ones, also take both values
BLOCK = 1024
BLOCKS = ((1, 0), (1, 0), (4, 1), (8, 1), (4, 0))
WIDTH = BLOCK * len(BLOCKS)
MASK = (1 << WIDTH) - 1

CLOCK_PINS = {"CLK", "GCLK"}
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def variable(name):
    """Random bits for a cut point, the same for the same name in either netlist."""
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    value = 0
    for index, (words, ones) in enumerate(BLOCKS):
        bits = generator.getrandbits(BLOCK)
        for _ in range(words - 1):
            bits = bits | generator.getrandbits(BLOCK) if ones else bits & generator.getrandbits(BLOCK)
        value |= bits << (index * BLOCK)
    return value


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("M" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


class Netlist:
    """A flat netlist with names freed of escapes, and the bit-parallel values of its nets."""

    def __init__(self, path, libs):
        self.design = netlist.load(path, libs)
        module = self.design.module
        self.instances = {plain(name): (cell, {pin: plain(net) for pin, net in pins.items()})
                          for name, (cell, pins) in module.instances.items()}
        self.inputs = {plain(n) for n in self.design.inputs}
        self.outputs = {plain(n) for n in self.design.outputs}
        self.drivers, self.loads = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                side = self.drivers if self.direction(cell, pin) == "output" else self.loads
                side.setdefault(net, []).append((name, pin))
        self.functions = {}
        self.values = {}

    def direction(self, cell, pin):
        return self.design.direction(cell, pin)

    def cell(self, name):
        return self.instances[name][0]

    def kind(self, name):
        info = self.design.cells.get(self.cell(name))
        if info is None:
            return "unknown"
        if info["clock_gate"]:
            return "clock_gate"
        if info["flop"]:
            return "flop"
        return "logic"

    def is_cut(self, name):
        """Flops, clock gates and macros, whose outputs are free variables."""
        if self.kind(name) in ("flop", "clock_gate", "unknown"):
            return True
        cell, pins = self.instances[name]
        return any(self.direction(cell, pin) == "output" and self.function(cell, pin) is None for pin in pins)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.design.cells[cell]["pins"].get(pin, ("", ""))[1]
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    def value(self, net):
        """The net's bits, by its driver's function over the cut points (flops, gates, blocks and ports)."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.inputs:
                self.values[current] = variable(current)
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if not driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver[0]
            cell, pins = self.instances[name]
            if self.is_cut(name):
                if pin == "Q_N":
                    self.values[current] = ~variable(f"{name}/Q") & MASK
                else:
                    self.values[current] = variable(f"{name}/{pin}")
                stack.pop()
                continue
            function = self.function(cell, pin)
            if function is None:
                fail(f"{cell}/{pin} has no function")
            inputs = {p: n for p, n in pins.items() if self.direction(cell, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(function, {}, {"v": values, "M": MASK}) & MASK
            stack.pop()
        return self.values[net]

    def checked_pins(self, name):
        """The data inputs of a cut point that the comparison holds: not clocks, and not scan inputs."""
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items()
                if self.direction(cell, pin) == "input" and pin not in CLOCK_PINS and pin not in SCAN_PINS}

    def support(self, net, cache):
        """The cut points and ports that a net depends on, as a set of variable names."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if current in self.inputs:
                cache[current] = frozenset([current])
            elif not driver or current in ("1'b0", "1'b1"):
                cache[current] = frozenset()
            elif self.is_cut(driver[0][0]):
                cache[current] = frozenset([f"{driver[0][0]}/Q" if driver[0][1] == "Q_N" else f"{driver[0][0]}/{driver[0][1]}"])
            else:
                cell, pins = self.instances[driver[0][0]]
                inputs = [n for p, n in pins.items() if self.direction(cell, p) == "input"]
                missing = [n for n in inputs if n not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                cache[current] = frozenset().union(*(cache[n] for n in inputs))
            stack.pop()
        return cache[net]

    def variable_net(self, name):
        """The net that carries a cut point's output or an input port, by the variable's name."""
        if name in self.inputs:
            return name
        instance, pin = name.rsplit("/", 1)
        if instance not in self.instances:
            return None
        return self.instances[instance][1].get(pin)

    def depth(self, net, cache):
        """Cells between the net and the cut points or ports that it depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if not driver or current in self.inputs or self.is_cut(driver[0][0]):
                cache[current] = 0
                stack.pop()
                continue
            cell, pins = self.instances[driver[0][0]]
            inputs = [n for p, n in pins.items() if self.direction(cell, p) == "input"]
            missing = [n for n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = 1 + max((cache[n] for n in inputs), default=0)
            stack.pop()
        return cache[net]

    def reset(self):
        self.values = {}


def ones(value):
    return bin(value).count("1")


class Patch:
    """The logic that the base lacks, as nodes over base nets: ("leaf", net, inverted), ("const", bit),
    ("and", [nodes], inverted) and ("gate", function, {pin: node})."""

    def __init__(self, base, new):
        self.base, self.new = base, new
        self.by_value = {}
        order = {"cut": 0, "logic": 1}
        for net, drivers in base.drivers.items():
            name = drivers[0][0]
            rank = order["cut"] if base.is_cut(name) else order["logic"] + (base.cell(name).startswith("sg13g2_buf") or base.cell(name).startswith("sg13g2_dlygate"))
            self.by_value.setdefault(base.value(net), []).append((rank, net))
        for net in base.inputs:
            self.by_value.setdefault(base.value(net), []).append((0, net))
        for entries in self.by_value.values():
            entries.sort()
        self.base_support, self.new_support = {}, {}
        self.nodes = {}
        self.reused = 0

    def base_net(self, value):
        entries = self.by_value.get(value)
        return entries[0][1] if entries else None

    def literals(self, net):
        """The literals whose AND the net is, or None."""
        value = self.new.value(net)
        if ones(value) < 16:
            return None
        literals = {}
        for name in self.new.support(net, self.new_support):
            bits = variable(name)
            if value & ~bits & MASK == 0:
                literals[name] = True
            elif value & bits == 0:
                literals[name] = False
            else:
                return None
        product = MASK
        for name, positive in literals.items():
            product &= variable(name) if positive else ~variable(name)
        return literals if product & MASK == value and len(literals) > 2 else None

    def cover(self, literals):
        """Base nets whose AND, with polarity, is the AND of the literals: the widest first."""
        wanted = set(literals)
        candidates = []
        for net, drivers in self.base.drivers.items():
            if self.base.is_cut(drivers[0][0]):
                continue
            support = self.base.support(net, self.base_support)
            if len(support) < 2 or not support <= wanted:
                continue
            product = MASK
            for name in support:
                product &= variable(name) if literals[name] else ~variable(name)
            value = self.base.value(net)
            if value == product & MASK:
                candidates.append((len(support), net, False, support))
            elif value == ~product & MASK:
                candidates.append((len(support), net, True, support))
        candidates.sort(key=lambda entry: (-entry[0], entry[1]))
        chosen, left = [], set(wanted)
        for size, net, inverted, support in candidates:
            if support & left:
                chosen.append(("leaf", net, inverted))
                left -= support
            if not left:
                break
        for name in sorted(left):
            net = self.base.variable_net(name)
            if net is None:
                return None
            chosen.append(("leaf", net, not literals[name]))
        return chosen

    def node(self, net):
        if net in self.nodes:
            return self.nodes[net]
        value = self.new.value(net)
        found = None
        if value == 0 or value == MASK:
            found = ("const", int(value == MASK))
        elif self.base_net(value) is not None:
            found = ("leaf", self.base_net(value), False)
        elif self.base_net(~value & MASK) is not None:
            found = ("leaf", self.base_net(~value & MASK), True)
        if found is None:
            literals = self.literals(net)
            leaves = self.cover(literals) if literals else None
            if leaves is not None and len(leaves) < len(literals):
                found = ("and", leaves, False)
        if found is None:
            literals = self.inverse_literals(net)
            leaves = self.cover(literals) if literals else None
            if leaves is not None and len(leaves) < len(literals):
                found = ("and", leaves, True)
        if found is None:
            driver = self.new.drivers.get(net)
            if not driver or self.new.is_cut(driver[0][0]):
                fail(f"{net} comes from {driver} in the new netlist and has no equal in the base")
            name, pin = driver[0]
            cell, pins = self.new.instances[name]
            text = self.new.design.cells[cell]["pins"][pin][1]
            inputs = {p: n for p, n in pins.items() if self.new.direction(cell, p) == "input"}
            text, products = self.merged_products(text, inputs)
            children = {p: self.node(n) for p, n in inputs.items() if re.search(rf"\b{re.escape(p)}\b", text)}
            found = ("gate", text, {**children, **products})
        else:
            self.reused += found[0] == "leaf"
        self.nodes[net] = found
        return found

    def monomial(self, net):
        """The literals of a net that is a cut point's output, a port or an AND of literals."""
        driver = self.new.drivers.get(net)
        if net in self.new.inputs:
            return {net: True}
        if driver and self.new.is_cut(driver[0][0]):
            name, pin = driver[0]
            return {f"{name}/Q": False} if pin == "Q_N" else {f"{name}/{pin}": True}
        return self.literals(net)

    def merged_products(self, text, inputs):
        """A gate's products of several inputs, each an AND of literals, taken together and covered by base nets
        where that takes fewer of them: the wide AND of a counter at all ones that the new synthesis splits."""
        products = {}
        for group in re.findall(r"\(([A-Za-z_]\w*(?:\*[A-Za-z_]\w*)+)\)", text):
            members = group.split("*")
            merged = {}
            for member in members:
                literals = self.monomial(inputs[member]) if member in inputs else None
                if literals is None or any(merged.get(name, value) != value for name, value in literals.items()):
                    merged = None
                    break
                merged.update(literals)
            if not merged or len(merged) <= len(members):
                continue
            leaves = self.cover(merged)
            if leaves is None or len(leaves) > len(members):
                continue
            pseudo = f"P{len(products)}"
            products[pseudo] = ("and", leaves, False)
            text = text.replace(f"({group})", pseudo)
        return text, products

    def inverse_literals(self, net):
        """The literals whose OR the net is, given as those whose AND is its complement."""
        value = self.new.value(net)
        if ones(~value & MASK) < 16:
            return None
        literals = {}
        for name in self.new.support(net, self.new_support):
            bits = variable(name)
            if ~value & ~bits & MASK == 0:
                literals[name] = True
            elif ~value & bits & MASK == 0:
                literals[name] = False
            else:
                return None
        product = MASK
        for name, positive in literals.items():
            product &= variable(name) if positive else ~variable(name)
        return literals if product & MASK == ~value & MASK and len(literals) > 2 else None


def verilog(patch, targets):
    """The patch as a module of continuous assignments, whose inputs are base nets."""
    inputs, lines, names = {}, [], {}

    def term(node):
        key = repr(node)
        if key in names:
            return names[key]
        kind = node[0]
        if kind == "const":
            text = f"1'b{node[1]}"
        elif kind == "leaf":
            port = inputs.setdefault(node[1], f"in{len(inputs)}")
            text = f"~{port}" if node[2] else port
        elif kind == "and":
            text = " & ".join(f"({term(child)})" for child in node[1])
            text = f"~({text})" if node[2] else text
        else:
            expression = node[1].replace("!", "~").replace("*", "&").replace("+", "|")
            for pin, child in node[2].items():
                expression = re.sub(rf"\b{re.escape(pin)}\b", f"({term(child)})", expression)
            text = expression
        wire = f"w{len(names)}"
        names[key] = wire
        lines.append(f"  assign {wire} = {text};")
        return wire

    outputs = []
    for index, (instance, pin, node) in enumerate(targets):
        outputs.append(f"  assign out{index} = {term(node)};")
    ports = [f"input {port}" for port in inputs.values()] + [f"output out{index}" for index in range(len(targets))]
    wires = [f"  wire {name};" for name in names.values()]
    text = "module eco_patch (\n  " + ",\n  ".join(ports) + "\n);\n\n" + "\n".join(wires) + "\n\n" + \
        "\n".join(lines) + "\n" + "\n".join(outputs) + "\n\nendmodule\n"
    return text, inputs


def rewire(design, instance, pin, net):
    """Moves a pin of the design's model to another net, or off every net for None."""
    cell, pins = design.instances[instance]
    old = pins.get(pin)
    side = design.drivers if design.direction(cell, pin) == "output" else design.loads
    if old is not None:
        side[old] = [entry for entry in side.get(old, []) if entry != (instance, pin)]
        if not side[old]:
            del side[old]
        del pins[pin]
    if net is not None:
        pins[pin] = net
        side.setdefault(net, []).append((instance, pin))
    design.reset()
    return old


def output_pin(design, instance):
    cell, _ = design.instances[instance]
    return next(pin for pin, (direction, _) in design.design.cells[cell]["pins"].items() if direction == "output")


def kept_moves(base, new, patterns):
    """Kept cells that drive loads in the new netlist but not in the base take the loads of their twin, the
    kept cell of the same parent that drives them there: the metal-programmable ties of a revision."""
    moves = []
    groups = {}
    for name in base.instances:
        if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
               for pattern in patterns):
            groups.setdefault(name.rpartition(".")[0], []).append(name)

    def loaded(design, name):
        if name not in design.instances:
            return False
        net = design.instances[name][1].get(output_pin(design, name))
        return bool(net and design.loads.get(net))

    for parent, members in sorted(groups.items()):
        was = [name for name in members if loaded(base, name)]
        now = [name for name in members if loaded(new, name)]
        if was == now:
            continue
        if len(was) != 1 or len(now) != 1:
            fail(f"kept cells of {parent} drive loads as {was} in the base and {now} in the new netlist")
        old, chosen = was[0], now[0]
        net = base.instances[old][1][output_pin(base, old)]
        rewire(base, old, output_pin(base, old), None)
        rewire(base, chosen, output_pin(base, chosen), net)
        moves.append({"from": old, "to": chosen, "pin_from": output_pin(base, old),
                      "pin_to": output_pin(base, chosen), "net": net})
    return moves


def differences(base, new, skipped_ports):
    """The data inputs of cut points, and the output ports, whose functions differ between the netlists."""
    found = []
    for name in sorted(new.instances):
        if not new.is_cut(name):
            continue
        if name not in base.instances:
            fail(f"{name} is new; a change that adds a register needs a spare flop, which this stage does not place")
        for pin, net in sorted(new.checked_pins(name).items()):
            base_net = base.instances[name][1].get(pin)
            if base_net is None or base.value(base_net) != new.value(net):
                found.append((name, pin, net))
    for port in sorted(new.outputs):
        if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port) for pattern in skipped_ports):
            continue
        if port not in base.outputs:
            fail(f"output {port} is new")
        if base.value(port) != new.value(port):
            found.append(("PORT", port, port))
    return found


def find(args):
    settings = read_settings(args.settings)
    base = Netlist(args.base, args.lib)
    new = Netlist(args.new, args.lib)
    moves = kept_moves(base, new, settings.get("KEPT_CELLS", "").split())
    for move in moves:
        print(f"metal move: {move['net']} from {move['from']} to {move['to']}")
    targets = differences(base, new, args.skip_port)
    print(f"{len(targets)} inputs of registers, clock gates, macros or ports differ after {len(moves)} metal moves")
    for name, pin, _ in targets:
        print(f"  changed: {name}/{pin}")

    # A new base meets its own synthesis: the stage then writes no patch, and the later steps change nothing.
    if not targets and not moves:
        with open(os.path.join(args.out, "patch.json"), "w") as file:
            json.dump({"moves": [], "targets": [], "inputs": {}, "reused": 0}, file, indent=1)
        print("no difference: the base equals the new netlist at every register, clock gate, macro and port")
        return 0

    patch = Patch(base, new)
    nodes = [(name, pin, patch.node(net)) for name, pin, net in targets]
    text, inputs = verilog(patch, nodes)
    with open(os.path.join(args.out, "patch.v"), "w") as file:
        file.write(text)

    # Synthesis of the patch takes each input's arrival as its depth in the base times a cell's delay, so that a
    # late input, such as a counter's carry, enters the patch close to its output.
    depths = {}
    with open(os.path.join(args.out, "patch.sdc"), "w") as file:
        file.write(f"create_clock -name patch -period {args.period}\n")
        for net, port in sorted(inputs.items(), key=lambda item: int(item[1][2:])):
            arrival = args.cell_delay * base.depth(net, depths)
            file.write(f"set_input_delay -clock patch {arrival:.2f} [get_ports {port}]\n")
        file.write("set_output_delay -clock patch 0 [all_outputs]\n")
    # the cells that the patch may take: the spare logic's kinds, and a buffer that synthesis needs to be given
    spare_kinds = [entry.split(":")[0] for entry in settings["SPARE_ISLAND"].split()]
    with open(os.path.join(args.out, "cells.txt"), "w") as file:
        file.write("\n".join([kind for kind in spare_kinds if "df" not in kind] + [args.buffer]) + "\n")
    with open(os.path.join(args.out, "patch.json"), "w") as file:
        json.dump({"moves": moves, "targets": [[name, pin] for name, pin, _ in targets],
                   "inputs": {port: net for net, port in inputs.items()}, "reused": patch.reused}, file, indent=1)
    print(f"patch: {len(targets)} outputs over {len(inputs)} base nets, {patch.reused} nets of the new logic found in the base")


def read_places(path):
    """Each component's master and lower-left corner in microns, from a DEF."""
    places, units, inside = {}, 1000, False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found[1].replace("\\", "")] = (int(found[3]) / units, int(found[4]) / units)
    if not places:
        fail(f"no placed components in {path}")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Edits:
    """Connection changes on the base, kept as lines for the router's script and applied to the model."""

    def __init__(self, base):
        self.base, self.lines, self.nets = base, [], set()

    def connect(self, instance, pin, net):
        old = rewire(self.base, instance, pin, net)
        self.lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        self.nets |= {n for n in (old, net) if n}

    def disconnect(self, instance, pin):
        old = rewire(self.base, instance, pin, None)
        self.lines.append(f"eco_disconnect {{{instance}}} {pin}")
        if old:
            self.nets.add(old)


def tie_of(design, net):
    driver = design.drivers.get(net)
    return driver and design.cell(driver[0][0]) in ("sg13g2_tielo", "sg13g2_tiehi")


def place(args):
    settings = read_settings(args.settings)
    args.spare_prefix = settings["SPARE_PREFIX"]
    args.max_fanout = int(settings["MAX_FANOUT"])
    base = Netlist(args.base, args.lib)
    new = Netlist(args.new, args.lib)
    with open(os.path.join(args.out, "patch.json")) as file:
        found = json.load(file)
    places = read_places(args.base_def)
    edits = Edits(base)

    if not found["targets"] and not found["moves"]:
        left = differences(base, new, args.skip_port)
        for name, pin, _ in left:
            print(f"FAIL still differs: {name}/{pin}")
        with open(os.path.join(args.out, "edits.tcl"), "w") as file:
            file.write("")
        with open(os.path.join(args.out, "eco.json"), "w") as file:
            json.dump({"spares_used": {}, "spares": [], "dead_cells": [], "metal_moves": 0, "changed_pins": [],
                       "nets_touched": []}, file, indent=1)
        print("0 spares used, 0 cells left unused and tied off, 0 metal moves, 0 nets touched")
        print(f"{'PASS' if not left else 'FAIL'} patched base equals the new netlist at every register, clock gate, macro and port")
        return 1 if left else 0

    # cells that drive nothing in the base already, such as the port buffers of unread inputs, stay as they are
    def unloaded(design, name):
        cell, pins = design.instances[name]
        outputs_of = [net for pin, net in pins.items() if design.direction(cell, pin) == "output"]
        return not any(design.loads.get(net) or net in design.outputs for net in outputs_of)

    idle = {name for name in base.instances if unloaded(base, name)}

    # metal moves of the kept cells; the cell left behind keeps an idle net, as its twin had in the base
    for move in found["moves"]:
        edits.connect(move["from"], move["pin_from"], f"{move['from']}_out")
        edits.connect(move["to"], move["pin_to"], move["net"])

    # free spares: logic whose inputs are all tied and whose output drives nothing
    free = {}
    for name, (cell, pins) in base.instances.items():
        if not name.startswith(args.spare_prefix) or base.kind(name) != "logic" or cell.startswith("sg13g2_tie"):
            continue
        inputs = [net for pin, net in pins.items() if base.direction(cell, pin) == "input"]
        outputs = [net for pin, net in pins.items() if base.direction(cell, pin) == "output"]
        if all(tie_of(base, net) for net in inputs) and not any(base.loads.get(net) for net in outputs):
            free.setdefault(cell, []).append(name)
    print("free spares: " + ", ".join(f"{len(names)} {cell}" for cell, names in sorted(free.items())))

    # the mapped patch, its nets named after base nets where they are inputs
    module = next(iter(netlist.read_netlist(args.mapped).values()))
    inputs = found["inputs"]
    targets = found["targets"]

    def base_name(net):
        net = module.net(net)
        if net in inputs:
            return inputs[net]
        if net.startswith("1'b"):
            fail(f"the patch needs a constant on {net}")
        return f"eco_{plain(net)}".replace("[", "_").replace("]", "_")

    outputs = {}
    for index, (instance, pin) in enumerate(targets):
        outputs[f"out{index}"] = (instance, pin)

    # where each patch net must reach: its base drivers and the pins it feeds
    def point_of(net):
        driver = base.drivers.get(net)
        if driver and driver[0][0] in places:
            return places[driver[0][0]]
        loads = [places[name] for name, _ in base.loads.get(net, []) if name in places]
        return loads[0] if loads else None

    gates = sorted(module.instances.items())
    for name, (cell, pins) in gates:
        if cell not in free:
            fail(f"the patch maps to {cell}, of which no spare is free")

    # The patch goes in parts that its own nets join, each part onto one island, the one that has the spares
    # it needs and lies nearest the pins and nets that it connects, so that its inner wires stay short.
    def nets_of(pins):
        return {module.net(net) for net in pins.values()}

    parts = []
    for name, (cell, pins) in gates:
        inner = {net for net in nets_of(pins) if net not in inputs and net not in outputs}
        joined = [part for part in parts if part[1] & inner]
        merged = ([name], set(inner))
        for part in joined:
            parts.remove(part)
            merged = (merged[0] + part[0], merged[1] | part[1])
        parts.append(merged)

    islands = {}
    for cell, names in free.items():
        for spare in names:
            islands.setdefault(spare.split("_")[0], {}).setdefault(cell, []).append(spare)

    def island_place(island):
        spares = [places[spare] for names in islands[island].values() for spare in names]
        return (sum(p[0] for p in spares) / len(spares), sum(p[1] for p in spares) / len(spares))

    chosen = {}
    for members, _ in parts:
        points = []
        for name in members:
            for net in nets_of(module.instances[name][1]):
                if net in inputs and point_of(inputs[net]):
                    points.append(point_of(inputs[net]))
                if net in outputs:
                    points.append(places.get(outputs[net][0]))
        points = [point for point in points if point]
        needed = {}
        for name in members:
            needed[module.instances[name][0]] = needed.get(module.instances[name][0], 0) + 1
        # where no island holds the whole part, its cells take the nearest islands that have their kind
        ranked = sorted(islands, key=lambda island: (sum(distance(island_place(island), point) for point in points), island))
        whole = [island for island in ranked
                 if all(len(islands[island].get(cell, [])) >= count for cell, count in needed.items())]
        ranked = whole[:1] + ranked
        for name in sorted(members):
            cell = module.instances[name][0]
            island = next((island for island in ranked if islands[island].get(cell)), None)
            if island is None:
                fail(f"not enough free {cell} spares")
            chosen[name] = islands[island][cell].pop(0)
        taken = sorted({chosen[name].split("_")[0] for name in members})
        print(f"a part of {len(members)} cells of the patch goes to {', '.join(taken)}")

    # the spares take the patch's connections, the changed pins take its outputs
    for name, (cell, pins) in gates:
        spare = chosen[name]
        for pin, net in pins.items():
            net = module.net(net)
            if net in outputs:
                edits.connect(spare, pin, f"eco_{outputs[net][0]}_{outputs[net][1]}".replace("[", "_").replace("]", "_").replace(".", "_"))
            else:
                edits.connect(spare, pin, base_name(net))
    for port, (instance, pin) in outputs.items():
        driven = [name for name, (cell, pins) in gates if port in {module.net(n) for n in pins.values()}]
        if driven:
            edits.connect(instance, pin, f"eco_{instance}_{pin}".replace("[", "_").replace("]", "_").replace(".", "_"))
        else:
            edits.connect(instance, pin, base_name(module.net(port)))

    # logic that now drives nothing is cut from its inputs, which go to free ties of the nearest island
    ties = sorted(name for name, (cell, _) in base.instances.items()
                  if name.startswith(args.spare_prefix) and cell == "sg13g2_tielo" and "free" in name)
    tie_loads = {name: 0 for name in ties}
    dead = []
    while True:
        fallen = []
        for name, (cell, pins) in base.instances.items():
            if name in dead or name in idle or base.is_cut(name) or name.startswith(args.spare_prefix) \
                    or cell.startswith("sg13g2_tie"):
                continue
            inputs_of = [pin for pin, net in pins.items() if base.direction(cell, pin) == "input"]
            if inputs_of and unloaded(base, name):
                fallen.append(name)
        if not fallen:
            break
        for name in fallen:
            cell, pins = base.instances[name]
            point = places.get(name, (0, 0))
            for pin in [p for p in pins if base.direction(cell, p) == "input"]:
                options = [tie for tie in ties if tie_loads[tie] < args.max_fanout]
                if not options:
                    fail("no free tie is left for the logic that the change leaves unused")
                tie = min(options, key=lambda tie: (distance(places[tie], point), tie))
                tie_loads[tie] += 1
                net = base.instances[tie][1].get("L_LO")
                if net is None:
                    net = f"{tie}_out"
                    edits.connect(tie, "L_LO", net)
                edits.connect(name, pin, net)
            for pin in [p for p in pins if base.direction(cell, p) == "output"]:
                edits.disconnect(name, pin)
            dead.append(name)

    # the edited base must now agree with the new netlist at every register, gate, macro and port
    left = differences(base, new, args.skip_port)
    for name, pin, _ in left:
        print(f"FAIL still differs: {name}/{pin}")
    used = {}
    for spare in chosen.values():
        cell = base.cell(spare)
        used[cell] = used.get(cell, 0) + 1
    report = {"spares_used": used, "spares": sorted(chosen.values()), "dead_cells": dead,
              "metal_moves": len(found["moves"]), "changed_pins": targets, "nets_touched": sorted(edits.nets)}
    with open(os.path.join(args.out, "edits.tcl"), "w") as file:
        file.write("\n".join(edits.lines) + "\n")
    with open(os.path.join(args.out, "eco.json"), "w") as file:
        json.dump(report, file, indent=1)
    print(f"{sum(used.values())} spares used ({', '.join(f'{n} {c}' for c, n in sorted(used.items()))}), "
          f"{len(dead)} cells left unused and tied off, {len(found['moves'])} metal moves, {len(edits.nets)} nets touched")
    print(f"{'PASS' if not left else 'FAIL'} patched base equals the new netlist at every register, clock gate, macro and port")
    return 1 if left else 0

def hold(args):
    """Adds the spares that the router's hold repair took to the change's record."""
    path = os.path.join(args.out, "eco.json")
    with open(path) as file:
        report = json.load(file)
    ends = []
    for line in open(args.record):
        if not line.strip():
            continue
        pin, net, slack, scene, spares, cells = line.rstrip("\n").split("\t")
        ends.append({"pin": pin, "net": net, "slack": float(slack), "scene": scene, "spares": spares.split()})
        for spare, cell in zip(spares.split(), cells.split()):
            if spare in report["spares"]:
                fail(f"{spare} is taken twice")
            report["spares"].append(spare)
            report["spares_used"][cell] = report["spares_used"].get(cell, 0) + 1
    report["spares"].sort()
    report["hold_ends"] = ends
    with open(path, "w") as file:
        json.dump(report, file, indent=1)
    taken = sum(len(end["spares"]) for end in ends)
    print(f"{taken} spares taken for hold at {len(ends)} ends, {sum(report['spares_used'].values())} spares used in all")
    return 0


def main():
    parser = argparse.ArgumentParser(description="A metal-only change: the patch that the base lacks, then its place on spare cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("find", help="compare the base's final netlist with the new synthesis and write the patch")
    step.add_argument("--base", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--lib", action="append", default=[])
    step.add_argument("--settings", required=True, help="the level's flow settings: kept cells and spare islands")
    step.add_argument("--skip-port", action="append", default=[], help="output ports that scan adds or rewires")
    step.add_argument("--period", type=float, required=True, help="clock period, ns")
    step.add_argument("--cell-delay", type=float, default=0.25, help="delay of a cell in the base, ns, for the arrival of the patch's inputs")
    step.add_argument("--buffer", required=True, help="the buffer that synthesis of the patch is given, which the patch may not use")
    step.add_argument("--out", required=True)
    step = commands.add_parser("place", help="map the synthesized patch onto spare cells and write the edits")
    step.add_argument("--base", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--base-def", required=True)
    step.add_argument("--lib", action="append", default=[])
    step.add_argument("--mapped", required=True)
    step.add_argument("--settings", required=True)
    step.add_argument("--skip-port", action="append", default=[])
    step.add_argument("--out", required=True)
    step = commands.add_parser("hold", help="add the spares that the hold repair took to the change's record")
    step.add_argument("--record", required=True, help="the router's list of hold ends and the spares ahead of them")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(args.out, exist_ok=True)
    return {"find": find, "place": place, "hold": hold}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
