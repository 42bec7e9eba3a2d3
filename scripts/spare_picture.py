#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import oriented_size, read_def, read_lef, read_settings

BACKGROUND = "#000000"
# fill, frame and line width of each layer, each drawn over the ones before
STYLES = {
    "outline": (None, 0x909090, 1),
    "cells": (0x3c3c3c, 0x3c3c3c, 1),
    "blocks": (0x284c70, 0x6c9cc8, 1),
    "spares": (0xff2a2a, 0xff2a2a, 1),
    "rings": (None, 0xffd400, 2),
    "plates": (0x000000, 0x000000, 1),
    "labels": (0xffd400, 0xffd400, 1),
}
RING_MARGIN = 6.0
LABEL_HEIGHT = 28.0
PLATE_MARGIN = 2.0


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed level with its spare islands marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["SPARE_PREFIX"]
    expected = int(settings["SPARE_ISLANDS"])
    masters, _ = read_lef(args.lef)
    design = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLES)}

    # cells, blocks and spares by name
    island_name = re.compile(rf"{re.escape(prefix)}(\d+)_")
    islands = {}
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            print(f"error: no LEF for {master} of {name}")
            return 1
        if x is None:
            unplaced.append(name)
            continue
        width, height = oriented_size(masters[master], orient)
        box = db.DBox(x, y, x + width, y + height)
        found = island_name.match(name)
        if found:
            islands.setdefault(int(found[1]), []).append(box)
            kind = "spares"
        else:
            kind = "blocks" if masters[master]["block"] else "cells"
        top.shapes(layers[kind]).insert(box)
    if unplaced:
        print(f"error: {len(unplaced)} instances unplaced, such as {unplaced[:3]}")
        return 1

    die = db.DBox(*design["die"])
    top.shapes(layers["outline"]).insert(die)

    # a ring and a number beside each island, kept inside the die
    font = db.TextGenerator.default_generator()
    for number, boxes in sorted(islands.items()):
        extent = db.DBox()
        for box in boxes:
            extent += box
        ring = extent.enlarged(RING_MARGIN, RING_MARGIN)
        top.shapes(layers["rings"]).insert(ring)
        text = font.text(str(number), layout.dbu, LABEL_HEIGHT / font.dheight())
        label = text.bbox().to_dtype(layout.dbu)
        x = ring.right + RING_MARGIN
        if x + label.width() > die.right:
            x = ring.left - RING_MARGIN - label.width()
        y = min(max(ring.center().y - label.height() / 2, die.bottom), die.top - label.height())
        shift = db.DCplxTrans(1.0, 0, False, x - label.left, y - label.bottom).to_itrans(layout.dbu)
        text.transform(shift)
        plate = text.bbox().to_dtype(layout.dbu).enlarged(PLATE_MARGIN, PLATE_MARGIN)
        top.shapes(layers["plates"]).insert(plate)
        top.shapes(layers["labels"]).insert(text)
        centre = extent.center()
        print(f"island {number}: {len(boxes)} cells about ({centre.x:.1f}, {centre.y:.1f}) um")

    total = sum(len(boxes) for boxes in islands.values())
    print(f"{len(islands)} islands of {total} spare cells named {prefix}N_*, {expected} planned")
    if len(islands) != expected or sorted(islands) != list(range(expected)):
        print(f"error: islands {sorted(islands)} found, 0 to {expected - 1} planned")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in STYLES:
        fill, frame, line = STYLES[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{list(STYLES).index(name)}/0@1"
        props.frame_color = frame
        props.width = line
        if fill is None:
            props.transparent = True
        else:
            props.fill_color = fill
            props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()

    height = round(args.width * die.height() / die.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, die.enlarged(2.0, 2.0), False)
    print(f"{args.out}: {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
