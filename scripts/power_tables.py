#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

from power_ratio import read_power

LEVELS = ("lane", "top")
RAILS = ("VDD", "VSS")
WORKLOADS = ("full", "quarter", "idle")
SCALED = "full_125"
CASES = WORKLOADS + (SCALED,)
# the power groups match within this share, as the power report rounds them
POWER_TOLERANCE = 1e-3
CORNER_NAME = re.compile(r"([a-z]+)_(\d+)p(\d+)V_(m?)(\d+)C")
LIBERTY_NOMINAL = re.compile(r"\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)\s*;")
LIBERTY_HEADER_LINES = 200


def read_instances(prefix):
    """Each cell's power from the power run, as {instance: (cell, total watts)}."""
    rows = {}
    with open(prefix + ".instances") as file:
        reader = csv.reader(file, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{prefix}.instances: not a table of instance power")
        for row in reader:
            if len(row) != 6:
                raise ValueError(f"{prefix}.instances: unread line {chr(9).join(row)!r}")
            rows[row[0]] = (row[1], float(row[5]))
    if not rows:
        raise ValueError(f"{prefix}.instances: no instance")
    return rows


def block_of(name, blocks):
    head = name.split("/", 1)[0]
    return head if head in blocks and "/" in name else None


def prepare(args):
    """The power of each grid case, a line per instance, with each block's cells summed into the block."""
    os.makedirs(args.out, exist_ok=True)
    try:
        for entry in args.case:
            name, spec = entry.split("=", 1)
            prefix, _, scale = spec.partition("@")
            scale = float(scale) if scale else 1.0
            loads = {}
            for instance, (_, watts) in read_instances(prefix).items():
                key = block_of(instance, args.block) or instance
                loads[key] = loads.get(key, 0.0) + scale * watts
            missing = [block for block in args.block if block not in loads]
            if missing:
                raise ValueError(f"{prefix}.instances: no cell of the block {missing[0]}")
            with open(os.path.join(args.out, f"{name}.power"), "w") as out:
                out.write("".join(f"{instance}\t{watts:.6e}\n" for instance, watts in loads.items()))
            print(f"{name}: {len(loads)} instances, {1e3 * sum(loads.values()):.3f} mW")

        if args.taps:
            sources = tomllib.load(open(args.taps, "rb")).get("power", {}).get("sources", {})
            rails = dict(rail.split("=", 1) for rail in args.rail)
            if sorted(sources) != sorted(rails):
                raise ValueError(f"{args.taps}: taps for {' '.join(sorted(sources)) or 'no rail'}, "
                                 f"rails {' '.join(sorted(rails))}")
            for rail, points in sources.items():
                with open(os.path.join(args.out, f"{rail}.vsrc"), "w") as out:
                    for _, x, y in points:
                        out.write(f"{x},{y},{args.tap_size:g},{rails[rail]}\n")
                print(f"{rail}: {len(points)} taps of {args.tap_size:g} um")
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL grid power: {error}")
        return 1
    return 0


def worst_drop(path, rail, volts):
    """The largest drop of one solution over the cell pins, with its instance and place."""
    worst = None
    with open(path) as file:
        for row in csv.DictReader(file):
            level = float(row["Voltage"])
            drop = volts - level if rail != "VSS" else level
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{path}: no pin")
    return worst


def read_applied(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2 or words[0] not in ("powered", "fill", "power_w"):
            raise ValueError(f"{path}: unread line {line.strip()!r}")
        values[words[0]] = float(words[1])
    if len(values) != 3:
        raise ValueError(f"{path}: no count of the instances or their power")
    return values


def signoff_drops(report, settings, design):
    """The sign-off's drop of each rail and its power, from a report on the same layout."""
    data = json.load(open(report))
    key = tomllib.load(open(settings, "rb"))["files"]["def"]
    recorded = data.get("inputs", {}).get(key)
    actual = hashlib.sha256(open(design, "rb").read()).hexdigest()
    if recorded != actual:
        raise ValueError(f"{report} was run on another {key} than {design}")
    items = {item["name"]: item["text"] for item in data["checks"]["ir"]["items"]}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        found = re.search(r"([\d.]+) mV at (\S+)", text or "")
        if not found:
            raise ValueError(f"{report}: no drop of {rail} in the ir check")
        drops[rail] = (1e-3 * float(found.group(1)), found.group(2))
    figure = data["figures"]["power_mw"]
    return drops, 1e-3 * float(figure["value"] if isinstance(figure, dict) else figure)


def power_row(power, blocks, instances):
    """Total, standard cells, blocks, SRAMs, clock network and standard-cell leakage of one workload, in watts."""
    total = power["Total"]["total"]
    lanes = sum(watts for name, (_, watts) in instances.items() if block_of(name, blocks))
    return {"total": total, "cells": total - power["Macro"]["total"], "own_cells": total - lanes, "blocks": lanes,
            "macros": power["Macro"]["total"], "clock": power["Clock"]["total"],
            "leakage": power["Total"]["leakage"] - power["Macro"]["leakage"]}


def read_run(prefix, blocks, annotated):
    """The power groups, annotation counts and table row of one power run, on enough activity and with
    the instances adding up to the total."""
    groups, counts, _ = read_power(prefix)
    instances = read_instances(prefix)
    pins = sum(counts.values())
    share = 100.0 * counts.get("saif", 0) / pins if pins else 0.0
    if share < annotated:
        raise ValueError(f"{share:.1f}% of {pins} pins annotated from the run "
                         f"(at least {annotated:g}%)")
    listed = sum(watts for _, watts in instances.values())
    if abs(listed - groups["Total"]["total"]) > POWER_TOLERANCE * groups["Total"]["total"]:
        raise ValueError(f"the instances add up to {1e3 * listed:.3f} mW, not the total "
                         f"{1e3 * groups['Total']['total']:.3f} mW")
    return groups, counts, power_row(groups, blocks, instances)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def check(args):
    """The power of each level and workload, the drop of each rail and case, and the two levels' drops together
    at the scaled full load against the limit."""
    failed = 0
    volts = args.volts
    limit = 1e-2 * args.limit * volts

    def fail(label, error):
        nonlocal failed
        failed += 1
        print(f"FAIL {label}: {error}")

    power, rows, drops, loads, signoff = {}, {}, {}, {}, {}
    for level in LEVELS:
        blocks = getattr(args, f"{level}_block") or []
        for workload in WORKLOADS:
            prefix = os.path.join(getattr(args, f"{level}_power"), workload)
            try:
                groups, _, row = read_run(prefix, blocks, args.annotated)
                power[level, workload] = groups["Total"]["total"]
                rows[level, workload] = row
            except (OSError, ValueError, KeyError, TypeError) as error:
                fail(f"{level} {workload} power", error)

        grid = getattr(args, f"{level}_grid")
        for case in CASES:
            workload, scale = ("full", args.scale) if case == SCALED else (case, 1.0)
            try:
                applied = read_applied(os.path.join(grid, f"{case}.applied"))
                if (level, workload) not in power:
                    raise ValueError(f"no power report of {workload} load")
                expected = scale * power[level, workload]
                if abs(applied["power_w"] - expected) > POWER_TOLERANCE * expected:
                    raise ValueError(f"the grid carries {1e3 * applied['power_w']:.3f} mW, not the "
                                     f"{1e3 * expected:.3f} mW of the workload")
                loads[level, case] = applied["power_w"]
                print(f"PASS {level} {case} power: {1e3 * applied['power_w']:.3f} mW on {applied['powered']:.0f} "
                      f"instances, {applied['fill']:.0f} fill cells without")
            except (OSError, ValueError, KeyError) as error:
                fail(f"{level} {case} power", error)
            for rail in RAILS:
                try:
                    drop = worst_drop(os.path.join(grid, f"{case}.{rail}.voltage.csv"), rail, volts)
                    drops[level, case, rail] = drop[0]
                    print(f"{level} {case} {rail}: {1e3 * drop[0]:.3f} mV at {drop[1]} ({drop[2]}, {drop[3]})")
                except (OSError, ValueError, KeyError) as error:
                    fail(f"{level} {case} {rail}", error)

        try:
            found, signoff_power = signoff_drops(getattr(args, f"{level}_signoff"), getattr(args, f"{level}_settings"),
                                                 getattr(args, f"{level}_def"))
            for rail, (drop, where) in found.items():
                signoff[level, rail] = drop
                print(f"{level} sign-off {rail}: {1e3 * drop:.3f} mV at {where}")
            loads[level, "signoff"] = signoff_power
        except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
            fail(f"{level} signoff", error)

    # both levels' drops add, at the scaled full load from the router and from the sign-off
    for rail in RAILS:
        parts = [drops.get((level, SCALED, rail)) for level in LEVELS]
        if None in parts:
            fail(f"{rail} sum", f"no drop of {' or '.join(l for l, p in zip(LEVELS, parts) if p is None)}")
        else:
            total = sum(parts)
            ok = total <= limit
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {rail} sum: lane {1e3 * parts[0]:.3f} mV and top "
                  f"{1e3 * parts[1]:.3f} mV at {args.scale:g} times full load, {1e3 * total:.3f} mV ({100 * total / volts:.2f}%, "
                  f"at most {1e3 * limit:.1f} mV)")
        parts = [signoff.get((level, rail)) for level in LEVELS]
        if None in parts:
            fail(f"{rail} sign-off sum", "no sign-off drop of both levels")
        else:
            total = args.scale * sum(parts)
            ok = total <= limit
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {rail} sign-off sum: {args.scale:g} times lane {1e3 * parts[0]:.3f} mV "
                  f"and top {1e3 * parts[1]:.3f} mV, {1e3 * total:.3f} mV ({100 * total / volts:.2f}%, "
                  f"at most {1e3 * limit:.1f} mV)")

    if args.out:
        write_tables(args, rows, drops, loads, signoff, limit)
    return 1 if failed else 0


