import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import place_from_table  # noqa: E402
from settings_file import read_settings  # noqa: E402


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


settings = read_settings(os.environ["FLOW_SETTINGS"])
stage_dir = os.environ["LEVEL_DIR"]

tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{stage_dir}/2_1_floorplan.def")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()


def snap_down(value, origin, step):
    return origin + (value - origin) // step * step


def snap_up(value, origin, step):
    return origin + -((origin - value) // step) * step


# macros, told apart by the BIST fail bits that their port B read data reach: two a macro, w_hv first
roles = ["w_hv", "w_vh", "power"]


def role_of(inst):
    nets = {iterm.getNet() for iterm in inst.getITerms()
            if iterm.getMTerm().getName().startswith("B_DOUT") and iterm.getNet()}
    seen = set(nets)
    for _ in range(16):
        bits = {int(found[1]) for net in nets for bterm in net.getBTerms()
                if (found := re.fullmatch(r"bist_fail\[(\d+)\]", bterm.getName()))}
        if bits:
            named = {roles[bit // 2] for bit in bits if bit // 2 < len(roles)}
            return named.pop() if len(named) == 1 else None
        following = set()
        for net in nets:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock():
                    following |= {out.getNet() for out in iterm.getInst().getITerms()
                                  if out.isOutputSignal() and out.getNet() and out.getNet() not in seen}
        seen |= following
        nets = following
    return None


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
found = {}
for inst in macros:
    role = role_of(inst)
    if role is None or role in found:
        fail(f"{inst.getName()} reaches no BIST fail bits of its own")
    found[role] = inst
if sorted(found) != sorted(roles):
    fail(f"macros {[inst.getName() for inst in macros]} fill the roles {sorted(found)}, the floorplan has {roles}")


# the side of its outline that holds a macro's signal pins, as drawn in the LEF
def pin_side(master):
    width, height = master.getWidth(), master.getHeight()
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() == 0:
                    sides.add("south")
                elif box.yMax() == height:
                    sides.add("north")
                elif box.xMin() == 0:
                    sides.add("west")
                elif box.xMax() == width:
                    sides.add("east")
    if len(sides) != 1:
        fail(f"{master.getName()} has signal pins on {sorted(sides) or 'no edge'}")
    return sides.pop()


def orient_facing(master, facing):
    drawn = pin_side(master)
    if drawn not in ("south", "north"):
        fail(f"{master.getName()} has its pins on the {drawn} edge, the floorplan wants them up or down")
    return "R0" if drawn == facing else "MX"


halo_x, halo_y = (round(float(v) * dbu) for v in settings["MACRO_PLACE_HALO"].split())
channel = round(float(settings["MACRO_PLACE_CHANNEL"].split()[1]) * dbu)

# from north: w_hv pins down, the weight channel, w_vh pins up, power back to back with it, pins down
stack = [("w_hv", "south", 0), ("w_vh", "north", channel), ("power", "south", halo_y)]
x = snap_up(core.xMin() + halo_x, core.xMin(), site_width)
top = core.yMax() - halo_y
for role, facing, gap in stack:
    inst = found[role]
    master = inst.getMaster()
    y = snap_down(top - gap - master.getHeight(), core.yMin(), row_height)
    inst.setOrient(orient_facing(master, facing))
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{role} {inst.getName()} {inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    top = box.yMin()

south_area = top - halo_y - core.yMin()
if south_area < 0:
    fail("the macros do not fit the core height")
east_column = core.xMax() - (x + max(inst.getBBox().xMax() - inst.getBBox().xMin() for inst in macros)) - halo_x
print(f"south area {south_area / dbu:.1f} um high, east column {east_column / dbu:.1f} um wide")
if east_column < halo_x:
    fail("no east column beside the macros")

# pins: all on the south edge in the order of IO_SOUTH_PINS, the clock at the centre
def place_by_rules():
    layer = tech.getDB().getTech().findLayer(settings["IO_PLACER_V"])
    track_pitch = layer.getPitchX() or layer.getPitch()
    pitch = snap_up(round(float(re.search(r"-min_distance\s+(\S+)", settings["PLACE_PINS_ARGS"])[1]) * dbu), 0, track_pitch)
    width = layer.getWidth()
    length = max(round(1.0 * dbu), -(-layer.getArea() * dbu * dbu // width) if layer.getArea() else 0)

    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]

    def is_clock(bterm):
        return any(re.search(r"CLK$", iterm.getMTerm().getName()) for iterm in bterm.getNet().getITerms())

    order = []
    for pattern in settings["IO_SOUTH_PINS"].split():
        group = sorted((b for b in signals if b not in order and fnmatch.fnmatchcase(b.getName(), pattern)),
                       key=lambda b: natural_key(b.getName()))
        order.extend(group)
    missing = [b.getName() for b in signals if b not in order]
    if missing:
        fail(f"IO_SOUTH_PINS leaves out {missing}")
    clocks = [b for b in order if is_clock(b)]
    if len(clocks) != 1:
        fail(f"expected one clock port, found {[b.getName() for b in clocks]}")
    centre = order.index(clocks[0])
    middle = snap_down((core.xMin() + core.xMax()) // 2, 0, track_pitch)
    for index, bterm in enumerate(order):
        x = middle + (index - centre) * pitch
        if x - width // 2 < core.xMin() or x + width // 2 > core.xMax():
            fail(f"{len(order)} pins at {pitch / dbu} um do not fit the south edge")
        for bpin in bterm.getBPins():
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, x - width // 2, die.yMin(), x + width // 2, die.yMin() + length)
        bpin.setPlacementStatus("FIRM")
    print(f"{len(order)} pins on {layer.getName()}, {pitch / dbu} um apart, {clocks[0].getName()} at {middle / dbu} um")


if "PIN_TABLE" in settings:
    place_from_table(block, settings["PIN_TABLE"])
else:
    place_by_rules()

design.writeDef(f"{stage_dir}/2_2_macros_pins.def")
