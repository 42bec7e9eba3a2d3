import argparse
import re
import sys


def components(path):
    """Each component's master, placement status, place and orientation, from a DEF."""
    found, inside = {}, False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            entry = re.match(r"\s*- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", line)
            if entry:
                found[entry[1]] = (entry[2], entry[3], entry[4], entry[5], entry[6])
    if not found:
        sys.exit(f"error: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="The base layers of a metal-only change: every cell of the base "
                                     "must stay with its master, place and orientation, and no cell may be added.")
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--changed", required=True, help="the changed layout's DEF")
    args = parser.parse_args()
    base = components(args.base)
    changed = components(args.changed)

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    resized = sorted(name for name in set(base) & set(changed) if base[name][0] != changed[name][0])
    moved = sorted(name for name in set(base) & set(changed) if base[name][1:] != changed[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name}")
    print(f"{len(base)} cells in the base, {len(changed)} after the change")
    counts = f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved"
    if added or removed or resized or moved:
        print(f"FAIL base layers: {counts}")
        return 1
    print(f"PASS base layers: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