def write_tables(args, rows, drops, loads, signoff, limit):
    def mw(value):
        return "" if value is None else f"{1e3 * value:.3f}"

    def uw(value):
        return "" if value is None else f"{1e6 * value:.2f}"


    text = []
    header = ["Workload", "Total (mW, estimate)", "Standard cells (mW)", "SRAMs (mW, estimate)", "Clock network (mW)",
              "Standard-cell leakage (µW)"]
    table = []
    for workload in WORKLOADS:
        row = rows.get(("lane", workload), {})
        table.append([workload] + [mw(row.get(key)) for key in ("total", "cells", "macros", "clock")]
                     + [uw(row.get("leakage"))])
    text.append(list_table("Lane power at the typical corner", header, table))

    header = ["Workload", "Total (mW, estimate)", "Top's standard cells (mW)", "Lanes as blocks (mW, estimate)",
              "SRAMs in the lanes (mW, estimate)", "Clock network, both levels (mW)",
              "Standard-cell leakage, both levels (µW)"]
    table = []
    for workload in WORKLOADS:
        row = rows.get(("top", workload), {})
        table.append([workload] + [mw(row.get(key)) for key in ("total", "own_cells", "blocks", "macros", "clock")]
                     + [uw(row.get("leakage"))])
    text.append(list_table("Top power at the typical corner", header, table))

    header = ["Level", "Rail", "Full, sign-off", "Full", "Quarter", "Idle", f"{args.scale:g} times full"]
    table = []
    for level in LEVELS:
        name = "top (estimate)" if level == "top" else level
        table.append([name, "power (mW)", mw(loads.get((level, "signoff")))]
                     + [mw(loads.get((level, case))) for case in CASES])
        for rail in RAILS:
            table.append([name, f"{rail} (mV)", mw(signoff.get((level, rail)))]
                         + [mw(drops.get((level, case, rail))) for case in CASES])
    for rail in RAILS:
        parts = [signoff.get((level, rail)) for level in LEVELS]
        scaled = [drops.get((level, SCALED, rail)) for level in LEVELS]
        table.append(["lane and top", f"{rail} (mV)", "" if None in parts else mw(sum(parts)), "", "", "",
                      "" if None in scaled else mw(sum(scaled))])
    text.append(list_table(f"Static IR drop, at most {1e3 * limit:.0f} mV per rail for both levels together "
                           f"at {args.scale:g} times full load", header, table))
    with open(args.out, "w") as out:
        out.write("\n".join(text))


