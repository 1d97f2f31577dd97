#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
FLOP = re.compile(r"__s?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
BUFFER = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|dlybuf|clkdlybuf)")
SRAM = re.compile(r"^sky130_sram_")
DIODE = re.compile(r"__diode")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
ENABLE_FLOP = "$_DFFE_"
CONE_DEPTH = 3


def fail(message):
    sys.exit(f"gating pins: {message}")


def parse_args():
    parser = argparse.ArgumentParser(description="Clock gate copies and hold multiplexer pins of the gate groups.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--groups", required=True, help="gate groups: name, gates, flops a gate, copies, registers")
    parser.add_argument("--out", required=True, help="pin list for the timing session")
    return parser.parse_args()


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_netlist(path):
    text = read_text(path)
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    if not cells:
        fail(f"no cell instance in {path}")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_groups(path):
    groups = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5:
            fail(f"{path}:{number}: a group needs a name, gates, flops, copies and registers")
        try:
            gates, flops, copies = (int(field) for field in fields[1:4])
        except ValueError:
            fail(f"{path}:{number}: gates, flops and copies must be numbers")
        groups.append((fields[0], gates, flops, copies, fields[4:]))
    if not groups:
        fail(f"no group in {path}")
    return groups


def buffer_output(pins):
    return pins.get("X") or pins.get("Y")


def register_name(instance):
    return instance.split("$_", 1)[0]


def main():
    args = parse_args()
    cells, drivers, loads = read_netlist(args.netlist)
    flops = {name: pins for name, (master, pins) in cells.items() if FLOP.search(master) and "CLK" in pins}
    lines = []

    # GATE COPIES
    # Each copy's flops are found through the clock buffers below it. A macro or a second gate
    # behind a copy is listed, because its clock pin is not a flop's.
    copies = 0
    for gate, (master, pins) in sorted(cells.items()):
        if not CLOCK_GATE.search(master):
            continue
        copies += 1
        reached = []
        others = []
        nets = [pins["GCLK"]]
        while nets:
            net = nets.pop()
            for name, pin in loads[net]:
                load_master, load_pins = cells[name]
                if DIODE.search(load_master):
                    continue
                if BUFFER.search(load_master):
                    nets.append(buffer_output(load_pins))
                elif name in flops and pin == "CLK":
                    reached.append(name)
                else:
                    others.append(f"{name}/{pin}")
        if not reached:
            fail(f"clock gate {gate} reaches no flop")
        lines.append(" ".join(["gate", gate, *sorted(reached)]))
        lines += [f"gate_other {gate} {other}" for other in others]
    if not copies:
        fail("no clock gate copy in the netlist")

    # CLOCK SOURCE OF EVERY FLOP
    def behind_gate(flop):
        net = flops[flop]["CLK"]
        while net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if CLOCK_GATE.search(master):
                return True
            if not BUFFER.search(master):
                return False
            net = pins["A"]
        return False

    # Nets that carry a flop's own Q, directly or through buffers and inverters.
    def own_nets(flop):
        found = {flops[flop]["Q"]}
        pending = list(found)
        while pending:
            net = pending.pop()
            for name, pin in loads[net]:
                master, pins = cells[name]
                if BUFFER.search(master) and buffer_output(pins) not in found:
                    found.add(buffer_output(pins))
                    pending.append(buffer_output(pins))
        return found

    # The hold multiplexer is the first cell in the D cone, nearest D first, with the flop's own Q
    # on an input.
    def hold_mux(flop):
        own = own_nets(flop)
        level = [flops[flop]["D"]]
        seen = set()
        for _ in range(CONE_DEPTH):
            following = []
            for net in level:
                if net not in drivers or net in seen:
                    continue
                seen.add(net)
                name, pin = drivers[net]
                master, pins = cells[name]
                if name in flops or SRAM.search(master):
                    continue
                inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS}
                hold_pins = [pin for pin, net in inputs.items() if net in own]
                if hold_pins:
                    return name, master, inputs, hold_pins[0]
                following += inputs.values()
            level = following
        return None

    # The select pins are those in the same product or sum term as the Q input: A1 with A2,
    # B1 with B2. Cells whose inputs have no digit form a single term, and a mux2 selects on S.
    # Where Q is alone in its term (B1 of an o21ai), every other input decides whether it passes.
    def select_pins(master, inputs, hold_pin):
        if "__mux2" in master:
            return ["S"] if hold_pin != "S" else []
        others = sorted(pin for pin in inputs if pin != hold_pin)
        if not any(character.isdigit() for pin in inputs for character in pin):
            return others
        term = [pin for pin in others if pin[0] == hold_pin[0]]
        return term or others

    def enable_root(net):
        buffers = 0
        while net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if not BUFFER.search(master):
                return f"{name}/{pin}", buffers
            buffers += 1
            net = pins["A"]
        return net, buffers

    # GATE GROUPS
    failures = []
    by_register = collections.defaultdict(list)
    for name in flops:
        by_register[register_name(name)].append(name)
    for group, gates, flops_a_gate, copy_count, registers in read_groups(args.groups):
        members = []
        for register in registers:
            matched = sorted(name for base, names in by_register.items()
                             if base == register or base.startswith(register + "[") for name in names)
            if not matched:
                failures.append(f"{group}: no flop of register {register}")
            members += matched
        if len(members) != gates * flops_a_gate:
            failures.append(f"{group}: {len(members)} flops found, {gates} x {flops_a_gate} expected")
        lines.append(f"group {group} {gates} {flops_a_gate} {copy_count} {len(members)}")
        for flop in members:
            if behind_gate(flop):
                lines.append(f"none {group} {flop} gated")
                continue
            found = hold_mux(flop)
            if found is None:
                if ENABLE_FLOP in flop:
                    failures.append(f"{group}: no hold multiplexer found for {flop}")
                else:
                    lines.append(f"none {group} {flop} loads_every_cycle")
                continue
            mux, master, inputs, hold_pin = found
            selects = select_pins(master, inputs, hold_pin)
            if not selects:
                failures.append(f"{group}: {mux} ({master}) holds {flop} with no select pin")
                continue
            for pin in selects:
                root, buffers = enable_root(inputs[pin])
                lines.append(f"mux {group} {flop} {mux} {pin} {root} {buffers}")

    if failures:
        for failure in failures:
            print(f"ERROR: {failure}", file=sys.stderr)
        fail(f"{len(failures)} errors")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"gating pins: {copies} gate copies, {sum(line.startswith('mux ') for line in lines)} select pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
