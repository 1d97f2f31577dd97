#!/usr/bin/env python3
"""Distance from each input pin to its first register, read from a DEF file.

Usage: scripts/port_reach.py LAYOUT.def [--far UM] [--show N]

The DEF is read with the floorplan check's reader. From each input pin the net is followed
through buffers, inverters and delay cells to the first other cells, leaving clock, gate and
scan-enable pins out; a port register is a flop or latch among them. For every input whose
nearest such register lies more than --far um from the pin (Manhattan distance between the pin
and the cell's origin), the port's bus is counted, and for the --show farthest of a bus the flop's place is given
with the number and centroid of its output's loads. Inputs whose first cells hold no register
(decoders, enable multiplexers) are counted apart. A cell or input without a place stops it."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402  the floorplan check's DEF reader

SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr])")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdly)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
# A clock, gate or scan-enable pin is not a port register's data input, so the trace stops there.
CONTROL_PINS = {"CLK", "GATE", "GATE_N", "SCE", "DE"}


def parse(path):
    """Components as (master, place in um), pins as (place in um, direction), nets as their
    connections. A component or input pin without a place stops the script."""
    design = read_def(path)
    scale = design["units"]
    comps, pins = {}, {}
    for name, comp in design["components"].items():
        at = comp["at"]
        comps[name] = (comp["master"], (at[0] / scale, at[1] / scale) if at else None)
    for name, pin in design["pins"].items():
        at = pin["at"]
        pins[name] = ((at[0] / scale, at[1] / scale) if at else None, pin["direction"])
    return comps, pins, design["nets"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--far", type=float, default=100.0)
    parser.add_argument("--show", type=int, default=0)
    args = parser.parse_args()
    comps, pins, nets = parse(args.def_file)
    pin_net, inst_nets = {}, collections.defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_nets[inst].append((pin, net))

    def loads(net):
        return [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin not in OUTPUT_PINS]

    def first_cells(net):
        front, seen, found = [net], {net}, []
        while front:
            following = []
            for each in front:
                for inst, load_pin in loads(each):
                    if load_pin in CONTROL_PINS:
                        continue
                    if PASS_THROUGH.search(comps[inst][0]):
                        for pin, out in inst_nets[inst]:
                            if pin in OUTPUT_PINS and out not in seen:
                                seen.add(out)
                                following.append(out)
                    else:
                        found.append(inst)
            front = following
        return found

    def distance(inst, at):
        if comps[inst][1] is None:
            sys.exit(f"port_reach: {inst} has no place")
        x, y = comps[inst][1]
        return abs(x - at[0]) + abs(y - at[1])

    inputs = [name for name, (at, direction) in pins.items() if direction == "INPUT" and name in pin_net]
    for name in inputs:
        if pins[name][0] is None:
            sys.exit(f"port_reach: input {name} has no place")
    far, no_register = [], 0
    for name in inputs:
        registers = [inst for inst in first_cells(pin_net[name]) if SEQUENTIAL.search(comps[inst][0])]
        if not registers:
            no_register += 1
            continue
        nearest = min(registers, key=lambda inst: distance(inst, pins[name][0]))
        if distance(nearest, pins[name][0]) > args.far:
            far.append((name, distance(nearest, pins[name][0]), nearest))
    print(f"{len(inputs)} inputs, {len(inputs) - no_register} with a register among their first cells, "
          f"{no_register} without, {len(far)} more than {args.far:g} um from the pin")
    buses = collections.defaultdict(list)
    for entry in far:
        buses[re.sub(r"\[\d+\]$", "", entry[0])].append(entry)
    for bus, entries in sorted(buses.items(), key=lambda item: (-len(item[1]), item[0])):
        reach = sorted(entry[1] for entry in entries)
        print(f"{bus:20s} {len(entries):4d} inputs, median {reach[len(reach) // 2]:6.0f} um, most {reach[-1]:6.0f} um")
        for name, reach_um, flop in sorted(entries, key=lambda entry: -entry[1])[:args.show]:
            q_loads = [inst for pin, net in inst_nets[flop] if pin in ("Q", "Q_N") for inst, _ in loads(net)]
            points = [comps[inst][1] for inst in q_loads if comps[inst][1]]
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
            gap = abs(centre[0] - comps[flop][1][0]) + abs(centre[1] - comps[flop][1][1]) if centre else float("nan")
            print(f"    {name} pin ({pins[name][0][0]:.0f}, {pins[name][0][1]:.0f}) flop {flop} at "
                  f"({comps[flop][1][0]:.0f}, {comps[flop][1][1]:.0f}), {reach_um:.0f} um; "
                  f"{len(q_loads)} loads, centroid {gap:.0f} um from the flop")


if __name__ == "__main__":
    main()
