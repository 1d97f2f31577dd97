#!/usr/bin/env python3
import argparse
import re
import sys


def read_map(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: a line needs the old name and the new name")
            names.append(fields)
    if not names:
        sys.exit(f"{path}: no names")
    return names


def main():
    parser = argparse.ArgumentParser(description="Rename registers of a netlist by a list of old and new names.")
    parser.add_argument("--map", required=True, help="old and new name on each line")
    parser.add_argument("netlist", help="netlist, rewritten in place")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # Hierarchical names are escaped identifiers, which end at the next white space
    for old, new in read_map(args.map):
        if re.search(re.escape("\\" + new) + r"\s", text):
            sys.exit(f"{args.netlist}: {new} is there already")
        text, count = re.subn(re.escape("\\" + old) + r"(?=\s)", lambda match: "\\" + new, text)
        if count == 0:
            sys.exit(f"{args.netlist}: no {old}")
        print(f"{args.netlist}: {old} renamed {new} ({count} places)")

    with open(args.netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
