#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (expand, name_match, pdk_lef_folder, read_def, read_lef, read_settings,  # noqa: E402
                             tcl_list, words)

SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr])")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdly)")
# A register with a load enable is built as a multiplexer or an and-or gate in front of its flop.
LOAD_MUX = re.compile(r"__(mux2i?|a2\d*oi?|o2\d*ai?)_\d+$")
TIE = re.compile(r"__conb_")
DIODE = re.compile(r"__(fake)?diode_")
# A clock, gate or scan-enable pin is not a port register's data input, so the trace stops there.
CONTROL_PINS = {"CLK", "GATE", "GATE_N", "SCE", "DE"}
GROUPS = [
    ("s_axi", ["s_axi_*"]),
    ("m_axi", ["m_axi_*"]),
    ("flash", ["flash_*"]),
    ("ahb", ["ahb_*"]),
    ("scan", ["scan_*", "test_mode"]),
    ("clocks and resets", ["clk", "hclk", "rst_n", "hresetn", "brownout_warn"]),
]
DEFAULT_SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "config.tcl")
# Pin shape offsets turned by the pin's orientation, as DEF defines them.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


# REPORT
class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def write(self):
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as out:
                out.write("\n".join(self.lines) + "\n")


# SETTINGS
def load_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no settings file {path}")
        settings.update(read_settings(path))
    return settings


def setting(settings, name):
    if name not in settings:
        raise CannotRun(f"no setting {name}")
    return settings[name]


def exceptions(settings):
    """unregistered_ports as (pattern, reason) pairs. Each entry gives a list of patterns and then
    its reason."""
    entries = tcl_list(setting(settings, "unregistered_ports"))
    if len(entries) % 2:
        raise CannotRun("unregistered_ports is not a list of patterns and reasons")
    pairs = []
    for patterns, reason in zip(entries[0::2], entries[1::2]):
        if not reason.strip() or not tcl_list(patterns):
            raise CannotRun(f"unregistered_ports entry {patterns} has no pattern or no reason")
        pairs += [(pattern, reason) for pattern in tcl_list(patterns)]
    return pairs


def read_masters(settings):
    masters = {}
    paths = [expand(setting(settings, name), settings) for name in ("tech_lef", "cell_lef")]
    paths += [os.path.join(pdk_lef_folder(settings), sram + ".lef") for sram in words(setting(settings, "sram_masters"))]
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF {path}")
        read_lef(path, masters)
    return masters


