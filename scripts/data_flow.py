#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_sizes import FLOP, UNITS, read_lefs, unit_of  # noqa: E402

# Macro rows split from the node cache and the sealer
MACROS = [
    ("D0", "u_node_cache.u_data0.u_macro"),
    ("D1", "u_node_cache.u_data1.u_macro"),
    ("D2", "u_node_cache.u_data2.u_macro"),
    ("D3", "u_node_cache.u_data3.u_macro"),
    ("T0", "u_node_cache.u_tag0.u_macro"),
    ("T1", "u_node_cache.u_tag1.u_macro"),
    ("L0", "u_sealer.u_log0.u_macro"),
    ("L1", "u_sealer.u_log1.u_macro"),
]
MACRO_OWNERS = {"node cache": ["D0", "D1", "D2", "D3", "T0", "T1"], "root sealer": ["L0", "L1"]}
SHORT = {
    "CMAC engines": "eng", "key store": "key", "crossbar slave": "slave", "DRAM master": "master",
    "counter unit": "count", "node cache": "cache", "tree walker": "walker", "dispatch": "disp",
    "root sealer": "seal", "control": "ctrl", "top level": "top",
}
PORT_GROUPS = [
    ("s_axi", re.compile(r"s_axi_")),
    ("m_axi", re.compile(r"m_axi_")),
    ("flash", re.compile(r"flash_")),
    ("ahb", re.compile(r"ahb_")),
    ("scan/test", re.compile(r"(scan_\w+|test_mode)$")),
    ("clock/reset", re.compile(r"(clk|hclk|rst_n|hresetn|brownout_warn)$")),
]
CLOCKS = ("clk", "hclk")
SINK_NAMES = {"flop": "flops", "gate": "gates", "macro": "macro pins"}
CLOCK_GATE = re.compile(r"__s?dlclkp")
TIE = re.compile(r"__conb")
PASS_THROUGH = re.compile(r"__(clk)?(buf|inv)_")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def fail(message):
    sys.exit(f"data flow: {message}")


