import fnmatch
import os
import re
import sys
from collections import Counter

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


def snap_down(value, origin, step):
    return origin + (value - origin) // step * step


def snap_up(value, origin, step):
    return origin + -((origin - value) // step) * step


settings = read_settings(os.environ["FLOW_SETTINGS"])
stage_dir = os.environ["LEVEL_DIR"]

tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{stage_dir}/2_1_floorplan.def")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
site = block.getRows()[0].getSite()
site_width, row_height = site.getWidth(), site.getHeight()


def microns(value):
    return round(float(value) * dbu)


# lanes, by master and name
words = settings["LANE_PLACES"].split()
places = {name: (row, column, orient) for name, row, column, orient in zip(*(words[i::4] for i in range(4)))}
lanes = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == settings["LANE_MASTER"]}
if sorted(lanes) != sorted(places):
    fail(f"the netlist holds lanes {sorted(lanes)}, the settings place {sorted(places)}")
master = next(iter(lanes.values())).getMaster()
lane_width, lane_height = master.getWidth(), master.getHeight()


# the edge of the drawn lane that holds its signal pins
def pin_side(master):
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                sides.add("south" if box.yMin() == 0 else "north" if box.yMax() == master.getHeight()
                          else "west" if box.xMin() == 0 else "east")
    if len(sides) != 1:
        fail(f"{master.getName()} has signal pins on {sorted(sides) or 'no edge'}")
    return sides.pop()


drawn = pin_side(master)
if drawn != "south":
    fail(f"{master.getName()} has its pins on the {drawn} edge, the floorplan wants them south as drawn")