def corner_conditions(corner):
    """The speed, supply and temperature in a corner's name, such as slow_1p08V_125C."""
    found = CORNER_NAME.fullmatch(corner)
    if not found:
        raise ValueError(f"the corner {corner} is not named as speed_1p20V_25C")
    speed, units, fraction, minus, degrees = found.groups()
    return speed, float(f"{units}.{fraction}"), -float(degrees) if minus else float(degrees)


def liberty_conditions(path):
    """The nominal supply and temperature in the header of a Liberty file."""
    found = {}
    with open(path) as file:
        for number, line in enumerate(file):
            match = LIBERTY_NOMINAL.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number >= LIBERTY_HEADER_LINES:
                break
    if len(found) != 2:
        raise ValueError(f"{path}: no nom_voltage or nom_temperature in the first {LIBERTY_HEADER_LINES} lines")
    return found["voltage"], found["temperature"]


def read_inputs(prefix):
    """The libraries as the power run linked them, and the parasitics and activity that it read."""
    libraries, parasitics, activity = {}, set(), []
    for line in open(prefix + ".inputs"):
        words = line.split()
        if len(words) == 3 and words[0] == "liberty":
            libraries[os.path.normpath(words[2])] = words[1]
        elif len(words) == 2 and words[0] == "parasitics":
            parasitics.add(os.path.normpath(words[1]))
        elif len(words) == 2 and words[0] == "activity":
            activity.append(os.path.normpath(words[1]))
        elif words:
            raise ValueError(f"{prefix}.inputs: unread line {line.strip()!r}")
    if not libraries or not parasitics or len(activity) != 1:
        raise ValueError(f"{prefix}.inputs: not one activity file, or no library or parasitics")
    return libraries, parasitics, activity[0]


