#!/usr/bin/env python3
import argparse
import re
import sys

GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+\s")
TEST_ENABLE = re.compile(r"\.SCE\s*\(\s*[^()]*?\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    for path in args.netlists:
        with open(path) as handle:
            text = handle.read()
        gates = len(GATE.findall(text))
        text, tied = TEST_ENABLE.subn(".SCE(1'b0)", text)
        # Only the gate cell has an SCE pin before the scan swap, so the two counts must agree
        if gates == 0 or tied != gates:
            sys.exit(f"{path}: {gates} clock gates but {tied} SCE pins")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: test enable tied low at {gates} clock gates")


if __name__ == "__main__":
    main()
