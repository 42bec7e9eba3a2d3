#!/usr/bin/env python3
import argparse
import sys


def read_report(path):
    """The side, the slacks of each port and the nominal clock arrivals of a view_timing.tcl report."""
    ports, latencies, side = {}, {}, None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if words[0] == "side" and len(words) == 3:
                    side = words[1]
                elif words[0] == "port" and len(words) == 5:
                    slacks = [None if word == "none" else float(word) for word in words[3:]]
                    ports[words[1]] = (words[2], slacks[0], slacks[1])
                elif words[0] == "latency" and len(words) == 5 and words[2] == "nominal":
                    latencies[words[1]] = (float(words[3]), float(words[4]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise SystemExit(f"FAIL report: {path} line {number} is not understood: {line.strip()}")
    if side is None or not ports or not latencies:
        raise SystemExit(f"FAIL report: {path} has no side, port or latency line")
    return side, ports, latencies


def main():
    parser = argparse.ArgumentParser(description="Sets a level's Liberty model against its routed layout at one corner.")
    parser.add_argument("--layout", required=True, help="report of the routed layout")
    parser.add_argument("--model", required=True, help="report of the model in its wrapper")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference at a port, in ns")
    parser.add_argument("--latency-tolerance", type=float, required=True,
                        help="largest difference of the earliest or latest nominal clock arrival, in ns")
    args = parser.parse_args()

    layout_side, layout, layout_latency = read_report(args.layout)
    model_side, model, model_latency = read_report(args.model)
    status = 0
    if (layout_side, model_side) != ("layout", "model"):
        print(f"FAIL {args.corner} sides: {layout_side} and {model_side}, not layout and model")
        status = 1

    for name in sorted(set(layout) ^ set(model)):
        print(f"FAIL {args.corner} {name}: a port of one view only")
        status = 1

    # the largest difference of each check, model minus layout, so that a positive one is optimistic
    worst = {}
    counted = {}
    for name in sorted(set(layout) & set(model)):
        direction = layout[name][0]
        if model[name][0] != direction:
            print(f"FAIL {args.corner} {name}: {direction} in the layout, {model[name][0]} in the model")
            status = 1
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = layout[name][index], model[name][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                print(f"FAIL {args.corner} {name}: {check} timed in one view only")
                status = 1
                continue
            key = (direction, check)
            counted[key] = counted.get(key, 0) + 1
            difference = theirs - ours
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name)

    for key in [(direction, check) for direction in ("input", "output") for check in ("setup", "hold")]:
        label = f"{args.corner} {key[0]} {key[1]}"
        if key not in worst:
            print(f"FAIL {label}: no port timed")
            status = 1
            continue
        difference, name = worst[key]
        verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {label}: {counted[key]} ports, largest difference {difference:+.3f} ns ({name}), "
              f"tolerance {args.tolerance} ns")

    for clock in sorted(set(layout_latency) | set(model_latency)):
        if clock not in layout_latency or clock not in model_latency:
            print(f"FAIL {args.corner} {clock} arrival: in one view only")
            status = 1
            continue
        (early, late), (model_early, model_late) = layout_latency[clock], model_latency[clock]
        difference = max(abs(model_early - early), abs(model_late - late))
        verdict = "PASS" if difference <= args.latency_tolerance else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {args.corner} {clock} arrival: nominal, layout {early:.3f} to {late:.3f} ns, model "
              f"{model_early:.3f} to {model_late:.3f} ns, largest difference {difference:.3f} ns, "
              f"tolerance {args.latency_tolerance} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