def keyed(entries, what):
    """KEY=VALUE arguments as {KEY: [VALUE, ...]}, in their order."""
    found = {}
    for entry in entries:
        key, equals, value = entry.partition("=")
        if not equals or not value:
            raise ValueError(f"{what} {entry!r} is not KEY=VALUE")
        found.setdefault(key, []).append(value)
    return found


def corners(args):
    """Full-load power of each level at each corner, from runs on the reference corner's activity with the
    corner's libraries and parasitics."""
    failed = 0

    def fail(label, error):
        nonlocal failed
        failed += 1
        print(f"FAIL {label}: {error}")

    try:
        reports = keyed(args.report, "--report")
        libraries = keyed(args.lib, "--lib")
        parasitics = keyed(args.parasitics, "--parasitics")
        conditions = {}
        for key in reports:
            level, _, corner = key.partition(":")
            if level not in LEVELS or len(reports[key]) != 1:
                raise ValueError(f"--report {key} is not one report of a level and corner")
            conditions[corner] = corner_conditions(corner)
        if args.reference not in conditions:
            raise ValueError(f"no report at the reference corner {args.reference}")
    except ValueError as error:
        fail("corner arguments", error)
        return 1

    # the reference first, whose activity the other corners share
    order = sorted(conditions, key=lambda corner: (corner != args.reference, conditions[corner][1]))
    rows, reference = {}, {}
    for level in LEVELS:
        blocks = getattr(args, f"{level}_block") or []
        for corner in order:
            key = f"{level}:{corner}"
            if key not in reports:
                fail(f"{level} {conditions[corner][0]} report", f"no report of the level at {corner}")
                continue
            prefix = reports[key][0]
            speed, volts, degrees = conditions[corner]
            label = f"{level} {speed}"
            stage = "library"
            try:
                expected = {os.path.normpath(path) for path in libraries.get(corner, [])}
                if not expected:
                    raise ValueError(f"no library given for {corner}")
                views = []
                for path in sorted(expected):
                    if not os.path.isfile(path):
                        raise ValueError(f"no {path}")
                    supply, temperature = liberty_conditions(path)
                    if abs(supply - volts) > 1e-6:
                        raise ValueError(f"{path} is characterized at {supply:g} V, not at the {volts:g} V of {corner}")
                    views.append(f"{os.path.basename(path)} ({supply:g} V, {temperature:g} C)")

                stage = "parasitics"
                files = {os.path.normpath(path) for path in parasitics.get(key, [])}
                if not files:
                    raise ValueError(f"no parasitics given for {key}")
                for path in sorted(files):
                    if not os.path.isfile(path):
                        raise ValueError(f"no {path}")

                stage = "report"
                linked, read, activity = read_inputs(prefix)
                if set(linked) != expected:
                    raise ValueError(f"the run linked {' '.join(sorted(linked))}, not {' '.join(sorted(expected))}")
                if read != files:
                    raise ValueError(f"the run read the parasitics {' '.join(sorted(read))}, "
                                     f"not {' '.join(sorted(files))}")
                groups, counts, row = read_run(prefix, blocks, args.annotated)
                if corner == args.reference:
                    reference[level] = (activity, counts)
                elif level not in reference:
                    raise ValueError(f"no report at the reference corner {args.reference} to share its activity")
                elif (activity, counts) != reference[level]:
                    raise ValueError(f"the run read {activity} and annotated {counts}, where the run at "
                                     f"{args.reference} read {reference[level][0]} and annotated {reference[level][1]}")
            except (OSError, ValueError, KeyError, TypeError) as error:
                fail(f"{label} {stage}", error)
                continue

            total = groups["Total"]
            row.update(internal=total["internal"], switching=total["switching"], all_leakage=total["leakage"])
            rows[level, corner] = row
            pins = sum(counts.values())
            print(f"{label} libraries: {', '.join(views)}")
            print(f"PASS {label} power: {1e3 * row['total']:.3f} mW at {volts:g} V and {degrees:g} C, internal "
                  f"{1e3 * row['internal']:.3f}, switching {1e3 * row['switching']:.3f}, leakage "
                  f"{1e3 * row['all_leakage']:.3f}, standard cells {1e3 * row['cells']:.3f}, SRAMs "
                  f"{1e3 * row['macros']:.3f}, clock network {1e3 * row['clock']:.3f} mW, "
                  f"{100.0 * counts.get('saif', 0) / pins:.1f}% of {pins} pins annotated from {activity}")

    if args.out:
        write_corner_tables(args.out, rows, conditions)
    return 1 if failed else 0


