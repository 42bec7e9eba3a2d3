import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings_file import read_settings  # noqa: E402


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


settings = read_settings(os.environ["FLOW_SETTINGS"])
stage_dir = os.environ["LEVEL_DIR"]

tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{stage_dir}/3_2_scan_stitch.def")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()

islands = int(settings["SPARE_ISLANDS"])
prefix = settings["SPARE_PREFIX"]
tie_loads = int(settings["MAX_FANOUT"]) - 1
kinds = []
for entry in settings["SPARE_ISLAND"].split():
    master_name, count = entry.split(":")
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no cell {master_name}")
    kinds.append((master, int(count)))
tie_low = db.findMaster(os.environ["TIELO_CELL_AND_PORT"].split()[0])
tie_high = db.findMaster(os.environ["TIEHI_CELL_AND_PORT"].split()[0])
free_ties = int(settings["SPARE_FREE_TIES"])
if tie_low is None or tie_high is None:
    fail("the tie cells are not in the library")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# logic by place: every standard cell after global placement and scan stitching, weighted by its area
logic = [(centre(inst), area(inst), inst) for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
if not logic:
    fail("no placed standard cells")


core = block.getCoreArea()
wide_gap = float(settings["SPARE_ZONE_GAP"]) * max(core.dx(), core.dy())


# Split the logic across its longer side into parts of equal area, one island a part. Logic that a wide
# empty channel parts from the rest, such as a zone beside the top's lanes, gets at least one island.
def split(cells, count):
    if count == 1:
        return [cells]
    xs = [point[0] for point, _, _ in cells]
    ys = [point[1] for point, _, _ in cells]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    cells = sorted(cells, key=lambda cell: (cell[0][axis], cell[0][1 - axis]))
    gap, index = max((cells[index + 1][0][axis] - cells[index][0][axis], index) for index in range(len(cells) - 1))
    if gap > wide_gap:
        share = sum(weight for _, weight, _ in cells[:index + 1]) / sum(weight for _, weight, _ in cells)
        first = min(count - 1, max(1, round(count * share)))
        return split(cells[:index + 1], first) + split(cells[index + 1:], count - first)
    first = count // 2
    target = sum(weight for _, weight, _ in cells) * first / count
    total = 0
    for index, (_, weight, _) in enumerate(cells):
        total += weight
        if total >= target:
            break
    return split(cells[:index + 1], first) + split(cells[index + 1:], count - first)


def median(cells, axis):
    cells = sorted(cells, key=lambda cell: cell[0][axis])
    half = sum(weight for _, weight, _ in cells) / 2
    total = 0
    for point, weight, _ in cells:
        total += weight
        if total >= half:
            return point[axis]


# The cell nearest the part's median point by area, so that the island lands among the part's denser logic,
# not on a macro or in an empty channel between two groups of cells.
def anchor(cells):
    x, y = median(cells, 0), median(cells, 1)
    return min(cells, key=lambda cell: (cell[0][0] - x) ** 2 + (cell[0][1] - y) ** 2)


def clock_root(net):
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        clock_pin = drivers[0].getInst().findITerm("CLK")
        if clock_pin is None:
            inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
            clock_pin = inputs[0] if inputs else None
        net = clock_pin.getNet() if clock_pin else None
    return None


def nearest_clock(point):
    flops = [(centre(inst), inst) for _, _, inst in logic if inst.findITerm("Q") is not None
             and inst.findITerm("CLK") is not None and inst.findITerm("CLK").getNet() is not None]
    flops.sort(key=lambda flop: abs(flop[0][0] - point[0]) + abs(flop[0][1] - point[1]))
    for _, inst in flops:
        root = clock_root(inst.findITerm("CLK").getNet())
        if root is not None:
            return root
    fail("no flop reaches a clock port")


# An idle tie still gets a net on its output, so that every netlist of the base lists it and a change that
# uses it later connects a cell that was there.
def hold_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is None:
            iterm.connect(odb.dbNet_create(block, f"{inst.getName()}_out"))


def place(inst, point):
    inst.setLocation(point[0] - inst.getMaster().getWidth() // 2, point[1] - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")


parts = split(logic, islands)
created = {}
for number, part in enumerate(parts):
    point, _, near = anchor(part)
    name = f"{prefix}{number}"

    # inputs low, a reset pin high, each tie with no more loads than the fanout limit allows
    ties = {"low": [], "high": []}

    def tied(level):
        pool = ties[level]
        if not pool or len(pool[-1][1].getITerms()) > tie_loads:
            master = tie_low if level == "low" else tie_high
            tie = odb.dbInst_create(block, master, f"{name}_tie{level}{len(pool)}")
            place(tie, point)
            net = odb.dbNet_create(block, f"{name}_tie{level}{len(pool)}")
            for iterm in tie.getITerms():
                if iterm.isOutputSignal():
                    iterm.connect(net)
            pool.append((tie, net))
            created[master.getName()] = created.get(master.getName(), 0) + 1
        return pool[-1][1]

    for master, count in kinds:
        for index in range(count):
            kind = re.sub(r"^sg13g2_", "", master.getName())
            inst = odb.dbInst_create(block, master, f"{name}_{kind}_{index}")
            place(inst, point)
            created[master.getName()] = created.get(master.getName(), 0) + 1
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
                    continue
                if mterm.getName() == "CLK":
                    iterm.connect(nearest_clock(point))
                elif mterm.getName() == "RESET_B":
                    iterm.connect(tied("high"))
                else:
                    iterm.connect(tied("low"))

    # ties left free for the logic that a change leaves unused
    for index in range(free_ties):
        for level, master in (("low", tie_low), ("high", tie_high)):
            tie = odb.dbInst_create(block, master, f"{name}_tie{level}_free{index}")
            place(tie, point)
            hold_output(tie)
            created[master.getName()] = created.get(master.getName(), 0) + 1

    print(f"island {name} at ({point[0] / dbu:.1f}, {point[1] / dbu:.1f}) um near {near.getName()}, "
          f"{sum(weight for _, weight, _ in part) / dbu / dbu:.0f} um2 of logic")

# A kept cell that drives nothing, such as the revision tie that a bit does not use, goes beside the
# loaded one of its module, so that a metal change moves the bit over a short wire.
def loaded(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1
               for iterm in inst.getITerms())


kept_patterns = settings["KEPT_CELLS"].split()
kept = {}
for inst in block.getInsts():
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in kept_patterns):
        kept.setdefault(inst.getName().rpartition(".")[0], []).append(inst)
for parent, members in sorted(kept.items()):
    used = [inst for inst in members if loaded(inst)]
    for inst in members:
        if not loaded(inst) and used:
            place(inst, centre(used[0]))
            hold_output(inst)
if kept:
    print(f"{sum(len(members) for members in kept.values())} kept cells in {len(kept)} groups, unloaded ones beside their twins")

spares = sum(created.values())
print(f"{spares} spare cells in {islands} islands beside {len(logic)} cells ({100.0 * spares / len(logic):.2f}%): "
      + ", ".join(f"{count} {name}" for name, count in sorted(created.items())))

design.writeDef(f"{stage_dir}/3_2_spare_cells.def")