# supply pins: the phase of the lane's straps on the top's grid, where power and ground alternate
supply_layer = db_tech.findLayer(settings["SUPPLY_PIN_LAYER"])
half_pitch = microns(settings["SUPPLY_STRAP_PITCH"]) // 2
strap_offset = microns(settings["SUPPLY_STRAP_OFFSET"])
phases = Counter()
for mterm in master.getMTerms():
    if mterm.getSigType() not in ("POWER", "GROUND"):
        continue
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() == supply_layer:
                phases[(box.xMin() + box.xMax()) // 2 % half_pitch] += box.yMax() - box.yMin()
if not phases:
    fail(f"{master.getName()} has no supply pins on {supply_layer.getName()}")
lane_phase = phases.most_common(1)[0][0]


def misalignment(x):
    error = (x + lane_phase - core.xMin() - strap_offset) % half_pitch
    return min(error, half_pitch - error)


# columns: the west pair with its straps on the top's grid, the east pair one plain channel further,
# on the site grid and as near that grid as the channel's bounds allow
least_channel, most_channel = (microns(v) for v in settings["LANE_CHANNEL"].split())
middle = (core.xMin() + core.xMax()) // 2
aligned = [x for x in range(snap_down(middle - lane_width - most_channel - 2 * half_pitch, core.xMin(), site_width),
                            middle - lane_width, site_width) if misalignment(x) == 0]
if not aligned:
    fail("no site of the west column puts the lanes' supply pins on the top's grid")
west = min(aligned, key=lambda x: abs(x + lane_width + least_channel // 2 - middle))
easts = range(snap_up(west + lane_width + least_channel, core.xMin(), site_width), west + lane_width + most_channel + 1,
              site_width)
if not easts:
    fail("no site of the east column leaves a channel within its bounds")
east = min(easts, key=lambda x: (misalignment(x), x))
channel = east - west - lane_width

# rows: the lanes against the core's north and south edges, the spine between them
edge_gap = microns(settings["LANE_EDGE_GAP"])
south = snap_up(core.yMin() + edge_gap, core.yMin(), row_height)
north = snap_down(core.yMax() - edge_gap - lane_height, core.yMin(), row_height)
spine = north - (south + lane_height)
if spine <= 0:
    fail("the lanes do not fit the core height")

columns = {"west": west, "east": east}
rows = {"north": north, "south": south}
facing = {"north": "south", "south": "north"}
for name, inst in sorted(lanes.items()):
    row, column, orient = places[name]
    pins = {"R0": "south", "MX": "north"}.get(orient)
    if pins != facing[row]:
        fail(f"{name} in the {row} row with {orient} has its pins {pins}, not facing the spine")
    inst.setOrient(orient)
    inst.setLocation(columns[column], rows[row])
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{name} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), pins {pins}, "
          f"supply pins {misalignment(box.xMin()) / dbu:.3f} um off the top's grid")
print(f"spine {spine / dbu:.2f} um, channel {channel / dbu:.2f} um, "
      f"side zones {(west - core.xMin()) / dbu:.2f} and {(core.xMax() - east - lane_width) / dbu:.2f} um wide")

# the spine and the channel keep the top's logic out, though repair may still put buffers there
spine_box = (west, south + lane_height, east + lane_width, north)
channel_box = (west + lane_width, core.yMin(), east, core.yMax())
for box in (spine_box, channel_box):
    odb.dbBlockage_create(block, *box).setSoft()

# pins
def place_by_rules():
    horizontal = db_tech.findLayer(settings["IO_PLACER_H"])
    vertical = db_tech.findLayer(settings["IO_PLACER_V"])
    least_distance = microns(re.search(r"-min_distance\s+(\S+)", settings["PLACE_PINS_ARGS"])[1])
    signals = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    placed = set()

    def matching(pattern):
        names = sorted((n for n in signals if n not in placed and fnmatch.fnmatchcase(n, pattern)), key=natural_key)
        if not names:
            fail(f"no port is left for {pattern}")
        placed.update(names)
        return [signals[n] for n in names]

    def pin_shape(layer):
        length = max(microns(1.0), -(-layer.getArea() * dbu * dbu // layer.getWidth()) if layer.getArea() else 0)
        return layer.getWidth(), length

    def place_pin(bterm, layer, edge, at):
        width, length = pin_shape(layer)
        for bpin in bterm.getBPins():
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        if edge == "west":
            shape = (die.xMin(), at - width // 2, die.xMin() + length, at + width // 2)
        elif edge == "east":
            shape = (die.xMax() - length, at - width // 2, die.xMax(), at + width // 2)
        else:
            shape = (at - width // 2, die.yMin(), at + width // 2, die.yMin() + length)
        odb.dbBox.create(bpin, layer, *shape)
        bpin.setPlacementStatus("FIRM")

    def place_row(bterms, layer, edge, low, high, centre):
        """The pins in a row along an edge, centred on centre and kept within low and high."""
        track = layer.getPitchY() if edge in ("west", "east") else layer.getPitchX()
        track = track or layer.getPitch()
        pitch = snap_up(least_distance, 0, track)
        first = snap_down(centre - (len(bterms) - 1) * pitch // 2, 0, track)
        last = first + (len(bterms) - 1) * pitch
        if first < low or last > high:
            fail(f"{len(bterms)} pins from {bterms[0].getName()} do not fit the {edge} edge between "
                 f"{low / dbu:.1f} and {high / dbu:.1f} um")
        for index, bterm in enumerate(bterms):
            place_pin(bterm, layer, edge, first + index * pitch)
        return first, last

    # the west and east edges: each lane's group level with its lane, and of two groups in one row
    # the far lane's nearer the spine
    for edge, key in (("west", "IO_WEST_GROUPS"), ("east", "IO_EAST_GROUPS")):
        words = settings[key].split()
        groups = list(zip(words[0::2], words[1::2]))
        for row in ("north", "south"):
            in_row = [(lane, pattern) for lane, pattern in groups if lanes[lane].getBBox().yMin() == rows[row]]
            in_row.sort(key=lambda group: abs(lanes[group[0]].getBBox().xMin() - columns[edge]))
            if row == "north":
                in_row.reverse()
            low, high = rows[row], rows[row] + lane_height
            slot = (high - low) // max(len(in_row), 1)
            for index, (lane, pattern) in enumerate(in_row):
                bterms = matching(pattern)
                first, last = place_row(bterms, horizontal, edge, low + index * slot, low + (index + 1) * slot,
                                        low + index * slot + slot // 2)
                print(f"{len(bterms)} pins {pattern} on the {edge} edge from {first / dbu:.2f} to {last / dbu:.2f} um, "
                      f"level with {lane}")

    # the south edge: control, test and apb pins below the west zone, the clock under the channel
    bterms = [b for pattern in settings["IO_SOUTH_WEST_PINS"].split() for b in matching(pattern)]
    first, last = place_row(bterms, vertical, "south", core.xMin(), west, (core.xMin() + west) // 2)
    print(f"{len(bterms)} pins on the south edge below the west zone, from {first / dbu:.2f} to {last / dbu:.2f} um")
    for pattern in settings["IO_SOUTH_CENTRE_PINS"].split():
        for bterm in matching(pattern):
            track = vertical.getPitchX() or vertical.getPitch()
            at = snap_down((west + lane_width + east) // 2, 0, track)
            place_pin(bterm, vertical, "south", at)
            print(f"{bterm.getName()} on the south edge at {at / dbu:.2f} um, under the channel")

    missing = sorted(set(signals) - placed, key=natural_key)
    if missing:
        fail(f"the pin settings leave out {missing}")


if "PIN_TABLE" in settings:
    place_from_table(block, settings["PIN_TABLE"])
else:
    place_by_rules()

design.writeDef(f"{stage_dir}/2_2_macros_pins.def")