def write_corner_tables(path, rows, conditions):
    def mw(value):
        return "" if value is None else f"{1e3 * value:.3f}"

    def uw(value):
        return "" if value is None else f"{1e6 * value:.2f}"

    names = {"slow": "slow", "typ": "typical", "fast": "fast"}
    order = sorted(conditions, key=lambda corner: conditions[corner][1])

    def table(level, title, columns):
        header = ["Corner", "Total (mW, estimate)", "Internal (mW)", "Switching (mW)", "Leakage (µW)"]
        body = []
        for corner in order:
            speed, volts, degrees = conditions[corner]
            row = rows.get((level, corner), {})
            body.append([f"{names.get(speed, speed)} ({volts:.2f} V, {degrees:g} C)"]
                        + [mw(row.get(key)) for key in ("total", "internal", "switching")] + [uw(row.get("all_leakage"))]
                        + [mw(row.get(key)) for key, _ in columns])
        return list_table(title, header + [name for _, name in columns], body)

    text = [table("lane", "Lane power at full load at each corner",
                  [("cells", "Standard cells (mW)"), ("macros", "SRAMs (mW, estimate)"),
                   ("clock", "Clock network (mW)")]),
            table("top", "Top power at full load at each corner",
                  [("own_cells", "Top's standard cells (mW)"), ("blocks", "Lanes as blocks (mW, estimate)"),
                   ("macros", "SRAMs in the lanes (mW, estimate)"), ("clock", "Clock network, both levels (mW)")])]
    with open(path, "w") as out:
        out.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Power of each level and workload, and the static IR drop of "
                                     "each rail, against the limit for both levels together.")
    commands = parser.add_subparsers(dest="command", required=True)

    loads = commands.add_parser("prepare", help="write the power of each grid case and the taps")
    loads.add_argument("--case", action="append", required=True, help="NAME=REPORT_PREFIX[@SCALE]")
    loads.add_argument("--block", action="append", default=[], help="a block instance whose cells are summed")
    loads.add_argument("--taps", help="settings whose [power] sources are the taps")
    loads.add_argument("--tap-size", type=float, default=0.0, help="um")
    loads.add_argument("--rail", action="append", default=[], help="NET=VOLTS")
    loads.add_argument("--out", required=True)

    judge = commands.add_parser("check", help="judge the power and the drops, and write the tables")
    for level in LEVELS:
        judge.add_argument(f"--{level}-power", required=True, help="folder of the power runs")
        judge.add_argument(f"--{level}-grid", required=True, help="folder of the grid analysis")
        judge.add_argument(f"--{level}-signoff", required=True, help="sign-off report")
        judge.add_argument(f"--{level}-settings", required=True, help="sign-off settings")
        judge.add_argument(f"--{level}-def", required=True, help="the layout that the grid analysis read")
        judge.add_argument(f"--{level}-block", action="append", help="a block instance")
    judge.add_argument("--volts", type=float, required=True)
    judge.add_argument("--scale", type=float, required=True, help="of full-load power")
    judge.add_argument("--limit", type=float, required=True, help="percent of the supply, both levels together")
    judge.add_argument("--annotated", type=float, required=True, help="least share of annotated pins, in percent")
    judge.add_argument("--out", help="reStructuredText tables")

    at_corners = commands.add_parser("corners", help="judge the full-load runs at each corner, and write the tables")
    at_corners.add_argument("--report", action="append", required=True, help="LEVEL:CORNER=REPORT_PREFIX")
    at_corners.add_argument("--lib", action="append", required=True, help="CORNER=LIBERTY, each library of the corner")
    at_corners.add_argument("--parasitics", action="append", required=True,
                            help="LEVEL:CORNER=FILE, each parasitics file that the run reads")
    at_corners.add_argument("--reference", required=True, help="the corner whose activity every run shares")
    for level in LEVELS:
        at_corners.add_argument(f"--{level}-block", action="append", help="a block instance")
    at_corners.add_argument("--annotated", type=float, required=True, help="least share of annotated pins, in percent")
    at_corners.add_argument("--out", help="reStructuredText tables")

    args = parser.parse_args()
    return {"prepare": prepare, "check": check, "corners": corners}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
