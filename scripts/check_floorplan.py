#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings_file import read_settings  # noqa: E402

UTILIZATION_TOLERANCE = 3.0
LEAST_MACRO_SPACE = 40.0
CHAINS = 4
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
TRACK_PITCH = {"X": 0.48, "Y": 0.42}
ROLES = ["w_hv", "w_vh", "power"]
# a read word is traced through data pins alone, since the scan chains, stitched by location, join any flop
# to its neighbours
SCAN_PINS = {"SCD", "SCE"}
INGRESS, EGRESS, CLOCK = "in_*", "out_*", "clk"


def read_lef(paths):
    """Sites' sizes, and each macro's size, class and pins as {pin: [direction, use, rects]}."""
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        layer = None
        properties = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words or properties:
                    properties = properties and words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": (0.0, 0.0), "block": False, "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = master["pins"].setdefault(words[1], ["", "SIGNAL", []])
                elif words[0] == "DIRECTION" and pin is not None:
                    pin[0] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin[1] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin[2].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] in masters:
                        master = None
    return masters, sites


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [s.strip() for s in found[1].split(";") if s.strip().startswith("-")] if found else []


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in found.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, found[1]))
    tracks = [(d, int(step) / scale, layer) for d, step, layer in
              re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if found:
            components[found[1]] = (found[2], int(found[3]) / scale, int(found[4]) / scale, found[5])
        else:
            components[statement.split()[1]] = (statement.split()[2], None, None, None)
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        rects = []
        if place:
            px, py = int(place[1]), int(place[2])
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                rects.append((layer, (px + int(x1)) / scale, (py + int(y1)) / scale,
                              (px + int(x2)) / scale, (py + int(y2)) / scale))
        pins[name] = (use[1] if use else "SIGNAL", rects)
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return {"die": die, "rows": rows, "tracks": tracks, "components": components, "pins": pins, "nets": nets}


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def oriented_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def pins_face(master, orient):
    """The side of the placed macro that holds its signal pins."""
    width, height = master["size"]
    drawn = set()
    for direction, use, rects in master["pins"].values():
        if use in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in rects:
            drawn.add("south" if y1 == 0 else "north" if y2 == height else "west" if x1 == 0 else "east")
    if len(drawn) != 1:
        return "mixed"
    side = drawn.pop()
    mirrored_y = {"south": "north", "north": "south"}
    mirrored_x = {"east": "west", "west": "east"}
    if orient in ("FS", "S"):
        side = mirrored_y.get(side, side)
    if orient in ("FN", "S"):
        side = mirrored_x.get(side, side)
    return side if orient in ("N", "FS", "S", "FN") else "turned"


def check_frozen(settings, design, core, report):
    """Holds the outline and every signal pin to the numbers that the settings froze."""
    die = design["die"]
    frozen_die = [float(v) for v in settings["DIE_AREA"].split()]
    frozen_core = [float(v) for v in settings["CORE_AREA"].split()]
    report.check("outline frozen", all(abs(a - b) < 1e-3 for a, b in zip(die + list(core), frozen_die + frozen_core)),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core from ({core[0]:.2f}, {core[1]:.2f}) "
                 f"to ({core[2]:.2f}, {core[3]:.2f}) um (frozen die {frozen_die[2]:.2f} x {frozen_die[3]:.2f})")
    table = {}
    with open(settings["PIN_TABLE"]) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if words:
                table[words[0]] = (words[1], *(float(v) for v in words[2:6]))
    signals = {name: rects for name, (use, rects) in design["pins"].items() if use not in ("POWER", "GROUND")}
    moved = sorted(name for name, rects in signals.items()
                   if name not in table or len(rects) != 1 or rects[0][0] != table[name][0]
                   or any(abs(a - b) > 1e-3 for a, b in zip(rects[0][1:], table[name][1:])))
    unknown = sorted(set(table) - set(signals))
    report.check("pins frozen", not moved and not unknown,
                 f"{len(signals) - len(moved)} of {len(signals)} pins where {settings['PIN_TABLE']} has them"
                 + (f", moved or not in the table: {moved[:4]}" if moved else "")
                 + (f", in the table but not in the design: {unknown[:4]}" if unknown else ""))


def spare_cells(report, components, masters, settings):
    """The scan flops that chains must hold: all but the spare flops, which no chain may hold."""
    scan_flops = {n for n, c in components.items() if "SCD" in masters[c[0]]["pins"]}
    prefix = settings.get("SPARE_PREFIX")
    islands = int(settings.get("SPARE_ISLANDS", 0))
    island = sum(int(entry.split(":")[1]) for entry in settings.get("SPARE_ISLAND", "").split())
    spares = {n for n in components if prefix and n.startswith(prefix)}
    logic = {n for n in spares if "_tie" not in n}
    report.check("spare cells", islands > 0 and len(logic) == islands * island,
                 f"{len(spares)} spare cells, {len(logic)} of them logic and flops, in {islands} islands of {island}")
    return scan_flops - spares


def main():
    parser = argparse.ArgumentParser(description="Holds a placed lane or top and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    if "LANE_PLACES" in settings:
        return check_top(settings, masters, sites, design, report)
    components = design["components"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
    row_height = sites[design["rows"][0][3]][1]
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # utilization of cells and macros, and the outline
    unplaced = [name for name, (_, x, _, _) in components.items() if x is None]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced")
    area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, *_ in components.values())
    utilization = 100.0 * area / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of a {core_width:.0f} x {core_height:.0f} um core (target {target:g} +- {UTILIZATION_TOLERANCE:g})")
    report.check("outline", abs(core_width / core_height - 1) <= 0.1, f"core aspect {core_height / core_width:.3f}")
    check_frozen(settings, design, core, report)

    # macros: roles, keep-outs, orientation
    macros = {name: c for name, c in components.items() if masters[c[0]]["block"]}
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = oriented_size(masters[master], orient)
        boxes[name] = (x, y, x + width, y + height)
    halo = max(LEAST_MACRO_SPACE, *(float(v) for v in settings["MACRO_PLACE_HALO"].split()))
    for name, (x1, y1, x2, y2) in boxes.items():
        edge = min(x1 - core[0], y1 - core[1], core[2] - x2, core[3] - y2)
        report.check(f"keep-out {name}", edge >= halo - 1e-6, f"{edge:.2f} um from the core edge (at least {halo:g})")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            report.check(f"keep-out {first} {second}", gap >= halo - 1e-6, f"{gap:.2f} um apart (at least {halo:g})")

    at = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            at[(inst, pin)] = net

    def output_of(inst):
        master = masters[components[inst][0]]
        return [p for p, (direction, use, _) in master["pins"].items() if direction == "OUTPUT" and (inst, p) in at]

    def role_of(macro):
        """The role whose BIST fail bits the macro's port B read data reach, two bits a macro."""
        nets = {net for (inst, pin), net in at.items() if inst == macro and pin.startswith("B_DOUT")}
        seen = set(nets)
        for _ in range(16):
            bits = {int(found[1]) for net in nets for inst, pin in design["nets"][net]
                    if inst == "PIN" and (found := re.fullmatch(r"bist_fail\[(\d+)\]", pin))}
            if bits:
                named = {ROLES[bit // 2] for bit in bits if bit // 2 < len(ROLES)}
                return named.pop() if len(named) == 1 else None
            following = set()
            for net in nets:
                for inst, pin in design["nets"][net]:
                    if inst != "PIN" and not masters[components[inst][0]]["block"] and pin not in SCAN_PINS:
                        following |= {at[(inst, out)] for out in output_of(inst)} - seen
            seen |= following
            nets = following
        return None

    found = {}
    for name in macros:
        role = role_of(name)
        report.check(f"macro {name}", role is not None and role not in found, f"serves as {role}")
        if role is not None:
            found[role] = name
    if len(found) == len(ROLES):
        hv, vh, power = (found[r] for r in ("w_hv", "w_vh", "power"))
        face = {role: pins_face(masters[macros[n][0]], macros[n][3]) for role, n in found.items()}
        report.check("orientation w_hv", face["w_hv"] == "south" and core[3] - boxes[hv][3] < halo + row_height,
                     f"{macros[hv][3]}, pins {face['w_hv']}, {core[3] - boxes[hv][3]:.2f} um below the north edge")
        report.check("orientation w_vh", face["w_vh"] == "north" and boxes[vh][3] < boxes[hv][1],
                     f"{macros[vh][3]}, pins {face['w_vh']}, under w_hv")
        report.check("orientation power", face["power"] == "south" and boxes[power][3] <= boxes[vh][1],
                     f"{macros[power][3]}, pins {face['power']}, under w_vh")
        channel = boxes[hv][1] - boxes[vh][3]
        wanted = float(settings["MACRO_PLACE_CHANNEL"].split()[1])
        report.check("weight channel", abs(channel - wanted) <= 0.1 * wanted, f"{channel:.1f} um (about {wanted:g})")
        west = min(b[0] for b in boxes.values()) - core[0]
        report.check("macros west", west < halo + row_height and max(b[2] for b in boxes.values()) < core[2] - halo,
                     f"{west:.2f} um from the west edge, with the east column free")

    # pins
    die = design["die"]
    signals = {n: rects for n, (use, rects) in design["pins"].items() if use not in ("POWER", "GROUND")}
    off_south = [n for n, rects in signals.items() if not rects or any(r[2] > die[1] + 1e-6 for r in rects)]
    report.check("pins south", not off_south, f"{len(signals) - len(off_south)} of {len(signals)} on the south edge"
                 + (f", not {off_south[:4]}" if off_south else ""))
    high = [n for n, rects in signals.items() if any(r[0] not in ROUTING_LAYERS for r in rects)]
    report.check("pin layers", not high, f"signal pins above Metal5: {high[:4]}")
    supplies = {n: rects for n, (use, rects) in design["pins"].items() if use in ("POWER", "GROUND")}
    report.check("supply pins", supplies and all(r and all(s[0] == SUPPLY_PIN_LAYER for s in r) for r in supplies.values()),
                 f"{sorted(supplies)} on {SUPPLY_PIN_LAYER}")
    centre = {n: (r[0][1] + r[0][3]) / 2 for n, r in signals.items() if r}
    if CLOCK in centre:
        clock = centre[CLOCK]
        ingress = [x for n, x in centre.items() if fnmatch.fnmatchcase(n, INGRESS)]
        egress = [x for n, x in centre.items() if fnmatch.fnmatchcase(n, EGRESS)]
        report.check("ingress west", ingress and max(ingress) < clock, f"{len(ingress)} pins west of {CLOCK}")
        report.check("egress east", egress and min(egress) > clock, f"{len(egress)} pins east of {CLOCK}")
        middle = (die[0] + die[2]) / 2
        report.check("clock centre", abs(clock - middle) <= 0.02 * (die[2] - die[0]), f"{CLOCK} at {clock:.2f}, centre {middle:.2f}")
    else:
        report.check("clock centre", False, f"no pin {CLOCK}")

    # scan chains
    scan_flops = spare_cells(report, components, masters, settings)
    sequential = scan_flops | {n for n, c in components.items() if masters[c[0]]["block"]}

    def next_link(net, chain):
        """The next scan flop, or "end" at the chain's scan_out, through the buffers and gates that repair put in."""
        level, seen = [net], {net}
        for _ in range(8):
            following = []
            for name in level:
                members = design["nets"][name]
                if ("PIN", f"scan_out[{chain}]") in members:
                    return "end"
                flops = [inst for inst, pin in members if pin == "SCD"]
                if flops:
                    return flops[0]
                for inst, pin in members:
                    if inst != "PIN" and inst not in sequential:
                        for out in output_of(inst):
                            if at[(inst, out)] not in seen:
                                seen.add(at[(inst, out)])
                                following.append(at[(inst, out)])
            level = following
        return None

    chained = set()
    for chain in range(CHAINS):
        net = at.get(("PIN", f"scan_in[{chain}]"))
        length, ends = 0, False
        while net is not None:
            link = next_link(net, chain)
            if link == "end":
                ends = True
                break
            if link is None or link in chained:
                break
            chained.add(link)
            length += 1
            net = at.get((link, "Q"))
        report.check(f"scan chain {chain}", ends and length > 0, f"{length} flops from scan_in[{chain}]"
                     + (f" to scan_out[{chain}]" if ends else ", never reaching its scan_out"))
    loose = scan_flops - chained
    report.check("scan stitched", not loose and scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops in chains")
    wanted = re.findall(r"\d+", settings.get("DFT_CHAINS", ""))
    report.check("scan chain count", len(wanted) == CHAINS, f"settings ask for chains {wanted}")

    # routing layers
    low, top = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check("routing layers", low in ROUTING_LAYERS and top == ROUTING_LAYERS[-1], f"{low} to {top}")
    for layer in ROUTING_LAYERS:
        pitches = {d: p for d, p, l in design["tracks"] if l == layer}
        report.check(f"tracks {layer}", all(abs(pitches.get(d, 0) - p) < 1e-6 for d, p in TRACK_PITCH.items()),
                     f"pitch x {pitches.get('X')}, y {pitches.get('Y')}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def check_top(settings, masters, sites, design, report):
    """Holds a placed top on its lanes' abstracts to the floorplan, pin, placement and scan targets."""
    components, die, nets = design["components"], design["die"], design["nets"]
    site = sites[design["rows"][0][3]]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + site[1])
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline and utilization, counting the lanes' outlines
    unplaced = [name for name, (_, x, _, _) in components.items() if x is None]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    wanted = float(settings["DIE_ASPECT_RATIO"])
    report.check("outline", abs(aspect - wanted) <= 0.01 * wanted,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1 (wanted {wanted:g}:1)")
    check_frozen(settings, design, core, report)
    area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, *_ in components.values())
    utilization = 100.0 * area / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of a {core_width:.0f} x {core_height:.0f} um core, lanes counted "
                 f"(target {target:g} +- {UTILIZATION_TOLERANCE:g})")

    # lanes: quadrant, orientation, pin edge, grids
    words = settings["LANE_PLACES"].split()
    places = {name: (row, column, orient) for name, row, column, orient in zip(*(words[i::4] for i in range(4)))}
    orients = {"R0": "N", "MX": "FS"}
    lanes, boxes = {}, {}
    for name, (row, column, orient) in places.items():
        if name not in components or components[name][1] is None:
            report.check(f"lane {name}", False, "not placed")
            continue
        master, x, y, placed = components[name]
        width, height = oriented_size(masters[master], placed)
        lanes[name] = (row, column)
        boxes[name] = (x, y, x + width, y + height)
        face = pins_face(masters[master], placed)
        facing = {"north": "south", "south": "north"}[row]
        report.check(f"lane {name}", placed == orients.get(orient) and face == facing,
                     f"{placed}, pins {face}, at ({x:.2f}, {y:.2f})")
        on_grid = abs(round((x - core[0]) / site[0]) * site[0] - (x - core[0])) < 1e-3 \
            and abs(round((y - core[1]) / site[1]) * site[1] - (y - core[1])) < 1e-3
        report.check(f"placement grid {name}", on_grid, f"({x - core[0]:.3f}, {y - core[1]:.3f}) um from the core corner")
        half_pitch = float(settings["SUPPLY_STRAP_PITCH"]) / 2
        grid = core[0] + float(settings["SUPPLY_STRAP_OFFSET"])
        off = []
        for _, use, rects in masters[master]["pins"].values():
            for layer, x1, _, x2, _ in rects if use in ("POWER", "GROUND") else []:
                if layer == settings["SUPPLY_PIN_LAYER"]:
                    error = (x + (x1 + x2) / 2 - grid) % half_pitch
                    off.append(min(error, half_pitch - error))
        aligned = sum(1 for error in off if error <= site[0] / 2 + 1e-6)
        report.check(f"supply pins {name}", off and aligned >= 0.9 * len(off),
                     f"{aligned} of {len(off)} {settings['SUPPLY_PIN_LAYER']} pins within half a site of the top's straps")
    if len(boxes) != len(places):
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    quadrant = {lanes[name]: box for name, box in boxes.items()}
    north_y = min(quadrant[("north", c)][1] for c in ("west", "east"))
    south_y = max(quadrant[("south", c)][3] for c in ("west", "east"))
    west_x = max(quadrant[(r, "west")][2] for r in ("north", "south"))
    east_x = min(quadrant[(r, "east")][0] for r in ("north", "south"))
    report.check("quadrants", north_y > south_y and east_x > west_x
                 and all(quadrant[(r, "west")][0] < quadrant[(r, "east")][0] for r in ("north", "south")),
                 f"north row from {north_y:.2f} um, south row to {south_y:.2f} um")
    spine = north_y - south_y
    wanted = float(settings["SPINE_WIDTH"])
    report.check("spine", abs(spine - wanted) <= 0.1 * wanted, f"{spine:.2f} um (about {wanted:g})")
    filled = (max(b[3] for b in boxes.values()) - min(b[1] for b in boxes.values())) / core_height
    report.check("height", filled >= 0.95, f"lanes and spine fill {100 * filled:.1f}% of the core height")
    channel = east_x - west_x
    least, most = (float(v) for v in settings["LANE_CHANNEL"].split())
    report.check("channel", least <= channel <= most, f"{channel:.2f} um between the west and east lanes (at most {most:g})")
    lanes_west = min(b[0] for b in boxes.values())
    lanes_east = max(b[2] for b in boxes.values())

    # cells: none over a lane, the banks and the control in their zones
    def inside(x, y, box):
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    centres = {}
    for name, (master, x, y, orient) in components.items():
        if x is not None and not masters[master]["block"]:
            width, height = oriented_size(masters[master], orient)
            centres[name] = (x + width / 2, y + height / 2)
    covered = [n for n, (x, y) in centres.items() if any(inside(x, y, box) for box in boxes.values())]
    report.check("over lanes", not covered, f"{len(covered)} cells over a lane" + (f", such as {covered[:3]}" if covered else ""))

    def members(prefixes):
        return [centres[n] for n in centres if any(n.startswith(prefix + ".") for prefix in prefixes.split())]

    for zone, key, test in (("west", "INGRESS_INSTANCES", lambda x, y: x < lanes_west),
                            ("east", "EGRESS_INSTANCES", lambda x, y: x > lanes_east)):
        found = members(settings[key])
        outside = sum(1 for x, y in found if not test(x, y))
        report.check(f"{key.split('_')[0].lower()} {zone}", found and not outside,
                     f"{len(found) - outside} of {len(found)} cells in the {zone} zone")
    found = members(settings["CONTROL_INSTANCES"])
    middle = sorted(y for _, y in found)[len(found) // 2] if found else 0.0
    outside = sum(1 for x, y in found if x >= lanes_west)
    report.check("control", found and not outside and south_y - spine <= middle <= north_y + spine,
                 f"{len(found) - outside} of {len(found)} cells in the west zone, their median {middle:.1f} um high, "
                 f"the spine from {south_y:.1f} to {north_y:.1f} um")

    # pins
    signals = {n: rects for n, (use, rects) in design["pins"].items() if use not in ("POWER", "GROUND") and rects}
    missing = [n for n, (use, rects) in design["pins"].items() if use not in ("POWER", "GROUND") and not rects]
    report.check("pins placed", not missing, f"{len(signals)} placed" + (f", not {missing[:4]}" if missing else ""))
    high = [n for n, rects in signals.items() if any(r[0] not in ROUTING_LAYERS for r in rects)]
    report.check("pin layers", not high, f"signal pins above Metal5: {high[:4]}")
    edge = {n: "west" if min(r[1] for r in rects) <= die[0] + 1e-6 else "east" if max(r[3] for r in rects) >= die[2] - 1e-6
            else "south" if min(r[2] for r in rects) <= die[1] + 1e-6 else "north" for n, rects in signals.items()}
    centre = {n: ((rects[0][1] + rects[0][3]) / 2, (rects[0][2] + rects[0][4]) / 2) for n, rects in signals.items()}
    for side, key in (("west", "IO_WEST_GROUPS"), ("east", "IO_EAST_GROUPS")):
        words = settings[key].split()
        for lane, pattern in zip(words[0::2], words[1::2]):
            group = [n for n in signals if fnmatch.fnmatchcase(n, pattern)]
            box = boxes.get(lane)
            level = [n for n in group if edge[n] == side and box and box[1] <= centre[n][1] <= box[3]]
            report.check(f"pins {pattern}", group and len(level) == len(group),
                         f"{len(level)} of {len(group)} on the {side} edge, level with {lane}")
    control = [n for n in signals for pattern in settings["IO_SOUTH_WEST_PINS"].split() if fnmatch.fnmatchcase(n, pattern)]
    placed = [n for n in control if edge[n] == "south" and centre[n][0] < lanes_west]
    report.check("pins south-west", control and len(placed) == len(control),
                 f"{len(placed)} of {len(control)} on the south edge below the west zone")
    clocks = [n for n in signals for pattern in settings["IO_SOUTH_CENTRE_PINS"].split() if fnmatch.fnmatchcase(n, pattern)]
    placed = [n for n in clocks if edge[n] == "south" and west_x <= centre[n][0] <= east_x]
    report.check("pins south centre", clocks and len(placed) == len(clocks),
                 ", ".join(f"{n} on the {edge[n]} edge at {centre[n][0]:.2f} um" for n in clocks)
                 + f", the channel from {west_x:.2f} to {east_x:.2f} um")

    # scan: the top's own chains, one for each clock, and the lanes' chains passing through
    at = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            at[(inst, pin)] = net

    def outputs(inst):
        master = masters[components[inst][0]]
        return [at[(inst, p)] for p, (direction, _, _) in master["pins"].items() if direction == "OUTPUT" and (inst, p) in at]

    def inputs(inst):
        master = masters[components[inst][0]]
        return [at[(inst, p)] for p, (direction, _, _) in master["pins"].items() if direction == "INPUT" and (inst, p) in at]

    def driver(net):
        members = nets.get(net, [])
        for inst, pin in members:
            if inst != "PIN" and masters[components[inst][0]]["pins"].get(pin, [""])[0] == "OUTPUT":
                return (inst, pin)
        ports = [pin for inst, pin in members if inst == "PIN"]
        return ("PIN", ports[0]) if ports else None

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = masters[components[source[0]][0]]["pins"]
            net = at.get((source[0], "CLK")) if "CLK" in pins else next(iter(inputs(source[0])), None)
        return None

    scan_flops = spare_cells(report, components, masters, settings)
    stops = scan_flops | {n for n, c in components.items() if masters[c[0]]["block"]}

    def follow(net, ends):
        """The scan flop, lane pin or scan port that a net reaches through the buffers and gates of repair."""
        level, seen = [net], {net}
        for _ in range(16):
            following = []
            for name in level:
                for inst, pin in nets.get(name, []):
                    if (inst, pin) in ends or (inst in scan_flops and pin == "SCD"):
                        return (inst, pin)
                    if inst != "PIN" and inst not in stops:
                        for out in outputs(inst):
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
            level = following
        return None

    def first_stage(flop):
        net = at.get((flop, "D"))
        for _ in range(8):
            source = driver(net)
            if source is None or source[0] == "PIN" or "tie" in components[source[0]][0]:
                return True
            pins = masters[components[source[0]][0]]["pins"]
            if "CLK" in pins:
                return clock_root(at.get((source[0], "CLK"))) != clock_root(at.get((flop, "CLK")))
            if len(inputs(source[0])) != 1:
                return False
            net = inputs(source[0])[0]
        return False

    chains, clock = {}, None
    for word in re.findall(r"[^\s{}]+", settings["DFT_CHAINS"]):
        if word.isdigit():
            chains[word] = clock
        else:
            clock = word
    chained = set()
    for bit, clock in chains.items():
        end = ("PIN", f"scan_out[{bit}]")
        net, length, last, clocks = at.get(("PIN", f"scan_in[{bit}]")), 0, None, set()
        while net is not None:
            link = follow(net, {end})
            if link == end or link is None or link[0] in chained:
                break
            chained.add(link[0])
            clocks.add(clock_root(at.get((link[0], "CLK"))))
            last, length = link[0], length + 1
            net = at.get((link[0], "Q"))
        ends = net is not None and follow(net, {end}) == end
        report.check(f"scan chain {bit}", ends and length > 0 and clocks == {clock},
                     f"{length} flops clocked by {sorted(c or '?' for c in clocks)} from scan_in[{bit}]"
                     + (f" to scan_out[{bit}]" if ends else ", never reaching its scan_out"))
        risky = last is None or first_stage(last)
        report.check(f"scan chain {bit} end", not risky,
                     f"ends on {last}, which {'may be a' if risky else 'is no'} synchronizer's first stage")
    loose = scan_flops - chained
    report.check("scan stitched", scan_flops and not loose, f"{len(chained)} of {len(scan_flops)} scan flops in the top's chains")
    through = 0
    for lane in sorted(places):
        index = int(re.search(r"\d+$", lane)[0])
        for bit in range(4):
            outer = 4 * index + bit
            into = follow(at.get(("PIN", f"scan_in[{outer}]")), {(lane, f"scan_in[{bit}]")})
            out = follow(at.get((lane, f"scan_out[{bit}]")), {("PIN", f"scan_out[{outer}]")})
            through += into == (lane, f"scan_in[{bit}]") and out == ("PIN", f"scan_out[{outer}]")
    report.check("lane chains", through == 4 * len(places), f"{through} of {4 * len(places)} lane chains pass straight through")
    fanout = len([p for p in nets.get(at.get(("PIN", "scan_en")), []) if p[0] != "PIN"])
    report.check("scan_en tree", 0 < fanout <= int(settings["MAX_FANOUT"]), f"scan_en drives {fanout} cells")

    # routing layers
    low, top = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check("routing layers", low in ROUTING_LAYERS and top == ROUTING_LAYERS[-1], f"{low} to {top}")
    for layer in ROUTING_LAYERS:
        pitches = {d: p for d, p, l in design["tracks"] if l == layer}
        report.check(f"tracks {layer}", all(abs(pitches.get(d, 0) - p) < 1e-6 for d, p in TRACK_PITCH.items()),
                     f"pitch x {pitches.get('X')}, y {pitches.get('Y')}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run must not read as a finding
        print(f"ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
