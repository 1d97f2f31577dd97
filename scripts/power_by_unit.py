#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("flops", "clock", "logic", "macros")
FLOP = re.compile(r"__(s|e|se)?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
BUFFER = re.compile(r"__(clk)?(buf|inv|dlybuf)")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")
SYNTHESIZED_TOP = re.compile(r"^_\d+_(\d+_)?$|\$_")
SPARE = re.compile(r"spare_")


def fail(message):
    sys.exit(f"power by unit: {message}")


def parse_args():
    parser = argparse.ArgumentParser(description="Power of flops, clock network, other logic and macros by unit.")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"], help="clock ports")
    return parser.parse_args()


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            values = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number")
        name, cell = fields[index["instance"]], fields[index["cell"]]
        if not name or not cell:
            fail(f"{path}:{number}: no instance or cell name")
        if name in power:
            fail(f"{path}:{number}: {name} is listed twice")
        # Total is summed as the check gives it, so that the table adds up to its report.
        power[name] = (cell, values[3])
    if not power:
        fail(f"{path} lists no instances")
    return power


def read_lefs(paths):
    outputs = collections.defaultdict(set)
    blocks = set()
    masters = set()
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters.add(macro)
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not outputs:
        fail("no output pins in the LEFs")
    return outputs, blocks, masters


def read_netlist(path, outputs, masters):
    text = read_text(path)
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match[1], match[2].lstrip("\\"), match[3]
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master not in masters:
            fail(f"{path}: no LEF pins for {master} ({name})")
        pins = {}
        for pin, net in connection.findall(body):
            net = net.lstrip("\\")
            if not net:
                continue
            pins[pin] = net
            if pin in outputs[master]:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, drivers, loads


def clock_network(cells, loads, ports, outputs):
    network = set()
    pending = list(ports)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            passes = BUFFER.search(master) or (CLOCK_GATE.search(master) and pin == "CLK")
            if not passes or name in network:
                continue
            network.add(name)
            pending.extend(net for pin, net in pins.items() if pin in outputs[master])
    if not network:
        fail(f"no clock buffers or gates behind {' '.join(ports)}")
    return network


def unit_of_name(name):
    if "." in name:
        return name.split(".", 1)[0]
    if SYNTHESIZED_TOP.search(name):
        return "(top)"
    return None


# Cells that placement, repair and the clock tree inserted carry no unit in their names. Each is
# charged to the unit of the cell that drives its input, or else to the unit that most of its loads
# belong to, as the unit sizes report counts them. A cell charged by its loads passes its unit to no
# other cell, so that each clock buffer goes to the unit of the registers below it and not to the
# unit of the first buffer charged above it.
def attribute(cells, drivers, loads, outputs):
    named = {name: unit_of_name(name) for name in cells}
    units = dict(named)
    backward = {}
    sys.setrecursionlimit(100000)  # buffer chains are followed by recursion

    def driven_unit(name):
        if named[name] is not None:
            return named[name]
        if name in backward:
            return backward[name]
        backward[name] = None
        master, pins = cells[name]
        for pin, net in pins.items():
            driver = drivers.get(net)
            if pin in outputs[master] or driver is None:
                continue
            found = driven_unit(driver)
            if found:
                backward[name] = found
                return found
        return None

    votes = {}

    def load_votes(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in votes and not done:
                continue
            master, pins = cells[name]
            below = [cell for pin, net in pins.items() if pin in outputs[master]
                     for cell, _ in loads.get(net, []) if cell != name]
            if not done:
                votes[name] = None
                stack.append((name, True))
                stack.extend((cell, False) for cell in below
                             if named[cell] is None and cell not in votes)
                continue
            tally = collections.Counter()
            for cell in below:
                if named[cell] is not None:
                    tally[named[cell]] += 1
                elif votes.get(cell):
                    tally.update(votes[cell])
            votes[name] = tally
        return votes[start]

    for name in cells:
        if units[name] is not None:
            continue
        found = driven_unit(name)
        if found is None:
            tally = load_votes(name)
            found = tally.most_common(1)[0][0] if tally else "(top)"
        units[name] = found
    return units


def main():
    args = parse_args()
    power = read_power(args.power)
    outputs, blocks, masters = read_lefs(args.lef)
    cells, drivers, loads = read_netlist(args.netlist, outputs, masters)

    # MATCH
    physical = {name for name, (cell, _) in power.items() if name not in cells and PHYSICAL.search(cell)}
    unmatched = [name for name in power if name not in cells and name not in physical]
    if unmatched:
        fail(f"{len(unmatched)} instances of the power table are not in the netlist, first {unmatched[0]}")
    unpowered = [name for name in cells if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} netlist instances have no power, first {unpowered[0]}")
    for name, (master, _) in cells.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in the power table")

    # CLASSES
    clock = clock_network(cells, loads, args.clocks, outputs)
    units = attribute(cells, drivers, loads, outputs)
    table = collections.defaultdict(lambda: {kind: 0.0 for kind in CLASSES} | {"flop_count": 0, "clock_count": 0})
    clock_families = collections.Counter()
    for name, (master, watts) in power.items():
        if name in physical:
            row, kind = "(fill, taps, diodes)", "logic"
        elif SPARE.match(name):
            row, kind = "(spares)", "flops" if FLOP.search(master) else "logic"
        else:
            row = units[name]
            if master in blocks:
                kind = "macros"
            elif FLOP.search(master):
                kind = "flops"
            elif name in clock:
                kind = "clock"
                clock_families["gates" if CLOCK_GATE.search(master) else
                               "clkbuf, clkinv" if "__clk" in master else "buf, inv"] += watts
            else:
                kind = "logic"
        table[row][kind] += watts
        if kind == "flops":
            table[row]["flop_count"] += 1
        if kind == "clock":
            table[row]["clock_count"] += 1

    # TABLE
    order = sorted(table, key=lambda row: (row.startswith("("), -sum(table[row][kind] for kind in CLASSES)))
    header = ("unit", "flops", "flops mW", "uW a flop", "clock cells", "clock mW", "logic mW", "macros mW", "total mW")
    lines = []
    totals = {kind: 0.0 for kind in CLASSES} | {"flop_count": 0, "clock_count": 0}
    for row in order + ["total"]:
        entry = totals if row == "total" else table[row]
        if row != "total":
            for key in totals:
                totals[key] += entry[key]
        count = entry["flop_count"]
        lines.append((row, f"{count:,}", f"{entry['flops'] * 1e3:.3f}",
                      f"{entry['flops'] * 1e6 / count:.2f}" if count else "",
                      f"{entry['clock_count']:,}", f"{entry['clock'] * 1e3:.3f}", f"{entry['logic'] * 1e3:.3f}",
                      f"{entry['macros'] * 1e3:.3f}" if entry["macros"] else "",
                      f"{sum(entry[kind] for kind in CLASSES) * 1e3:.3f}"))
    widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(line, widths))))
    print()
    print("clock network by cell family (mW): " + ", ".join(
        f"{family} {watts * 1e3:.3f}" for family, watts in sorted(clock_families.items())))


if __name__ == "__main__":
    main()
