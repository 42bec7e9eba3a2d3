#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import UTILIZATION_TOLERANCE, Report, read_def, read_lef, read_settings


def core_of(design, sites):
    rows = design["rows"]
    height = sites[rows[0][3]][1]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def figures(design, masters, sites, fill, spare_prefix):
    """Areas of the standard cells (fill left out), of the spare cells among them and of the blocks, the core,
    and the rows' area."""
    core = core_of(design, sites)
    cells = blocks = spares = 0.0
    filler = 0
    for name, (master, *_) in design["components"].items():
        width, height = masters[master]["size"]
        if masters[master]["block"]:
            blocks += width * height
        elif master in fill:
            filler += 1
        else:
            cells += width * height
            if spare_prefix and name.startswith(spare_prefix):
                spares += width * height
    rows = sum((x2 - x1) * sites[site][1] for x1, _, x2, site in design["rows"])
    area = (core[2] - core[0]) * (core[3] - core[1])
    return {"core": core, "core_area": area, "cells": cells, "blocks": blocks, "rows": rows, "fill": filler,
            "spares": spares, "utilization": 100.0 * (cells + blocks) / area, "density": 100.0 * cells / rows,
            "without_spares": 100.0 * (cells - spares + blocks) / area}


# instance kinds by master and by the names that synthesis, repair and the tree builder give
KINDS = (("spares", lambda name, master, spare: spare and name.startswith(spare)),
         ("flops", lambda name, master, spare: re.match(r"sg13g2_(s?df|dll|dlh)", master)),
         ("clock gates", lambda name, master, spare: "lgcp" in master),
         ("hold repair", lambda name, master, spare: "dlygate" in master or re.match(r"hold\d", name)),
         ("ties", lambda name, master, spare: "tie" in master),
         ("antenna diodes", lambda name, master, spare: "antenna" in master),
         ("clock tree", lambda name, master, spare: re.match(r"(clkbuf|clkload|cts)", name)),
         ("repair and port buffers", lambda name, master, spare:
          re.match(r"(rebuffer|split|load_slew|max_cap|max_length|wire|input|output|fanout)\d", name)),
         ("logic", lambda name, master, spare: True))


def kinds(design, masters, fill, spare_prefix):
    """Count and area of the standard cells of each kind, fill left out."""
    found = {kind: [0, 0.0] for kind, _ in KINDS}
    for name, (master, *_) in design["components"].items():
        if masters[master]["block"] or master in fill:
            continue
        kind = next(kind for kind, test in KINDS if test(name, master, spare_prefix))
        width, height = masters[master]["size"]
        found[kind][0] += 1
        found[kind][1] += width * height
    return found


def blocks_of(design, masters):
    return {name: (x, y, orient) for name, (master, x, y, orient) in design["components"].items() if masters[master]["block"]}


def main():
    parser = argparse.ArgumentParser(description="Utilization of a level at placement, held to its plan, and at the final stage.")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--final", required=True, help="DEF of the final stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = float(settings["CORE_UTILIZATION"])
    fill = set(settings["FILL_CELLS"].split())
    masters, sites = read_lef(args.lef)
    report = Report()

    stages = {}
    for stage, path in (("placement", args.placed), ("final", args.final)):
        design = read_def(path)
        unplaced = [name for name, (_, x, _, _) in design["components"].items() if x is None]
        report.check(f"instances {stage}", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced in {path}"
                     + (f", such as {unplaced[:3]}" if unplaced else ""))
        stages[stage] = (design, figures(design, masters, sites, fill, settings.get("SPARE_PREFIX")))
    (placed, at_place), (final, at_final) = stages["placement"], stages["final"]

    # the plan's figure holds where the floorplan sized the core, at placement
    report.check("utilization at placement", abs(at_place["utilization"] - target) <= UTILIZATION_TOLERANCE,
                 f"{at_place['utilization']:.1f}% of cells and blocks over the core (planned {target:g} +- {UTILIZATION_TOLERANCE:g})")

    # the final figure counts only on the same core and blocks
    same_core = all(abs(a - b) < 1e-3 for a, b in zip(at_place["core"], at_final["core"])) \
        and all(abs(a - b) < 1e-3 for a, b in zip(placed["die"], final["die"]))
    width, height = at_final["core"][2] - at_final["core"][0], at_final["core"][3] - at_final["core"][1]
    report.check("core", same_core, f"final core {width:.2f} x {height:.2f} um"
                 + ("" if same_core else f", placed {at_place['core'][2] - at_place['core'][0]:.2f} x "
                    f"{at_place['core'][3] - at_place['core'][1]:.2f} um"))
    placed_blocks, final_blocks = blocks_of(placed, masters), blocks_of(final, masters)
    moved = sorted(name for name in placed_blocks.keys() | final_blocks.keys() if placed_blocks.get(name) != final_blocks.get(name))
    report.check("blocks", placed_blocks and not moved, f"{len(final_blocks)} blocks, {len(moved)} moved, added or removed"
                 + (f", such as {moved[:3]}" if moved else ""))

    # figures
    print(f"cells at placement {at_place['cells']:.0f} um2, final {at_final['cells']:.0f} um2 "
          f"({len(final['components']) - at_final['fill']} instances, {at_final['fill']} fill cells left out), "
          f"blocks {at_final['blocks']:.0f} um2, core {at_final['core_area']:.0f} um2")
    print(f"utilization final {at_final['utilization']:.1f}%, at placement {at_place['utilization']:.1f}%, "
          f"planned {target:g} +- {UTILIZATION_TOLERANCE:g}")
    print(f"spare cells {at_final['spares']:.0f} um2, utilization without them final {at_final['without_spares']:.1f}%, "
          f"at placement {at_place['without_spares']:.1f}%")
    # the rows leave out the blocks and their keep-outs
    print(f"cell density in the rows final {at_final['density']:.1f}%, at placement {at_place['density']:.1f}%, "
          f"rows {at_final['rows']:.0f} um2")

    print("cells by kind, count and um2 at placement, then final")
    placed_kinds = kinds(placed, masters, fill, settings.get("SPARE_PREFIX"))
    final_kinds = kinds(final, masters, fill, settings.get("SPARE_PREFIX"))
    for kind, _ in KINDS:
        print(f"  {kind:24s} {placed_kinds[kind][0]:7d} {placed_kinds[kind][1]:10.0f} "
              f"{final_kinds[kind][0]:7d} {final_kinds[kind][1]:10.0f}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run must not read as a finding
        print(f"ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
