#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
import textwrap
import tomllib

SIDES = ("west", "south", "east", "north")


class Failure(Exception):
    pass


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]


def place(rect, origin, orientation):
    """A port's rectangle, given about its pin's origin, moved to the die."""
    (x1, y1, x2, y2), (x, y) = rect, origin
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }
    if orientation not in turns:
        raise Failure(f"orientation {orientation} is not understood")
    corners = [turns[orientation](a, b) for a, b in ((x1, y1), (x2, y2))]
    xs, ys = [x + a for a, b in corners], [y + b for a, b in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """The die and every pin of a DEF: name, direction, use and its shapes as (layer, rectangle) in um."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path} has no units, rectangular die or pins")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: pin statement not understood: {' '.join(words[:8])}")
        name = words[1]
        fields = {"direction": None, "use": "SIGNAL"}
        shapes, layers, position = [], [], 2
        while position < len(words):
            word = words[position]
            if word == "+" and position + 1 < len(words):
                key = words[position + 1]
                if key in ("DIRECTION", "USE"):
                    fields[key.lower()] = words[position + 2]
                    position += 3
                    continue
                if key == "LAYER":
                    numbers = [int(value) / scale for value in words[position + 4:position + 6] + words[position + 8:position + 10]]
                    layers.append((words[position + 2], tuple(numbers)))
                    position += 11
                    continue
                if key in ("FIXED", "PLACED", "COVER"):
                    origin = (int(words[position + 3]) / scale, int(words[position + 4]) / scale)
                    orientation = words[position + 6]
                    shapes += [(layer, place(rect, origin, orientation)) for layer, rect in layers]
                    layers = []
                    position += 7
                    continue
            position += 1
        if not shapes:
            raise Failure(f"{path}: pin {name} has no placed shape")
        pins[name] = dict(fields, shapes=shapes)
    if len(pins) != int(section.group(1)):
        raise Failure(f"{path}: {len(pins)} pins read of the {section.group(1)} declared")
    return die, pins


def side_of(rect, die):
    """The edge that a shape touches, or None."""
    x1, y1, x2, y2 = rect
    touching = [side for side, hit in zip(SIDES, (x1 <= die[0], y1 <= die[1], x2 >= die[2], y2 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def signal_rows(die, pins):
    """One row per bus or single pin: direction, side, layer and the positions along its edge."""
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, rect = pin["shapes"][0]
        side = side_of(rect, die)
        if side is None:
            raise Failure(f"pin {name} lies on no single edge of the die")
        along = centre(rect)[1 if side in ("west", "east") else 0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append((bit, pin["direction"], side, layer, along))
    rows = []
    for base, bits in groups.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        kinds = {entry[1:4] for entry in bits}
        if len(kinds) != 1:
            raise Failure(f"the bits of {base} differ in direction, side or layer: {sorted(kinds)}")
        direction, side, layer = kinds.pop()
        if bits[0][0] is None:
            rows.append((side, bits[0][4], base, direction, layer, f"{bits[0][4]:.2f}", "", ""))
            continue
        numbers = [entry[0] for entry in bits]
        if numbers != list(range(len(numbers))):
            raise Failure(f"the bits of {base} are not 0 to {len(numbers) - 1}")
        steps = {round(b[4] - a[4], 3) for a, b in zip(bits, bits[1:])}
        pitch = f"{steps.pop():+.2f}" if len(steps) == 1 else "varies"
        first, last = bits[0][4], bits[-1][4]
        rows.append((side, min(first, last), f"{base}[{len(bits) - 1}:0]", direction, layer, f"{first:.2f}",
                     f"{last:.2f}", pitch))
    rows.sort(key=lambda row: (SIDES.index(row[0]), row[1]))
    return rows


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def write_table(args):
    die, pins = read_def(args.def_file)
    rows = signal_rows(die, pins)
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    text = (
        f"This table is generated by ``scripts/pin_table.py`` (``make top-pin-table``) from the final DEF of\n"
        f"``{args.design}`` (SHA-256 ``{digest(args.def_file)}``). The die is {die[2] - die[0]:.2f} x\n"
        f"{die[3] - die[1]:.2f} um with its origin at the lower left, and it holds {signals} signal pins. A\n"
        f"position is the centre of a pin along its edge: x on the south and north edges, y on the west\n"
        f"and east edges. The pitch runs from bit 0 to the top bit.\n\n"
    )
    text = textwrap.fill(text.replace("\n", " ").strip(), 100) + "\n\n"
    text += list_table(f"Signal pins of ``{args.design}``",
                       ("Pins", "Direction", "Side", "Layer", "Bit 0 or pin (um)", "Top bit (um)", "Pitch (um)"),
                       [[f"``{row[2]}``", row[3].lower(), row[0], row[4], *row[5:]] for row in rows],
                       (30, 12, 10, 10, 14, 14, 10))
    with open(args.out, "w") as file:
        file.write(text)
    print(f"PASS pin table: {len(rows)} rows for {signals} signal pins, written to {args.out}")


def source_currents(path, boxes):
    """The current that leaves each box through the grid, from the solver's current of every resistor."""
    totals = [0.0] * len(boxes)
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            raise Failure(f"{path} has no current table")
        for row in reader:
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise Failure(f"{path}: line not understood: {','.join(row)}")
            for index, (layer, (x1, y1, x2, y2)) in enumerate(boxes):
                inside = [node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for node in (first, second)]
                if inside[0] != inside[1]:
                    totals[index] += current
    return totals


def write_taps(args):
    die, pins = read_def(args.def_file)
    with open(args.config, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    if not sources:
        raise Failure(f"{args.config} names no power sources")
    # the ground's log gives no supply voltage, so every rail is counted at the highest one
    logs = {}
    if args.ir_dir:
        for net in sources:
            with open(f"{args.ir_dir}/{net}.log") as file:
                log = file.read()
            power = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
            voltage = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
            if not power or not voltage:
                raise Failure(f"{args.ir_dir}/{net}.log gives no total power or supply voltage")
            logs[net] = (float(power.group(1)), float(voltage.group(1)))
        supply = max(voltage for power, voltage in logs.values())
        if supply <= 0:
            raise Failure(f"no IR log in {args.ir_dir} gives a supply voltage")
    rows, status = [], 0
    for net, points in sources.items():
        if net not in pins:
            raise Failure(f"the DEF has no supply pin {net}")
        shapes = list(pins[net]["shapes"])
        boxes = []
        for number, (layer, x, y) in enumerate(points, 1):
            found = [shape for shape in shapes if shape[0] == layer and shape[1][0] <= x <= shape[1][2]
                     and shape[1][1] <= y <= shape[1][3]]
            if len(found) != 1:
                print(f"FAIL tap {net} {number}: {len(found)} shapes of {net} on {layer} hold ({x}, {y})")
                status = 1
                continue
            shapes.remove(found[0])
            boxes.append((number, found[0]))
        for layer, rect in shapes:
            print(f"FAIL tap {net}: the shape on {layer} at {centre(rect)} is no source of the sign-off")
            status = 1
        if status:
            continue
        currents = [None] * len(boxes)
        if args.ir_dir:
            currents = source_currents(f"{args.ir_dir}/{net}.current.csv", [box for number, box in boxes])
            power, voltage = logs[net][0], supply
            expected = power / voltage
            share = abs(sum(currents) - expected) / expected
            verdict = "PASS" if share <= args.current_tolerance else "FAIL"
            status |= verdict == "FAIL"
            print(f"{verdict} tap currents {net}: {1e3 * sum(currents):.1f} mA over {len(boxes)} taps against "
                  f"{1e3 * expected:.1f} mA from {1e3 * power:.1f} mW at {voltage} V, "
                  f"tolerance {100 * args.current_tolerance:.0f}%")
        for (number, (layer, rect)), current in zip(boxes, currents):
            x, y = centre(rect)
            side = side_of(rect, die) or ("north" if y > (die[1] + die[3]) / 2 else "south")
            rows.append([net, str(number), side, layer, f"{x:.2f}", f"{y:.2f}",
                         f"{rect[2] - rect[0]:.2f} x {rect[3] - rect[1]:.2f}",
                         "" if current is None else f"{1e3 * current:.1f}"])
    if status:
        return status
    text = (
        f"This table is generated by ``scripts/pin_table.py`` (``make top-pin-table``) from the final DEF of\n"
        f"``{args.design}`` (SHA-256 ``{digest(args.def_file)}``) and the sources of the sign-off configuration.\n"
    )
    if args.ir_dir:
        text += (
            "Each tap's current is what leaves its pin through the grid in the sign-off run's static IR\n"
            "analysis, summed over the solver's current of every resistor that crosses the pin's edge.\n"
        )
    text = textwrap.fill(text.replace("\n", " ").strip(), 100) + "\n\n"
    text += list_table(f"Supply taps of ``{args.design}``",
                              ("Rail", "Tap", "Edge", "Layer", "Centre x (um)", "Centre y (um)", "Size (um)",
                               "Current (mA)"), rows, (8, 6, 8, 12, 14, 14, 14, 12))
    with open(args.out, "w") as file:
        file.write(text)
    print(f"PASS supply taps: {len(rows)} taps written to {args.out}")
    return 0


def read_lef(path, macro):
    """The size and the pin shapes of one macro of a LEF."""
    with open(path) as file:
        text = file.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Failure(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
    if not size:
        raise Failure(f"{path}: {macro} has no size")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        shapes, layer = [], None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return (float(size.group(1)), float(size.group(2))), pins


def check_abstract(args):
    die, def_pins = read_def(args.def_file)
    size, lef_pins = read_lef(args.lef, args.design)
    status = 0
    outline = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    verdict = "PASS" if outline == size and die[:2] == (0, 0) else "FAIL"
    status |= verdict == "FAIL"
    print(f"{verdict} outline: LEF {size[0]} x {size[1]} um, DEF die {die}")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, shapes = lef_pins[name]
        ours = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in def_pins[name]["shapes"])
        theirs = [(layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes]
        if direction != def_pins[name]["direction"] or ours != theirs:
            moved.append(name)
    for label, names in (("pins missing from the LEF", missing), ("pins of the LEF alone", extra),
                         ("pins whose direction, layer or shape differ", moved)):
        verdict = "PASS" if not names else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {label}: {len(names)}{': ' + ', '.join(names[:8]) if names else ''}")
    print(f"{len(def_pins)} pins in the DEF, {len(lef_pins)} in the LEF")
    return status


def main():
    parser = argparse.ArgumentParser(description="Pin and supply tap tables of a level, and its abstract against its DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="the signal pin table, as reStructuredText")
    taps = commands.add_parser("taps", help="the supply tap table, as reStructuredText")
    abstract = commands.add_parser("abstract", help="the LEF's outline and pins against the DEF")
    for command in (table, taps, abstract):
        command.add_argument("--def", dest="def_file", required=True, help="final DEF")
        command.add_argument("--design", required=True)
    for command in (table, taps):
        command.add_argument("--out", required=True)
    taps.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    taps.add_argument("--ir-dir", help="the sign-off run's IR folder, with NET.current.csv and NET.log")
    taps.add_argument("--current-tolerance", type=float, default=0.02,
                      help="largest share by which the taps' currents may miss total power over voltage")
    abstract.add_argument("--lef", required=True)
    args = parser.parse_args()
    try:
        if args.command == "table":
            write_table(args)
            return 0
        if args.command == "taps":
            return write_taps(args)
        return check_abstract(args)
    except (Failure, OSError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
