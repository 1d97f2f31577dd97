#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a standalone SDC with one port's late delay changed.")
    parser.add_argument("--port", required=True)
    parser.add_argument("--add", type=float, required=True, help="ns added to the port's -max delay")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    pattern = re.compile(r"^(set_(?:input|output)_delay) (\S+) (-max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$")
    changed = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)} {float(match.group(2)) + args.add:.6f} {match.group(3)}"
            changed += 1
    if changed != 1:
        sys.exit(f"{changed} late delays of {args.port}, expected one")
    open(args.target, "w").write("\n".join(lines) + "\n")
    print(f"{args.port}: late port delay {args.add:+g} ns")


if __name__ == "__main__":
    main()
