#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

# Top-level instances of mie by unit, in the order of the specification's table.
UNITS = [
    ("CMAC engines", re.compile(r"g_engine\[\d+\]$")),
    ("key store", re.compile(r"u_key_store$")),
    ("crossbar slave", re.compile(r"u_axi_slave$")),
    ("DRAM master", re.compile(r"u_axi_master$")),
    ("counter unit", re.compile(r"u_counter$")),
    ("node cache", re.compile(r"u_node_cache$")),
    ("tree walker", re.compile(r"u_walker$")),
    ("dispatch", re.compile(r"u_dispatch$")),
    ("root sealer", re.compile(r"u_sealer$")),
    ("control", re.compile(r"u_(ahb_regs|reg_cdc|core_regs|core_reset|fabric_reset)$")),
    ("top level", re.compile(r"u_brownout_sync$")),
]
TOP_LEVEL = "top level"
FLOP = re.compile(r"__(s|e|se)?df")
TAP = re.compile(r"__tapvpwrvgnd")
SPARE = re.compile(r"spare_")


def parse_args():
    parser = argparse.ArgumentParser(description="Cells, registers and cell area of each unit.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF after repair")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    return parser.parse_args()


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("unit sizes: no cell sizes in the LEFs")
    return sizes, outputs, blocks


def unit_of(name):
    if "." not in name:
        return TOP_LEVEL
    head = name.split(".", 1)[0]
    for unit, pattern in UNITS:
        if pattern.match(head):
            return unit
    raise ValueError(f"instance {name} belongs to no known unit")


def read_netlist(path):
    cells = {}
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(")
    for line in pathlib.Path(path).read_text().splitlines():
        match = instance.match(line)
        if match:
            cells[match[2].lstrip("\\")] = match[1]
    if not cells:
        sys.exit(f"unit sizes: no cells in {path}")
    return cells


def def_sections(path):
    section = None
    statement = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] == ";":
            yield section, statement
            statement = []


def read_layout(path, outputs):
    placed = {}
    drivers = {}
    pins = collections.defaultdict(list)
    for section, words in def_sections(path):
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            placed[name] = words[2]
            continue
        driver = None
        connections = []
        for index, word in enumerate(words):
            if word != "(":
                continue
            owner, pin = words[index + 1].replace("\\", ""), words[index + 2]
            if owner == "PIN":
                connections.append(("PIN", pin))
                continue
            if pin in outputs[placed.get(owner, "")]:
                driver = owner
            connections.append((owner, pin))
        for owner, pin in connections:
            if owner != "PIN":
                pins[owner].append((pin, name))
        drivers[name] = (driver, connections)
    if not placed:
        sys.exit(f"unit sizes: no components in {path}")
    return placed, drivers, pins


# Most cells that placement repair inserted have no unit in their names. Such a cell is charged to the
# unit of the cell that drives its input, or for a port buffer, to the unit that most of its loads
# belong to.
def attribute_inserted(placed, kept, drivers, pins, outputs):
    units = {name: unit_of(name) for name in placed if name in kept or "." in name}
    sys.setrecursionlimit(100000)  # buffer chains are followed by recursion

    def backward(name):
        if name in units:
            return units[name]
        units[name] = None
        master = placed[name]
        for pin, net in pins[name]:
            if pin in outputs[master]:
                continue
            driver = drivers[net][0]
            if driver is not None and driver in placed:
                found = backward(driver)
                if found:
                    units[name] = found
                    return found
        return None

    def forward(name, seen):
        if name in kept:
            return collections.Counter([unit_of(name)])
        votes = collections.Counter()
        if name in seen:
            return votes
        seen.add(name)
        for pin, net in pins[name]:
            if pin not in outputs[placed[name]]:
                continue
            for owner, _ in drivers[net][1]:
                if owner in placed and owner != name:
                    votes.update(forward(owner, seen))
        return votes

    for name in placed:
        if name in kept:
            continue
        if backward(name) is None:
            votes = forward(name, set())
            units[name] = votes.most_common(1)[0][0] if votes else TOP_LEVEL
    return units


def add(table, unit, master, sizes):
    entry = table[unit]
    entry["cells"] += 1
    entry["registers"] += 1 if FLOP.search(master) else 0
    entry["area"] += sizes[master]


def main():
    args = parse_args()
    sizes, outputs, blocks = read_lefs(args.lef)
    empty = lambda: {"cells": 0, "registers": 0, "area": 0.0, "inserted": 0}

    # SYNTHESIS
    netlist = read_netlist(args.netlist)
    synthesis = collections.defaultdict(empty)
    macros = collections.Counter()
    for name, master in netlist.items():
        if master not in sizes:
            sys.exit(f"unit sizes: no LEF size for {master} ({name})")
        if master in blocks:
            macros[unit_of(name)] += 1
            continue
        add(synthesis, unit_of(name), master, sizes)

    # PLACEMENT
    placed, drivers, pins = read_layout(args.layout, outputs)
    cells = {name: master for name, master in placed.items()
             if master not in blocks and not TAP.search(master) and not SPARE.match(name)}
    for name, master in cells.items():
        if master not in sizes:
            sys.exit(f"unit sizes: no LEF size for {master} ({name})")
    kept = {name for name in cells if name in netlist}
    units = attribute_inserted(cells, kept, drivers, pins, outputs)
    placement = collections.defaultdict(empty)
    for name, master in cells.items():
        add(placement, units[name], master, sizes)
        if name not in kept:
            placement[units[name]]["inserted"] += 1

    # TABLE
    names = [unit for unit, _ in UNITS]
    rows = []
    for unit in names + ["total"]:
        if unit == "total":
            before = {key: sum(synthesis[name][key] for name in names) for key in ("cells", "registers", "area")}
            after = {key: sum(placement[name][key] for name in names) for key in ("cells", "registers", "area", "inserted")}
            count = sum(macros.values())
        else:
            before, after, count = synthesis[unit], placement[unit], macros[unit]
        rows.append([unit, f"{before['cells']:,}", f"{before['registers']:,}", f"{before['area']:,.0f}",
                     f"{after['cells']:,}", f"{after['registers']:,}", f"{after['area']:,.0f}",
                     f"{after['inserted']:,}", str(count) if count else ""])
    header = ["unit", "synth cells", "synth registers", "synth area um2", "placed cells", "placed registers",
              "placed area um2", "inserted at placement", "macros"]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [header] + rows:
            print("\n".join(("   * - " if index == 0 else "     - ") + value for index, value in enumerate(row)))
        return
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


if __name__ == "__main__":
    main()
