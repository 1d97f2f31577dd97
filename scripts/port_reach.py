#!/usr/bin/env python3
"""Distance from each input pin to its first register, read from a DEF file.

Usage: scripts/port_reach.py LAYOUT.def [--far UM] [--show N]

From each input pin the net is followed through buffers, inverters and delay cells to the first
other cells, leaving clock, gate and scan-enable pins out; a port register is a flop or latch among them. For every input whose nearest such
register lies more than --far um from the pin (Manhattan distance between the pin and the cell's
origin), the port's bus is counted, and for the --show farthest of a bus the flop's place is given
with the number and centroid of its output's loads. Inputs whose first cells hold no register
(decoders, enable multiplexers) are counted apart. A line that the parser can't read stops it."""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"__(s?dfx|s?dfr|s?dfs|sdf|df|s?edf|dl[xr])")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdly)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
# A clock, gate or scan-enable pin is not a port register's data input, so the trace stops there.
CONTROL_PINS = {"CLK", "GATE", "GATE_N", "SCE", "DE"}
PLACE = re.compile(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"port_reach: no {name} section")
    return [entry for entry in match.group(1).split(";") if entry.strip()]


def parse(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("port_reach: no UNITS line")
    scale = float(units.group(1))
    comps, pins, nets = {}, {}, {}
    for entry in section(text, "COMPONENTS"):
        fields = entry.split()
        if fields[0] != "-":
            sys.exit(f"port_reach: unread component {entry.strip()[:80]}")
        place = PLACE.search(entry)
        comps[fields[1]] = (fields[2], (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None)
    for entry in section(text, "PINS"):
        fields = entry.split()
        if fields[0] != "-":
            sys.exit(f"port_reach: unread pin {entry.strip()[:80]}")
        place = PLACE.search(entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins[fields[1]] = ((int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                           direction.group(1) if direction else None)
    for entry in section(text, "NETS"):
        fields = entry.split()
        if fields[0] != "-":
            sys.exit(f"port_reach: unread net {entry.strip()[:80]}")
        nets[fields[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
    return comps, pins, nets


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
                for inst, pin in loads(each):
                    if pin in CONTROL_PINS:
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
        x, y = comps[inst][1]
        return abs(x - at[0]) + abs(y - at[1])

    inputs = [name for name, (at, direction) in pins.items() if direction == "INPUT" and name in pin_net and at]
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
