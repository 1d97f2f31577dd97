#!/usr/bin/env python3
"""Distances from each unit's cells to what they read, in a placed or routed DEF.

Each data input of a cell is traced back through buffers, inverters and delay cells to the cell,
macro or port that drives it. Where that driver lies in another group, the Manhattan distance from
the reading cell's centre to the driver (a macro's pin, a cell's centre or a port's pin) counts once
for the pair of groups. Clock, scan, gate-enable and asynchronous set and reset pins are left out,
as are tie cells. Groups are the units of the unit sizes report, with the node cache's and the
sealer's macros in groups of their own. The report is a table; it has no bound and passes whenever it
can read its inputs.
"""
import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import pdk_lef_folder, words  # noqa: E402
from port_reach import (DEFAULT_SETTINGS, DIODE, ORIENTATIONS, PASS_THROUGH, TIE, CannotRun, Layout,  # noqa: E402
                        Report, group_of, load_settings, read_masters, setting)
from unit_sizes import unit_of  # noqa: E402

LEFT_OUT_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "SCD", "SCE", "DE", "RESET_B", "SET_B", "clk0", "clk1"}
PHYSICAL = re.compile(r"__(tap\w*|decap_\d+|fill_\d+|(fake)?diode_\d+)$")
MACRO_GROUPS = [
    ("data macros", re.compile(r"u_node_cache\.u_data\d+\.u_macro$")),
    ("tag macros", re.compile(r"u_node_cache\.u_tag\d+\.u_macro$")),
    ("log macros", re.compile(r"u_sealer\.u_log\d+\.u_macro$")),
]
MIN_PINS = 32


def read_macro_pins(path):
    """First port rectangle of each pin of the macro LEF, in um from the macro's origin."""
    pins, macro, pin, in_port = {}, None, None, False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
        elif fields[0] == "PIN" and macro:
            pin = fields[1]
        elif fields[0] == "PORT" and pin:
            in_port = True
        elif fields[0] == "RECT" and in_port and (macro, pin) not in pins:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin, in_port = None, False
        elif fields[0] == "END" and not pin:
            in_port = False
    return pins


def group_of_cell(name, master):
    name = name.replace("\\", "")
    for group, pattern in MACRO_GROUPS:
        if pattern.match(name):
            return group
    return unit_of(name)


class Distances:
    def __init__(self, layout, macro_pins):
        self.layout = layout
        self.macro_pins = macro_pins
        self.driver_of = {}
        for net in layout.design["nets"]:
            drivers = layout.drivers(net)
            if len(drivers) > 1:
                raise CannotRun(f"net {net} has {len(drivers)} drivers")
            self.driver_of[net] = drivers[0] if drivers else None

    def input_net(self, cell):
        nets = [net for pin, net in self.layout.cell_nets[cell].items() if self.layout.direction(cell, pin) == "INPUT"]
        if len(nets) != 1:
            raise CannotRun(f"pass-through cell {cell} has {len(nets)} inputs")
        return nets[0]

    def source(self, net):
        """The driver of the net behind pass-through cells, or None for an undriven or tied net."""
        seen = set()
        while True:
            driver = self.driver_of.get(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return driver
            master = self.layout.master(cell)
            if TIE.search(master):
                return None
            if not PASS_THROUGH.search(master):
                return driver
            if net in seen:
                raise CannotRun(f"loop of pass-through cells at {net}")
            seen.add(net)
            net = self.input_net(cell)

    def place(self, cell, pin):
        component = self.layout.design["components"][cell]
        master = component["master"]
        if (master, pin) not in self.macro_pins:
            return self.layout.centre(cell)
        width, height = self.layout.masters[master]["size"]
        x, y = self.macro_pins[(master, pin)]
        orient = component["orient"]
        if orient not in ("N", "S", "FN", "FS"):
            raise CannotRun(f"macro {cell} has the orientation {orient}")
        dx, dy = ORIENTATIONS[orient](x, y)
        origin_x = width if orient in ("S", "FN") else 0.0
        origin_y = height if orient in ("S", "FS") else 0.0
        units = self.layout.units
        return component["at"][0] / units + origin_x + dx, component["at"][1] / units + origin_y + dy

    def measure(self):
        pairs = collections.defaultdict(list)
        places = collections.defaultdict(list)
        components = self.layout.design["components"]
        for cell, component in components.items():
            master = component["master"]
            if PHYSICAL.search(master) or DIODE.search(master) or TIE.search(master) or PASS_THROUGH.search(master):
                continue
            reader = group_of_cell(cell, master)
            centre = self.layout.centre(cell)
            places[reader].append(centre)
            for pin, net in self.layout.cell_nets[cell].items():
                if pin in LEFT_OUT_PINS or self.layout.direction(cell, pin) != "INPUT":
                    continue
                driver = self.source(net)
                if driver is None:
                    continue
                source_cell, source_pin = driver
                if source_cell == "PIN":
                    source = "ports " + group_of(source_pin)
                    there = self.layout.pin_centre(source_pin)
                else:
                    source = group_of_cell(source_cell, components[source_cell]["master"])
                    there = self.place(source_cell, source_pin)
                if source == reader:
                    continue
                here = self.place(cell, pin)
                pairs[(reader, source)].append(abs(here[0] - there[0]) + abs(here[1] - there[1]))
        return pairs, places


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", help="Tcl settings, later files override earlier ones")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--min-pins", type=int, default=MIN_PINS, help="smallest pair that the table lists")
    args = parser.parse_args()
    report = Report(args.out)
    try:
        settings = load_settings(args.settings or [DEFAULT_SETTINGS])
        masters = read_masters(settings)
        macro_pins = {}
        for sram in words(setting(settings, "sram_masters")):
            macro_pins.update(read_macro_pins(os.path.join(pdk_lef_folder(settings), sram + ".lef")))
        if not macro_pins:
            raise CannotRun("no macro pin read from the SRAM LEFs")
        layout = Layout(args.def_file, masters)
        pairs, places = Distances(layout, macro_pins).measure()
        if not pairs:
            raise CannotRun("no input reads another group")
    except (CannotRun, ValueError, KeyError) as error:
        report.line(f"FAIL cannot run: {error}")
        report.line("unit distances: FAIL")
        report.write()
        return 1
    report.line(f"Distances of {args.def_file}, Manhattan in um from each reading pin to its driver behind "
                f"buffers and inverters; pairs of at least {args.min_pins} pins")
    report.line()
    report.line(f"{'group':<24} {'cells':>7} {'centroid x':>11} {'centroid y':>11}")
    for group in sorted(places):
        points = places[group]
        report.line(f"{group:<24} {len(points):>7} {statistics.fmean(p[0] for p in points):>11.0f} "
                    f"{statistics.fmean(p[1] for p in points):>11.0f}")
    report.line()
    report.line(f"{'reader':<24} {'source':<24} {'pins':>7} {'median':>8} {'p90':>8} {'most':>8}")
    listed = 0
    for (reader, source), values in sorted(pairs.items()):
        if len(values) < args.min_pins:
            continue
        listed += 1
        report.line(f"{reader:<24} {source:<24} {len(values):>7} {statistics.median(values):>8.0f} "
                    f"{percentile(values, 0.9):>8.0f} {max(values):>8.0f}")
    report.line()
    report.line(f"unit distances: PASS, {listed} pairs listed of {len(pairs)}")
    report.write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
