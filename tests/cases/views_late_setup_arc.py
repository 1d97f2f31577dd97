#!/usr/bin/env python3
import argparse
import re
import sys


def shift_values(block, amount):
    def shifted(match):
        numbers = [float(number) + amount for number in match.group(1).split(",")]
        return '"' + ",".join(f"{number:g}" for number in numbers) + '"'
    return re.sub(r'"([-\d.eE+,]+)"', shifted, block)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a block's Liberty model with one input's setup arc made later.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add", type=float, required=True, help="ns added to every value of the arc")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"no pin {args.pin}")
    arc = re.compile(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;.*?\n      \}\n", re.S)
    match = arc.search(text, start)
    following = text.find("pin(", start + 1)
    if not match or (following >= 0 and match.start() > following):
        sys.exit(f"no setup arc on {args.pin}")
    block = shift_values(match.group(0), args.add)
    open(args.target, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"{args.pin}: setup arc {args.add:+g} ns")


if __name__ == "__main__":
    main()
