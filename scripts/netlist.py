import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_liberty(paths):
    """Each cell's pins as {pin: (direction, function)}, and whether it holds a flop or is a clock gate."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            # the test_cell group repeats the pins, so the first definition wins
            pins = {}
            groups = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)", body))
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                part = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
                pins.setdefault(group[1], (direction[1] if direction else "", function[1] if function else ""))
            cells[start[1]] = {
                "pins": pins,
                "flop": re.search(r"\bff\s*\(", body) is not None,
                "clock_gate": "clock_gating_integrated_cell" in body,
            }
    return cells


def buffer_kind(cell):
    """'buffer' or 'inverter' for a cell of one input that passes it on, else None."""
    inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in cell["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0][1].replace(" ", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return "inverter"
    return None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def expression(tokens, at, module):
    """The bits, most significant first, of a connection starting at tokens[at], and the index after it."""
    if tokens[at] == "{":
        bits, at = [], at + 1
        while tokens[at] != "}":
            part, at = expression(tokens, at, module)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    name, at = tokens[at], at + 1
    if tokens[at] == "[":
        if tokens[at + 2] == ":":
            msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], at + 5
        return [f"{name}[{tokens[at + 1]}]"], at + 3
    if "'" in name:
        value = name.split("'")[1][1:].replace("_", "")
        width = int(name.split("'")[0])
        number = format(int(value, {"b": 2, "o": 8, "d": 10, "h": 16}[name.split("'")[1][0].lower()]), f"0{width}b")
        return [f"1'b{b}" for b in number[-width:]], at
    return module.bits(name), at


def read_netlist(path):
    """The modules of a structural netlist, each with its ports, instances as {name: (cell, {pin: net})} and aliases."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules, module, at = {}, None, 0
    while at < len(tokens):
        word = tokens[at]
        if word == "module":
            module = modules.setdefault(tokens[at + 1], Module(tokens[at + 1]))
            at = tokens.index(";", at) + 1
        elif word == "endmodule":
            module, at = None, at + 1
        elif word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", at)
            names, width, index = [], None, at + 1
            while index < end:
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                elif tokens[index] != ",":
                    names.append(tokens[index])
                    index += 1
                else:
                    index += 1
            for name in names:
                if width:
                    module.ranges[name] = width
                if word != "wire":
                    module.ports[name] = word
            at = end + 1
        elif word == "assign":
            left, at = expression(tokens, at + 1, module)
            right, at = expression(tokens, at + 1, module)
            for a, b in zip(left, right):
                if b.startswith("1'b"):
                    module.aliases[a] = b
                else:
                    module.aliases[b] = a
            at += 1
        elif module is not None and tokens[at + 2] == "(":
            cell, name, at = word, tokens[at + 1], at + 3
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ".":
                    pin = tokens[at + 1]
                    if tokens[at + 3] == ")":
                        at += 4
                        continue
                    bits, at = expression(tokens, at + 3, module)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    pins.update(zip(names, bits))
                    at += 1
                else:
                    at += 1
            module.instances[name] = (cell, pins)
            at += 2
        else:
            at += 1
    return modules


class Design:
    """One module of a netlist with its cells' pin directions, and its nets' drivers and loads."""

    def __init__(self, module, cells, blocks):
        self.module, self.cells, self.blocks = module, cells, blocks
        self.drivers, self.loads = {}, {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                net = module.net(net)
                pins[pin] = net
                side = self.drivers if self.direction(cell, pin) == "output" else self.loads
                side.setdefault(net, []).append((name, pin))
        self.inputs = {n for p, d in module.ports.items() if d == "input" for n in module.bits(p)}
        self.outputs = {n for p, d in module.ports.items() if d == "output" for n in module.bits(p)}

    def direction(self, cell, pin):
        if cell in self.blocks:
            ports = self.blocks[cell].module.ports
            return ports.get(pin.split("[")[0], "")
        pins = self.cells.get(cell, {}).get("pins", {})
        return pins.get(pin, pins.get(pin.split("[")[0], ("", "")))[0]

    def cell(self, name):
        return self.module.instances[name][0]

    def pin(self, name, pin):
        return self.module.instances[name][1].get(pin)

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if found else None

    def kind(self, name):
        cell = self.cell(name)
        if cell in self.blocks:
            return "block"
        info = self.cells.get(cell)
        if info is None:
            return "unknown"
        if info["clock_gate"]:
            return "clock_gate"
        if info["flop"]:
            return "flop"
        return buffer_kind(info) or "logic"

    def flops(self):
        return [n for n in self.module.instances if self.kind(n) == "flop"]

    def through(self, name):
        """The input and output nets of a buffer or inverter."""
        pins = self.module.instances[name][1]
        cell = self.cells[self.cell(name)]
        net_in = next(pins[p] for p, (d, _) in cell["pins"].items() if d == "input" and p in pins)
        net_out = next(pins[p] for p, (d, _) in cell["pins"].items() if d == "output" and p in pins)
        return net_in, net_out

    def source_port(self, net):
        """The input port that drives a net through buffers and inverters, or None."""
        for _ in range(64):
            if net in self.inputs:
                return net
            source = self.driver(net)
            if source is None or self.kind(source[0]) not in ("buffer", "inverter"):
                return None
            net = self.through(source[0])[0]
        return None

    def clock_source(self, net):
        """The port that a clock net comes from through buffers, inverters and clock gates, and the gates passed."""
        gates = []
        for _ in range(64):
            if net in self.inputs:
                return net, gates
            source = self.driver(net)
            if source is None:
                return None, gates
            kind = self.kind(source[0])
            if kind == "clock_gate" and source[1] == "GCLK":
                gates.append(source[0])
                net = self.pin(source[0], "CLK")
            elif kind in ("buffer", "inverter"):
                net = self.through(source[0])[0]
            else:
                return None, gates
        return None, gates


def load(netlist, libs, block_paths=()):
    cells = read_liberty(libs)
    blocks = {}
    for path in block_paths:
        for name, module in read_netlist(path).items():
            blocks[name] = Design(module, cells, blocks)
    modules = read_netlist(netlist)
    if len(modules) != 1:
        raise SystemExit(f"{netlist}: expected one module, found {len(modules)}")
    return Design(next(iter(modules.values())), cells, blocks)