# LAYOUT
class Layout:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise CannotRun(f"no DEF {path}")
        design = read_def(path)
        for section in ("components", "pins", "nets"):
            declared = design.get("declared", {}).get(section.upper())
            if not design[section] or declared != len(design[section]):
                raise CannotRun(f"{path} declares {declared} {section} and {len(design[section])} were read")
        self.design = design
        self.units = design["units"]
        self.masters = masters
        self.port_net = {}
        self.cell_nets = collections.defaultdict(dict)
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                elif owner not in design["components"]:
                    raise CannotRun(f"net {net} connects {owner}, which is not a component")
                else:
                    self.cell_nets[owner][pin] = net

    def master(self, cell):
        return self.design["components"][cell]["master"]

    def direction(self, cell, pin):
        master = self.master(cell)
        if master not in self.masters:
            raise CannotRun(f"no LEF for {master} ({cell})")
        direction = self.masters[master]["pins"].get(pin)
        if direction is None:
            raise CannotRun(f"{master} has no pin {pin} ({cell})")
        return direction

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.design["nets"][net]
                if cell != "PIN" and not DIODE.search(self.master(cell)) and self.direction(cell, pin) != "OUTPUT"]

    def drivers(self, net):
        found = []
        for cell, pin in self.design["nets"][net]:
            if cell == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.append(("PIN", pin))
            elif self.direction(cell, pin) == "OUTPUT":
                found.append((cell, pin))
        return found

    def outputs(self, cell):
        return [net for pin, net in self.cell_nets[cell].items() if self.direction(cell, pin) == "OUTPUT"]

    def centre(self, cell):
        component = self.design["components"][cell]
        if component["at"] is None:
            raise CannotRun(f"{cell} has no place")
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["at"][0] / self.units + width / 2, component["at"][1] / self.units + height / 2

    def pin_centre(self, name):
        pin = self.design["pins"][name]
        if pin["at"] is None:
            raise CannotRun(f"port {name} has no place")
        x, y = pin["at"]
        if pin["rect"]:
            rect = pin["rect"]
            turn = ORIENTATIONS.get(pin["orient"] or "N")
            if turn is None:
                raise CannotRun(f"port {name} has the orientation {pin['orient']}")
            offset = turn((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            x, y = x + offset[0], y + offset[1]
        return x / self.units, y / self.units

    def distance(self, port, cell):
        pin, place = self.pin_centre(port), self.centre(cell)
        return abs(pin[0] - place[0]) + abs(pin[1] - place[1])


# TRACES
def behind(layout, net):
    """The net and every net behind the buffers, inverters and delay cells that it drives."""
    nets, front = {net}, [net]
    while front:
        following = []
        for each in front:
            for cell, pin in layout.loads(each):
                if pin in CONTROL_PINS or not PASS_THROUGH.search(layout.master(cell)):
                    continue
                for out in layout.outputs(cell):
                    if out not in nets:
                        nets.add(out)
                        following.append(out)
        front = following
    return nets


def first_cells(layout, net):
    return [(cell, pin) for each in behind(layout, net) for cell, pin in layout.loads(each)
            if pin not in CONTROL_PINS and not PASS_THROUGH.search(layout.master(cell))]


def enabled_register(layout, cell, pin):
    """The register behind a load-enable multiplexer, one of whose other inputs is that register's
    own output."""
    if not LOAD_MUX.search(layout.master(cell)):
        return None
    others = {net for other, net in layout.cell_nets[cell].items()
              if other != pin and layout.direction(cell, other) == "INPUT"}
    for out in layout.outputs(cell):
        for net in behind(layout, out):
            for load, load_pin in layout.loads(net):
                if load_pin != "D" or not SEQUENTIAL.search(layout.master(load)):
                    continue
                if any(others & behind(layout, q) for q in layout.outputs(load)):
                    return load
    return None


def input_registers(layout, port):
    """The first registers of an input and the other first cells that it meets."""
    net = layout.port_net.get(port)
    if net is None:
        return [], ["not connected"]
    registers, others = [], []
    cells = first_cells(layout, net)
    if not cells:
        return [], ["clock, gate and scan-enable pins only" if len(behind(layout, net)) > 1 or layout.loads(net)
                    else "not connected"]
    for cell, pin in cells:
        if SEQUENTIAL.search(layout.master(cell)):
            registers.append(cell)
            continue
        register = enabled_register(layout, cell, pin)
        if register:
            registers.append(register)
        else:
            others.append(cell)
    return sorted(set(registers)), [family(layout, set(others))]


def output_driver(layout, port):
    """The cell before the buffers, inverters and delay cells that drive an output, or what stands
    there instead."""
    net = layout.port_net.get(port)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None, "no driver" if not drivers else f"{len(drivers)} drivers"
        cell, pin = drivers[0]
        if cell == "PIN":
            return None, f"input {pin}"
        if not PASS_THROUGH.search(layout.master(cell)):
            return cell, None
        net = layout.cell_nets[cell].get("A")
    return None, "no driver" if net is None else "a loop of buffers"


def family(layout, cells):
    names = collections.Counter(re.sub(r"^sky130_fd_sc_hd__", "", layout.master(cell)) for cell in cells)
    return ", ".join(f"{count} {name}" if count > 1 else name for name, count in sorted(names.items()))


def group_of(port):
    for name, patterns in GROUPS:
        if any(name_match(pattern, port) for pattern in patterns):
            return name
    return "other"


def listed_as(listed, port):
    return [pattern for pattern, _ in listed if name_match(pattern, port)]


# CHECK
def check(layout, settings, bound, report, show):
    listed = exceptions(settings)
    tree_inputs = set(tcl_list(setting(settings, "port_tree_inputs")))
    signals = {name: pin for name, pin in layout.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    ports = sorted(name for name, pin in signals.items() if pin["direction"] in ("INPUT", "OUTPUT"))
    unknown = sorted(set(signals) - set(ports))
    if unknown:
        raise CannotRun(f"ports that are neither input nor output: {' '.join(unknown[:5])}")
    for name in tree_inputs:
        if name not in layout.design["pins"]:
            raise CannotRun(f"port_tree_inputs names {name}, which is not a port")
    failures = []
    results = []  # port, direction, group, distance or None, cell, what it meets
    for port in ports:
        direction = layout.design["pins"][port]["direction"].lower()
        group = group_of(port)
        if port in tree_inputs:
            net = layout.port_net.get(port)
            cells = [cell for cell, _ in layout.loads(net)] if net else []
            if not cells:
                raise CannotRun(f"{port} drives no cell")
            farthest = max(cells, key=lambda cell: layout.distance(port, cell))
            results.append((port, direction, group, layout.distance(port, farthest), farthest, "first cell"))
            continue
        if direction == "input":
            registers, others = input_registers(layout, port)
            if registers:
                farthest = max(registers, key=lambda cell: layout.distance(port, cell))
                results.append((port, direction, group, layout.distance(port, farthest), farthest, "register"))
            else:
                results.append((port, direction, group, None, None, others[0]))
        else:
            cell, instead = output_driver(layout, port)
            if cell and SEQUENTIAL.search(layout.master(cell)):
                results.append((port, direction, group, layout.distance(port, cell), cell, "register"))
            elif cell and TIE.search(layout.master(cell)):
                results.append((port, direction, group, None, cell, "constant"))
            else:
                results.append((port, direction, group, None, cell, family(layout, [cell]) if cell else instead))

    # SUMMARY BY GROUP
    report.line(f"Measured to the first register of an input and the last register of an output, and for "
                f"{' '.join(sorted(tree_inputs))} to the first cell.")
    report.line()
    report.line(f"{'group':18s} {'direction':9s} {'ports':>5s} {'measured':>8s} {'median um':>9s} "
                f"{'most um':>8s} {'over':>5s} {'no register':>11s}")
    for name in [group for group, _ in GROUPS] + ["other"]:
        for direction in ("input", "output"):
            rows = [row for row in results if row[2] == name and row[1] == direction]
            if not rows:
                continue
            reach = [row[3] for row in rows if row[3] is not None]
            over = sum(1 for value in reach if value > bound)
            median = f"{statistics.median(reach):9.0f}" if reach else f"{'':9s}"
            most = f"{max(reach):8.0f}" if reach else f"{'':8s}"
            report.line(f"{name:18s} {direction:9s} {len(rows):5d} {len(reach):8d} {median} {most} {over:5d} "
                        f"{len(rows) - len(reach):11d}")
    report.line()

    # PORTS OVER THE BOUND
    far = sorted((row for row in results if row[3] is not None and row[3] > bound), key=lambda row: (row[2], -row[3]))
    report.line(f"Ports over {bound:g} um: {len(far)}")
    for port, direction, group, reach, cell, kind in far:
        failures.append(f"FAIL {port} {direction}: {kind} {cell} {reach:.0f} um from the pin, over {bound:g} um")
        report.line(f"    {port:24s} {direction:6s} {reach:6.0f} um  {kind} {cell} ({layout.master(cell)})")
    report.line()
    far_by_bus(layout, far, report, show)

    # UNREGISTERED PORTS
    unregistered = [row for row in results if row[3] is None]
    report.line(f"Ports without a register: {len(unregistered)}")
    used = set()
    for port, direction, group, _, cell, meets in unregistered:
        matched = listed_as(listed, port)
        used.update(matched)
        report.line(f"    {port:24s} {direction:6s} {meets}" + ("" if matched else ", not listed"))
        if not matched:
            failures.append(f"FAIL {port} {direction}: no register ({meets}) and not in unregistered_ports")
    for port, direction, group, reach, cell, kind in results:
        if reach is None or kind != "register":
            continue
        matched = listed_as(listed, port)
        if matched:
            used.update(matched)
            failures.append(f"FAIL {port} {direction}: listed in unregistered_ports ({matched[0]}) "
                            f"but meets the register {cell}")
    for pattern, _ in listed:
        if pattern not in used:
            failures.append(f"FAIL unregistered_ports entry {pattern} matches no port without a register")
    report.line()
    return failures


def far_by_bus(layout, far, report, show):
    buses = collections.defaultdict(list)
    for row in far:
        buses[re.sub(r"\[\d+\]$", "", row[0])].append(row)
    for bus, rows in sorted(buses.items(), key=lambda item: (-len(item[1]), item[0])):
        reach = sorted(row[3] for row in rows)
        report.line(f"    {bus:20s} {len(rows):4d} ports, median {statistics.median(reach):6.0f} um, most {reach[-1]:6.0f} um")
        for port, _, _, reach_um, cell, _ in sorted(rows, key=lambda row: -row[3])[:show]:
            loads = [load for net in layout.outputs(cell) for load, _ in layout.loads(net)]
            flop = layout.centre(cell)
            pin = layout.pin_centre(port)
            if loads:
                points = [layout.centre(load) for load in loads]
                centroid = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                gap = f"{abs(centroid[0] - flop[0]) + abs(centroid[1] - flop[1]):.0f} um"
            else:
                gap = "none"
            report.line(f"        {port} pin ({pin[0]:.0f}, {pin[1]:.0f}) cell {cell} at ({flop[0]:.0f}, {flop[1]:.0f}), "
                        f"{reach_um:.0f} um; {len(loads)} load{'' if len(loads) == 1 else 's'}, centroid {gap} from the cell")
    if buses:
        report.line()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", help="Tcl settings, later files override earlier ones")
    parser.add_argument("--max", type=float, help="bound in um, port_register_reach if not given")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--show", type=int, default=0, help="farthest ports of each bus given with their loads")
    args = parser.parse_args()
    report = Report(args.out)
    try:
        settings = load_settings(args.settings or [DEFAULT_SETTINGS])
        bound = args.max if args.max is not None else float(setting(settings, "port_register_reach"))
        layout = Layout(args.def_file, read_masters(settings))
        report.line(f"Port registers of {args.def_file}, Manhattan distance from pin centre to cell centre, "
                    f"bound {bound:g} um")
        report.line()
        failures = check(layout, settings, bound, report, args.show)
    except (CannotRun, ValueError) as error:
        report.line(f"FAIL cannot run: {error}")
        report.line("port registers: FAIL")
        report.write()
        return 1
    for failure in failures:
        report.line(failure)
    report.line(f"port registers: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
    report.write()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
