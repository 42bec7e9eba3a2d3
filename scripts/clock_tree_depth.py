"""The clock tree of a placed or routed DEF, sink by sink: for every clock pin of a register, a memory or a
clock gate, the chain of cells from the clock port down to it. Prints how many sinks sit at each depth and
the most common chains by cell kind, and writes one line a sink to --out. A report, not a check.

Run as: openroad -python -no_splash -exit scripts/clock_tree_depth.py --def D --lef L [--lef L ...] --out F
"""
import argparse
import collections
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clock-pin", action="append", default=["CLK", "A_CLK", "B_CLK"])
parser.add_argument("--chains", type=int, default=6, help="how many of the commonest chains to print")
args = parser.parse_args(sys.argv[1:])

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


depths = collections.Counter()
chains = collections.Counter()
sinks = 0
with open(args.out, "w") as out:
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() not in args.clock_pin or not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            chain = []
            net = iterm.getNet()
            # up through each buffer's A and each gate's CLK, to the net that a port drives
            while net is not None and len(chain) < 64:
                cell = driver(net)
                if cell is None:
                    break
                chain.append(cell)
                ahead = [i for i in cell.getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("A", "CLK")]
                net = ahead[0].getNet() if ahead else None
            if net is not None and not net.getBTerms():
                print(f"FAIL clock tree: {inst.getName()} reaches no clock port")
                sys.exit(1)
            chain.reverse()
            x, y = inst.getLocation()
            out.write(f"{inst.getName()} {inst.getMaster().getName()} {x / 1000:.1f} {y / 1000:.1f} {len(chain)} "
                      + " ".join(f"{cell.getName()}:{cell.getMaster().getName()}" for cell in chain) + "\n")
            depths[len(chain)] += 1
            chains[tuple(cell.getMaster().getName().replace("sg13g2_", "") for cell in chain)] += 1
            sinks += 1

if not sinks:
    print("FAIL clock tree: no clock pin found")
    sys.exit(1)
print(f"{sinks} clock pins; cells from the port at each depth: "
      + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
for chain, count in chains.most_common(args.chains):
    print(f"{count:6d}  {' '.join(chain) if chain else '(on the port)'}")
