#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# the ratio that each rule of the deck compares, by its category
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_key(category):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        return METAL_RATIOS.get(layer)
    if rule in ("Ant.d", "Ant.f"):
        return VIA_RATIOS.get(layer)
    return None


def main():
    parser = argparse.ArgumentParser(description="Worst antenna ratios of the strict deck's report, against the limits.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--listed-share", type=float, required=True, help="share of each limit from which nets are listed")
    parser.add_argument("--most", type=float, required=True, help="largest ratio that may stand, as a multiple of the limit")
    args = parser.parse_args()

    failed = 0

    def check(name, ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += not ok

    root = ElementTree.parse(args.report).getroot()
    limits = {}
    for category in root.iter("category"):
        name, description = category.findtext("name"), category.findtext("description") or ""
        listed = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$", description)
        if name and listed:
            limits[name] = float(listed[1]) / args.listed_share
    rules = [name for name in limits if name.startswith(("Ant.b_", "Ant.d_"))]
    check("report", len(rules) == len(METAL_RATIOS) + len(VIA_RATIOS),
          f"{len(rules)} metal and via rules read, {len(METAL_RATIOS) + len(VIA_RATIOS)} wanted")

    worst = {}
    unread = 0
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found = {m[1]: float(m[2]) for v in values if (m := re.match(r"\[#(\w+)\] float: (\S+)", v))}
        key = ratio_key(category)
        if key is None:
            check(category, False, f"a listed item of a rule that this script does not read: {values[:1]}")
            continue
        if key not in found:
            unread += 1
            continue
        where = next((v for v in values if v.startswith("polygon")), "")
        if category not in worst or found[key] > worst[category][0]:
            worst[category] = (found[key], where)
        worst.setdefault(category + " count", [0])[0] += 1
    check("items", unread == 0, f"{unread} listed items without the ratio of their rule")

    for category in sorted(rules):
        limit = limits[category]
        if category not in worst:
            check(category, True, f"no net at or above {args.listed_share * limit:g} (limit {limit:g})")
            continue
        ratio, where = worst[category]
        count = worst[category + " count"][0]
        check(category, ratio <= args.most * limit,
              f"worst {ratio:.1f} against the limit {limit:g} (at most {args.most * limit:g} may stand), "
              f"{count} nets at or above {args.listed_share * limit:g}, worst at {where}")
    for category in sorted(set(limits) - set(rules)):
        if category.startswith(("Ant.a", "Ant.c")):
            listed = sum(1 for item in root.iter("item") if item.findtext("category").strip("'") == category)
            check(category, listed == 0, f"{listed} shapes at or above {args.listed_share * limits[category]:g} "
                  f"(limit {limits[category]:g})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
