#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap and tap cells carry no logic. Fill and decap are removed and placed again around the
# new cells, so they are left out of the count and only their totals are printed.
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in text[start:end].split(";")[1:]:
        match = COMPONENT.match(statement + ";")
        if not match:
            continue
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            sys.exit(f"{path}: {name} has no placement")
        cells[name.replace("\\", "")] = (master, place.group(2), place.group(3), place.group(4))
    if not cells:
        sys.exit(f"{path}: no components read")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells added, moved, removed and resized by an ECO.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=int, default=300, help="most cells added plus moved")
    parser.add_argument("--out", help="file for the full list")
    arguments = parser.parse_args()

    base = components(arguments.base)
    eco = components(arguments.eco)
    logic_base = {name: cell for name, cell in base.items() if not PHYSICAL.search(cell[0])}
    logic_eco = {name: cell for name, cell in eco.items() if not PHYSICAL.search(cell[0])}

    added = sorted(set(logic_eco) - set(logic_base))
    removed = sorted(set(logic_base) - set(logic_eco))
    # A spare that the ECO takes over keeps its master and place under a new name.
    renamed = []
    spots = {logic_base[name]: name for name in removed}
    for name in list(added):
        old = spots.get(logic_eco[name])
        if old:
            renamed.append((old, name))
            added.remove(name)
            removed.remove(old)
    common = set(logic_base) & set(logic_eco)
    resized = sorted(name for name in common if logic_base[name][0] != logic_eco[name][0])
    moved = sorted(name for name in common if logic_base[name][1:] != logic_eco[name][1:])

    lines = []
    for name in added:
        lines.append(f"added    {name} {logic_eco[name][0]}")
    for old, name in renamed:
        lines.append(f"renamed  {old} -> {name} {logic_eco[name][0]}")
    for name in moved:
        lines.append(f"moved    {name} {logic_eco[name][0]}")
    for name in resized:
        lines.append(f"resized  {name} {logic_base[name][0]} -> {logic_eco[name][0]}")
    for name in removed:
        lines.append(f"removed  {name} {logic_base[name][0]}")
    fill_base = len(base) - len(logic_base)
    fill_eco = len(eco) - len(logic_eco)
    total = len(added) + len(renamed) + len(moved)
    summary = [
        f"cells added {len(added)}, spares taken over {len(renamed)}, moved {len(moved)}, "
        f"resized {len(resized)}, removed {len(removed)}",
        f"fill, decap and tap cells {fill_base} in the base, {fill_eco} in the ECO (not counted)",
        f"added, taken over and moved: {total}, limit {arguments.limit}",
    ]
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines + summary) + "\n")
    print("\n".join(lines + summary))
    if total > arguments.limit:
        print(f"eco count: FAIL ({total} cells over the limit of {arguments.limit})")
        sys.exit(1)
    print("eco count: PASS")


if __name__ == "__main__":
    main()
