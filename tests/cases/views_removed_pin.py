#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a LEF abstract without one pin.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    name = re.escape(args.pin)
    text, count = re.subn(rf"^  PIN {name}\s*\n.*?^  END {name}\s*\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"{count} pins named {args.pin}, expected one")
    open(args.target, "w").write(text)
    print(f"{args.pin}: removed")


if __name__ == "__main__":
    main()