def parse_args():
    parser = argparse.ArgumentParser(description="Bits between units, macros and port groups, and clock sinks by unit.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--source", help="netlist as named on the first line, by default its path")
    parser.add_argument("--threshold", type=int, default=32, help="least bits of a pair in the list-table")
    output = parser.add_mutually_exclusive_group()
    output.add_argument("--rst", action="store_true", help="print list-tables")
    output.add_argument("--list", action="store_true", help="print one count a line")
    return parser.parse_args()


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        blank = lambda comment: "\n" * comment[0].count("\n") or " "  # keeps line numbers for messages
        self.text = re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)
        self.path = path
        self.tokens = [(match.start(), match.group(1), match.group(2), match.group(3), match.group(4))
                       for match in TOKEN.finditer(self.text)]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.read_module()

    def stop(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        fail(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        if index >= len(self.tokens):
            return None
        _, escaped, word, number, symbol = self.tokens[index]
        return escaped if escaped is not None else word or number or symbol

    def take(self, expected=None):
        value = self.peek()
        if value is None:
            self.stop("the netlist ends early")
        if expected is not None and value != expected:
            self.stop(f"'{expected}' expected, '{value}' found")
        self.position += 1
        return value

    def is_name(self):
        token = self.tokens[self.position]
        return token[1] is not None or token[2] is not None

    def is_number(self):
        return self.position < len(self.tokens) and self.tokens[self.position][3] is not None

    def read_module(self):
        self.take("module")
        self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif word == "assign":
                self.stop("assign statements are not read; the netlist must connect cells only")
            elif word is not None and self.is_name():
                self.read_cell()
            else:
                self.stop(f"statement starting with '{word}' not understood")
        if self.peek() is not None:
            self.stop("more than one module; the netlist must be flat")

    def integer(self):
        if not self.is_number() or "'" in self.peek():
            self.stop(f"a plain number expected, '{self.peek()}' found")
        return int(self.take())

    def read_range(self):
        self.take("[")
        most = self.integer()
        self.take(":")
        least = self.integer()
        self.take("]")
        return most, least

    def read_declaration(self):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bounds = self.read_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bus(self, name):
        if name not in self.ranges:
            return [(name, None)]
        most, least = self.ranges[name]
        step = -1 if most >= least else 1
        return [(name, index) for index in range(most, least + step, step)]

    def read_expression(self):
        if self.peek() == "{":
            self.take()
            if self.is_number() and self.peek(1) == "{":
                count = self.integer()
                bits = self.read_expression()
                self.take("}")
                return bits * count
            bits = self.read_expression()
            while self.take() == ",":
                bits += self.read_expression()
            self.position -= 1
            self.take("}")
            return bits
        if self.is_number():
            constant = self.take()
            width = int(constant.split("'")[0]) if "'" in constant else 32
            return [None] * width
        name = self.take()
        if self.peek() != "[":
            return self.bus(name)
        self.take("[")
        most = self.integer()
        least = most
        if self.peek() == ":":
            self.take()
            least = self.integer()
        self.take("]")
        step = -1 if most >= least else 1
        return [(name, index) for index in range(most, least + step, step)]

    def read_cell(self):
        master = self.take()
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.stop(f"{name}: connections by position are not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.cells:
            self.stop(f"cell {name} appears twice")
        self.cells[name] = (master, pins)


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def read_clock_pins(paths, blocks):
    clock_pins = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                if macro in blocks and re.match(r"clk\d*$", pin):
                    clock_pins[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                clock_pins[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return clock_pins


# CONNECTIVITY
class Design:
    def __init__(self, netlist, sizes, outputs, blocks, clock_pins):
        self.netlist = netlist
        self.row = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        self.pin_nets = {}
        output_pins = collections.defaultdict(set)
        for master, pins in outputs.items():
            output_pins[master] = {re.sub(r"\[\d+\]$", "", pin) for pin in pins}
        macro_names = {instance: label for label, instance in MACROS}

        for name, (master, pins) in netlist.cells.items():
            if master not in sizes:
                fail(f"no LEF for {master} ({name})")
            if master in blocks:
                if name not in macro_names:
                    fail(f"macro {name} is not one of the planned eight")
                self.row[name] = macro_names[name]
            else:
                try:
                    self.row[name] = unit_of(name)
                except ValueError as error:
                    fail(str(error))
            for pin, bits in pins:
                is_output = pin in output_pins[master]
                for bit in bits:
                    self.pin_nets[(name, pin)] = bit
                    if bit is None:
                        continue
                    if not is_output:
                        self.loads[bit].append((name, pin))
                    elif bit in self.drivers:
                        fail(f"net {bit_name(bit)} has two drivers, {self.drivers[bit][1]} and {name}")
                    else:
                        self.drivers[bit] = ("cell", name, pin)
        missing = [instance for _, instance in MACROS if instance not in self.row]
        if missing:
            fail(f"planned macros not in the netlist: {', '.join(missing)}")

        for port, direction in netlist.ports.items():
            if direction == "inout":
                fail(f"port {port} is bidirectional")
            for bit in netlist.bus(port):
                if direction == "input":
                    if bit in self.drivers:
                        fail(f"input port {bit_name(bit)} is also driven by {self.drivers[bit][1]}")
                    self.drivers[bit] = ("port", port, None)
                else:
                    self.port_loads[bit].append(port)
        self.sizes, self.blocks, self.clock_pins, self.output_pins = sizes, blocks, clock_pins, output_pins
        self.constants = {}

    def master(self, cell):
        return self.netlist.cells[cell][0]

    def input_net(self, cell):
        master, pins = self.netlist.cells[cell]
        nets = [bit for pin, bits in pins if pin not in self.output_pins[master] for bit in bits]
        return nets[0] if len(nets) == 1 else None

    # Tie cells seen through buffers and inverters are constants and carry no data.
    def constant(self, bit):
        if bit not in self.constants:
            self.constants[bit] = False
            kind, owner, _ = self.drivers.get(bit, (None, None, None))
            if kind == "cell" and TIE.search(self.master(owner)):
                self.constants[bit] = True
            elif kind == "cell" and PASS_THROUGH.search(self.master(owner)):
                source = self.input_net(owner)
                self.constants[bit] = source is not None and self.constant(source)
        return self.constants[bit]


def group_of(port):
    for group, pattern in PORT_GROUPS:
        if pattern.match(port):
            return group
    fail(f"port {port} is in no port group")


# COUNTS
def count_bits(design):
    crossings = collections.Counter()
    ports_in = collections.Counter()
    ports_out = collections.Counter()
    constants = 0
    for bit in set(design.loads) | set(design.port_loads):
        driver = design.drivers.get(bit)
        if driver is None:
            fail(f"net {bit_name(bit)} is read but has no driver")
        kind, owner, _ = driver
        if design.constant(bit):
            constants += 1
            continue
        readers = {design.row[cell] for cell, _ in design.loads[bit]}
        if kind == "port":
            if design.port_loads[bit]:
                fail(f"input port {owner} feeds output port {design.port_loads[bit][0]} directly")
            for row in readers:
                ports_in[(group_of(owner), row)] += 1
            continue
        source = design.row[owner]
        for row in readers - {source}:
            crossings[(source, row)] += 1
        for port in design.port_loads[bit]:
            ports_out[(source, group_of(port))] += 1
    return crossings, ports_in, ports_out, constants


# A clock pin is traced back through buffers, inverters and clock gates to a clock port. A macro clock
# pin that is open or constant belongs to the unused port 1 and is no sink.
def count_sinks(design):
    sinks = collections.Counter()
    tied = 0
    for cell, (master, pins) in design.netlist.cells.items():
        if master in design.blocks:
            kind = "macro"
        elif CLOCK_GATE.search(master):
            kind = "gate"
        elif FLOP.search(master):
            kind = "flop"
        else:
            kind = "other"
        for pin, bits in pins:
            if pin not in design.clock_pins[master]:
                continue
            if kind == "other":
                fail(f"clock pin {cell}/{pin} of {master} is neither a flop, a clock gate nor a macro")
            if kind == "macro" and (not bits or bits[0] is None or design.constant(bits[0])):
                tied += 1
                continue
            bit, gated, seen = bits[0] if bits else None, False, set()
            while True:
                driver = design.drivers.get(bit)
                if driver is None or bit in seen:
                    fail(f"clock of {cell}/{pin} cannot be traced back to a port")
                seen.add(bit)
                source_kind, owner, _ = driver
                if source_kind == "port":
                    break
                if CLOCK_GATE.search(design.master(owner)):
                    gated = True
                    bit = design.pin_nets.get((owner, "CLK"))
                elif PASS_THROUGH.search(design.master(owner)) and design.input_net(owner) is not None:
                    bit = design.input_net(owner)
                else:
                    fail(f"clock of {cell}/{pin} is driven by logic ({owner}, {design.master(owner)})")
            if owner not in CLOCKS:
                fail(f"clock of {cell}/{pin} comes from port {owner}, not a clock")
            sinks[(design.row[cell], owner, kind, "gated" if gated else "free")] += 1
    return sinks, tied


def count_sizes(design):
    sizes = collections.defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0})
    for cell, (master, _) in design.netlist.cells.items():
        entry = sizes[design.row[cell]]
        if master not in design.blocks:
            entry["cells"] += 1
            entry["registers"] += 1 if FLOP.search(master) else 0
        entry["area"] += design.sizes[master]
    return sizes


# TABLES
def row_names():
    names = []
    for unit, _ in UNITS:
        names.append(unit)
        names.extend(MACRO_OWNERS.get(unit, []))
    return names


def print_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    print()


def print_list_table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("\n".join((("   * - " if index == 0 else "     - ") + value).rstrip() for index, value in enumerate(row)))
    print()


def number(value):
    return f"{value:,}" if value else ""


def both(out, back):
    return f"{out}/{back}" if out or back else ""


def main():
    args = parse_args()
    for path in args.lef + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    sizes, outputs, blocks = read_lefs(args.lef)
    clock_pins = read_clock_pins(args.lef, blocks)
    netlist = Netlist(args.netlist)
    design = Design(netlist, sizes, outputs, blocks, clock_pins)
    crossings, ports_in, ports_out, constants = count_bits(design)
    sinks, tied = count_sinks(design)
    unit_sizes = count_sizes(design)
    names = row_names()
    units = [unit for unit, _ in UNITS]
    macros = [label for label, _ in MACROS]
    groups = [group for group, _ in PORT_GROUPS]
    kinds = sorted({key[1:] for key in sinks}, key=lambda kind: (
        CLOCKS.index(kind[0]), list(SINK_NAMES).index(kind[1]), kind[2] != "free"))
    pairs = collections.Counter()
    for (source, target), bits in crossings.items():
        if source in units and target in units:
            pairs[tuple(sorted((source, target), key=units.index))] += bits
    ranked = sorted(pairs.items(), key=lambda item: (-item[1], units.index(item[0][0]), units.index(item[0][1])))

    if args.list:
        for (source, target), bits in sorted(crossings.items()):
            print(f"bits {SHORT.get(source, source)} {SHORT.get(target, target)} {bits}")
        for (group, row), bits in sorted(ports_in.items()):
            print(f"bits {group} {SHORT.get(row, row)} {bits}")
        for (row, group), bits in sorted(ports_out.items()):
            print(f"bits {SHORT.get(row, row)} {group} {bits}")
        for (row, clock, kind, state), count in sorted(sinks.items()):
            print(f"sinks {SHORT.get(row, row)} {clock} {kind} {state} {count}")
        for row in names:
            entry = unit_sizes[row]
            print(f"size {SHORT.get(row, row)} {entry['cells']} {entry['area']:.2f}")
        print(f"constant nets {constants}")
        print(f"tied clock pins {tied}")
        return

    size_rows = []
    for row in names:
        entry = unit_sizes[row]
        bits_out = sum(bits for (source, _), bits in crossings.items() if source == row)
        bits_in = sum(bits for (_, target), bits in crossings.items() if target == row)
        port_out = sum(bits for (source, _), bits in ports_out.items() if source == row)
        port_in = sum(bits for (_, target), bits in ports_in.items() if target == row)
        size_rows.append([row, SHORT.get(row, row), number(entry["cells"]), number(entry["registers"]),
                          f"{entry['area']:,.0f}", number(bits_out), number(bits_in), number(port_in),
                          number(port_out)])
    macro_rows = []
    for row in units:
        entry = unit_sizes[row]
        values = [both(crossings[(row, macro)], crossings[(macro, row)]) for macro in macros]
        values += [both(ports_out[(row, group)], ports_in[(group, row)]) for group in groups]
        macro_rows.append([row, number(entry["cells"]), f"{entry['area']:,.0f}"] + values)
    sink_rows = []
    for row in names:
        counts = [sinks[(row,) + kind] for kind in kinds]
        if any(counts):
            sink_rows.append([row] + [number(count) for count in counts] + [number(sum(counts))])
    sink_rows.append(["total"] + [number(sum(sinks[(row,) + kind] for row in names)) for kind in kinds]
                     + [number(sum(sinks.values()))])
    sink_header = ["unit"] + [f"{clock} {'gated ' if state == 'gated' else ''}{SINK_NAMES[kind]}"
                              for clock, kind, state in kinds] + ["total"]

    if args.rst:
        print(f".. Generated by scripts/data_flow.py from {args.source or args.netlist}.\n")
        listed = [pair for pair, bits in ranked if bits >= args.threshold]
        print_list_table(f"Bits between units, pairs of {args.threshold} bits or more",
                         ["Unit A", "Unit B", "A to B", "B to A", "Total"],
                         [[first, second, number(crossings[(first, second)]), number(crossings[(second, first)]),
                           number(pairs[(first, second)])] for first, second in listed])
        print_list_table("Bits from each unit to each macro or port group and back (out/in)",
                         ["Unit", "Cells", "Area (um2)"] + macros + groups, macro_rows)
        print_list_table("Clock sinks by unit", ["Unit"] + sink_header[1:], sink_rows)
        return

    print(f"Generated by scripts/data_flow.py from {args.source or args.netlist}.")
    print(f"{len(netlist.cells):,} cells, {len(design.drivers):,} driven nets, {constants:,} constant nets "
          f"(tie cells and their buffers) left out, {tied} macro clock pins tied off or open.\n")
    print("Size and traffic. Bits to and from other units and macros, and from input and to output ports.")
    print_table(["unit", "short", "cells", "registers", "area um2", "bits out", "bits in", "port in", "port out"],
                size_rows)
    print("Bits from the unit of each row to the unit of each column. A net counts once for each unit that reads it.")
    short = [SHORT.get(row, row) for row in names]
    print_table(["from \\ to"] + short,
                [[SHORT.get(source, source)] + [number(crossings[(source, target)]) for target in names]
                 for source in names])
    print("Unit pairs, both directions, largest first.")
    print_table(["unit A", "unit B", "A to B", "B to A", "total"],
                [[first, second, number(crossings[(first, second)]), number(crossings[(second, first)]),
                  number(bits)] for (first, second), bits in ranked])
    print("Bits between each unit and each macro or port group, as out/in: unit to macro or output port, and macro\n"
          "or input port to unit.")
    print_table(["unit", "cells", "area um2"] + macros + groups, macro_rows)
    print("Clock sinks. A sink is gated when a clock gate cell lies between it and the clock port.")
    print_table(sink_header, sink_rows)


if __name__ == "__main__":
    main()
