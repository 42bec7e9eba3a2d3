import sys

import odb


def read_pin_table(path):
    pins = {}
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 6:
                raise ValueError(f"{path}: a pin wants name, layer and four coordinates: {line.strip()}")
            name, layer, *box = words
            pins[name] = (layer, *(float(value) for value in box))
    return pins


def place_from_table(block, path):
    """Gives every signal port of the block the shape that the table holds, and fails on a port that it
    leaves out or a row that names no port."""
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    pins = read_pin_table(path)
    signals = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(set(signals) - set(pins))
    unknown = sorted(set(pins) - set(signals))
    if missing or unknown:
        print(f"error: the pin table {path} leaves out {missing} and names no port for {unknown}")
        sys.exit(1)
    for name, (layer_name, *box) in pins.items():
        layer = tech.findLayer(layer_name)
        if layer is None:
            print(f"error: the pin table places {name} on {layer_name}, which the kit does not have")
            sys.exit(1)
        bterm = signals[name]
        for bpin in bterm.getBPins():
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, *(round(value * dbu) for value in box))
        bpin.setPlacementStatus("FIRM")
    print(f"{len(pins)} pins placed from {path}")
