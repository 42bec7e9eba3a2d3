#!/usr/bin/env python3
import argparse
import sys


def read_arrivals(path):
    """Arrival of each clock pin with its cell, and of each block's clock input, midway between early and late."""
    sinks, inputs = {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                kind, name, early, late = words[0], words[1], float(words[3]), float(words[4])
            except (IndexError, ValueError):
                kind = None
            if kind not in ("sink", "block") or len(words) != 5:
                raise SystemExit(f"FAIL clock arrivals: {path} line {number} is not understood: {line.strip()}")
            arrival = (early + late) / 2
            if kind == "sink":
                sinks[name] = (words[2], arrival)
            else:
                inputs[name] = max(arrival, inputs.get(name, arrival))
    return sinks, inputs


def main():
    parser = argparse.ArgumentParser(description="Judges clock insertion and skew over every register clock pin.")
    parser.add_argument("--arrivals", required=True, help="sink and block lines of the flat timing session")
    parser.add_argument("--insertion", type=float, required=True, help="latest arrival allowed, in ns")
    parser.add_argument("--skew", type=float, required=True, help="largest spread of arrivals allowed, in ns")
    parser.add_argument("--macro", action="append", default=[], help="macro cell, whose clock pins are counted apart")
    args = parser.parse_args()

    sinks, inputs = read_arrivals(args.arrivals)
    parts = {block: [] for block in sorted(inputs)}
    parts["top"] = []
    for pin, (cell, arrival) in sinks.items():
        parts[next((block for block in inputs if pin.startswith(block + "/")), "top")].append(arrival)
    macros = sum(cell in args.macro for cell, arrival in sinks.values())

    print(f"{len(sinks)} clock pins, {macros} of them on macros; arrival in ns, midway between early and late")
    print(f"{'part':8} {'pins':>6} {'input':>7} {'first':>7} {'mean':>7} {'last':>7} {'inside':>7}")
    for part, arrivals in parts.items():
        row = f"{part:8} {len(arrivals):6d}"
        if part in inputs:
            row += f" {inputs[part]:7.3f}"
        else:
            row += f" {'':7}"
        if arrivals:
            row += f" {min(arrivals):7.3f} {sum(arrivals) / len(arrivals):7.3f} {max(arrivals):7.3f}"
            if part in inputs:
                row += f" {max(arrivals) - inputs[part]:7.3f}"
        print(row)

    status = 0
    if not sinks:
        print("FAIL clock insertion: no clock pin found")
        return 1
    for part in inputs:
        if not parts[part]:
            print(f"FAIL clock insertion: no clock pin found in {part}")
            status = 1
    arrivals = [arrival for cell, arrival in sinks.values()]
    for name, value, limit in [
        ("clock insertion", max(arrivals), args.insertion),
        ("clock skew", max(arrivals) - min(arrivals), args.skew),
    ]:
        verdict = "PASS" if value <= limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {name}: {value:.3f} ns, limit {limit} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
