#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import name_pattern, read_def, tcl_list  # noqa: E402
from port_reach import DEFAULT_SETTINGS, CannotRun, Report, load_settings, read_masters, setting  # noqa: E402

PHYSICAL = re.compile(r"__(tap\w*|decap_\d+|fill_\d+|(fake)?diode_\d+)$")
SPARE = re.compile(r"spare_")


# PLAN
def read_plan(settings):
    """unit_regions as (unit, patterns, boxes in um) and the share that must lie inside."""
    entries = tcl_list(setting(settings, "unit_regions"))
    if not entries or len(entries) % 3:
        raise CannotRun("unit_regions is not a list of units, patterns and boxes")
    plan = []
    for unit, patterns, boxes in zip(entries[0::3], entries[1::3], entries[2::3]):
        patterns = tcl_list(patterns)
        boxes = [tcl_list(box) for box in tcl_list(boxes)]
        if not patterns or not boxes:
            raise CannotRun(f"unit {unit} has no pattern or no box")
        try:
            boxes = [tuple(float(value) for value in box) for box in boxes]
        except ValueError:
            raise CannotRun(f"unit {unit} has a box that is not four numbers")
        for box in boxes:
            if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
                raise CannotRun(f"unit {unit} has the box {box}, not x0 y0 x1 y1 with x0 < x1 and y0 < y1")
        plan.append((unit, patterns, boxes))
    names = [unit for unit, _, _ in plan]
    if len(set(names)) != len(names):
        raise CannotRun("unit_regions names a unit twice")
    share = float(setting(settings, "unit_region_share"))
    if not 0 < share <= 1:
        raise CannotRun(f"unit_region_share {share} is not a fraction")
    return plan, share


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


# CHECK
def check(design, masters, plan, share, report):
    failures = []
    units = design["units"]
    die = tuple(value / units for value in design["die"]) if "die" in design else None
    for unit, _, boxes in plan:
        for index, box in enumerate(boxes):
            for other in boxes[index + 1:]:
                if overlap_area(box, other):
                    failures.append(f"FAIL unit {unit}: boxes {box} and {other} overlap")
            if die and (box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]):
                failures.append(f"FAIL unit {unit}: box {box} extends beyond the die {die}")

    matchers = [(unit, [(pattern, name_pattern(pattern)) for pattern in patterns], boxes) for unit, patterns, boxes in plan]
    totals = {unit: {"cells": 0, "area": 0.0, "inside": 0.0} for unit, _, _ in plan}
    used = collections.defaultdict(int)
    apart = collections.Counter()
    apart_area = 0.0
    twice = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']} ({name})")
        if PHYSICAL.search(component["master"]):
            apart["taps, fill, decap and antenna diodes"] += 1
            continue
        if SPARE.match(name):
            apart["spare cells"] += 1
            continue
        if master["class"] == "BLOCK":
            apart["macros"] += 1
            continue
        if component["at"] is None:
            raise CannotRun(f"{name} has no place")
        plain = name.replace("\\", "")
        owners = []
        for unit, patterns, boxes in matchers:
            hits = [pattern for pattern, regex in patterns if regex.fullmatch(name) or regex.fullmatch(plain)]
            if hits:
                owners.append((unit, boxes))
                for pattern in hits:
                    used[(unit, pattern)] += 1
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if not owners:
            apart["cells of no unit"] += 1
            apart_area += width * height
            continue
        if len(owners) > 1:
            twice.append((name, [unit for unit, _ in owners]))
        unit, boxes = owners[0]
        x, y = component["at"][0] / units, component["at"][1] / units
        cell = (x, y, x + width, y + height)
        totals[unit]["cells"] += 1
        totals[unit]["area"] += width * height
        totals[unit]["inside"] += sum(overlap_area(cell, box) for box in boxes)

    report.line(f"{'unit':18s} {'cells':>7s} {'area um2':>10s} {'inside um2':>10s} {'inside':>7s}")
    for unit, _, _ in plan:
        total = totals[unit]
        inside = total["inside"] / total["area"] if total["area"] else 0.0
        report.line(f"{unit:18s} {total['cells']:7d} {total['area']:10.1f} {total['inside']:10.1f} {100 * inside:6.1f}%")
        if total["cells"] and inside < share:
            failures.append(f"FAIL unit {unit}: {100 * inside:.1f}% of its cell area inside its region, "
                            f"under {100 * share:.0f}%")
    report.line(f"{'no unit':18s} {apart['cells of no unit']:7d} {apart_area:10.1f}")
    report.line()
    report.line("Not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(apart.items())
                                             if kind != "cells of no unit"))
    report.line()
    for unit, patterns, _ in plan:
        for pattern in patterns:
            if not used[(unit, pattern)]:
                failures.append(f"FAIL unit {unit}: pattern {pattern} matches no cell")
    for name, owners in twice[:10]:
        failures.append(f"FAIL cell {name} matches the units {' and '.join(owners)}")
    if len(twice) > 10:
        failures.append(f"FAIL {len(twice) - 10} more cells match more than one unit")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", help="Tcl settings, later files override earlier ones")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    report = Report(args.out)
    try:
        settings = load_settings(args.settings or [DEFAULT_SETTINGS])
        plan, share = read_plan(settings)
        masters = read_masters(settings)
        if not os.path.isfile(args.def_file):
            raise CannotRun(f"no DEF {args.def_file}")
        design = read_def(args.def_file)
        declared = design.get("declared", {}).get("COMPONENTS")
        if not design["components"] or declared != len(design["components"]):
            raise CannotRun(f"{args.def_file} declares {declared} components and {len(design['components'])} were read")
        report.line(f"Unit regions of {args.def_file}, cell area inside each unit's boxes, "
                    f"bound {100 * share:.0f}%")
        report.line()
        failures = check(design, masters, plan, share, report)
    except (CannotRun, ValueError) as error:
        report.line(f"FAIL cannot run: {error}")
        report.line("unit regions: FAIL")
        report.write()
        return 1
    for failure in failures:
        report.line(failure)
    report.line(f"unit regions: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
    report.write()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
