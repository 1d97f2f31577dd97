#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import expand, number, pdk_lef_folder, read_lef, read_settings, words  # noqa: E402

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SKIP_ONE = ("TAPERRULE", "STYLE", "MASK")


class Unparsed(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Track use per bin and wire length of a routed DEF.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the LEF files and the macro halo")
    parser.add_argument("--bin", type=float, default=100.0, help="bin edge from the core's lower left corner, um")
    parser.add_argument("--min-free", type=float, default=0.5,
                        help="share of a whole bin that must lie in the core outside the macro halos")
    parser.add_argument("--max-use", action="append", default=[], metavar="LAYER=SHARE",
                        help="the busiest bin's track use must be under SHARE")
    parser.add_argument("--max-wire-length", type=float, metavar="UM", help="the wire length must be under UM")
    parser.add_argument("--out", help="copy of the report")
    return parser.parse_args()


# TECHNOLOGY
def read_pitches(path):
    pitches = {}
    layer = None
    routing = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            layer, routing = fields[1], False
        elif layer and fields[0] == "TYPE":
            routing = fields[1] == "ROUTING"
        elif layer and routing and fields[0] == "PITCH":
            values = [float(value) for value in fields[1:] if value != ";"]
            pitches[layer] = (values[0], values[-1])
        elif layer and fields[0] == "END" and fields[1:2] == [layer]:
            layer = None
    return pitches


# LAYOUT
class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.macros = []
        self.wires = {}
        self.nets = 0
        self.routed_nets = 0


def read_layout(path, masters):
    layout = Layout()
    section = None
    state = None
    with open(path) as lines:
        for number_of_line, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if section is None:
                    if fields[0] == "UNITS":
                        layout.units = float(fields[3])
                    elif fields[0] == "ROW":
                        layout.rows.append(fields)
                    elif fields[0] in ("COMPONENTS", "NETS"):
                        section = fields[0]
                        state = {"net": None, "routed": False, "layer": None, "point": None, "virtual": False,
                                 "via": None, "statement": ""}
                elif fields[0] == "END" and fields[1:2] == [section]:
                    if state["net"] is not None:
                        raise Unparsed(f"{section} ends inside a statement")
                    section = None
                elif section == "COMPONENTS":
                    read_component(layout, masters, state, line)
                else:
                    read_net_line(layout, state, fields)
            except (Unparsed, ValueError, IndexError) as problem:
                raise Unparsed(f"line {number_of_line}: {problem}: {line.strip()[:120]}")
    if layout.units is None:
        raise Unparsed("no UNITS line")
    if not layout.rows:
        raise Unparsed("no ROW lines")
    if section is not None:
        raise Unparsed(f"the {section} section has no end")
    return layout


def read_component(layout, masters, state, line):
    state["statement"] += " " + line.strip()
    if not line.rstrip().endswith(";"):
        return
    fields = state["statement"].split()
    state["statement"] = ""
    master = masters.get(fields[2])
    if master is None or master["class"] != "BLOCK":
        return
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in fields:
            at = fields.index(keyword)
            x, y, orient = float(fields[at + 2]), float(fields[at + 3]), fields[at + 5]
            break
    else:
        raise Unparsed(f"macro {fields[1]} has no place")
    width, height = (value * layout.units for value in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layout.macros.append((fields[1], (x, y, x + width, y + height)))


def read_net_line(layout, state, fields):
    index = 0
    while index < len(fields):
        token = fields[index]
        if token == "-" and state["net"] is None:
            state["net"] = fields[index + 1]
            state["routed"] = False
            state["layer"] = None
            layout.nets += 1
            index += 2
        elif state["net"] is None:
            raise Unparsed(f"{token} outside a net")
        elif token == "-":
            raise Unparsed("a net starts before the last one ends")
        elif token == ";":
            state["net"] = state["layer"] = state["point"] = None
            index += 1
        elif token == "+":
            if fields[index + 1] in WIRING:
                start_wire(layout, state, fields[index + 2])
                index += 3
            else:
                # A net attribute such as USE or NONDEFAULTRULE, up to the next + or ;
                state["layer"] = None
                index += 2
                while index < len(fields) and fields[index] not in ("+", ";"):
                    index += 1
        elif token == "NEW":
            if state["layer"] is None:
                raise Unparsed("NEW outside wiring")
            start_wire(layout, state, fields[index + 1])
            index += 2
        elif token == "(":
            end = fields.index(")", index)
            if state["layer"] is not None:
                add_point(layout, state, fields[index + 1:end])
            index = end + 1
        elif state["layer"] is None:
            raise Unparsed(f"{token} outside wiring")
        elif token == "RECT":
            index = fields.index(")", index) + 1
        elif token == "VIRTUAL":
            state["virtual"] = True
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in SKIP_ONE:
            index += 2
        else:
            # A via ends the wire here, since its other layer would carry the points after it.
            state["via"] = token
            index += 1


def start_wire(layout, state, layer):
    if not state["routed"]:
        state["routed"] = True
        layout.routed_nets += 1
    state["layer"] = layer
    state["point"] = None
    state["virtual"] = False
    state["via"] = None
    layout.wires.setdefault(layer, [])


def add_point(layout, state, values):
    if len(values) not in (2, 3):
        raise Unparsed("a point with other than two or three values")
    if state["via"]:
        raise Unparsed(f"a point after {state['via']}, which is read as a via")
    last = state["point"]
    if last is None and "*" in values[:2]:
        raise Unparsed("a first point with *")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    if last is not None and not state["virtual"]:
        if x != last[0] and y != last[1]:
            raise Unparsed("a diagonal wire")
        if (x, y) != last:
            layout.wires[state["layer"]].append((last[0], last[1], x, y))
    state["virtual"] = False
    state["point"] = (x, y)


# BINS
def core_of(layout, masters):
    boxes = []
    for row in layout.rows:
        site = masters.get(row[2])
        if site is None:
            raise Unparsed(f"row {row[1]}: site {row[2]} is in no LEF")
        x, y = float(row[3]), float(row[4])
        columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
        if len(row) > 11 and row[6] == "DO":
            columns, lines, step_x, step_y = int(row[7]), int(row[9]), float(row[11]), float(row[12])
        width, height = (value * layout.units for value in site["size"])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def clipped(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


class Bins:
    def __init__(self, core, size, keepouts):
        self.core = core
        self.size = size
        self.columns = math.ceil((core[2] - core[0]) / size)
        self.lines = math.ceil((core[3] - core[1]) / size)
        self.free = [[0.0] * self.columns for _ in range(self.lines)]
        for line in range(self.lines):
            for column in range(self.columns):
                window = clipped(self.box(column, line), core)
                inside = (window[2] - window[0]) * (window[3] - window[1])
                self.free[line][column] = inside - union_area([clipped(box, window) for box in keepouts])

    def box(self, column, line):
        left = self.core[0] + column * self.size
        bottom = self.core[1] + line * self.size
        return (left, bottom, left + self.size, bottom + self.size)

    def index(self, value, origin, count):
        return min(max(int((value - origin) // self.size), 0), count - 1)

    def lengths(self, wires):
        """Wire length per bin. Wires outside the core, as at the pins, count in the edge bins."""
        length = [[0.0] * self.columns for _ in range(self.lines)]
        for x1, y1, x2, y2 in wires:
            if y1 == y2:
                line = self.index(y1, self.core[1], self.lines)
                self.spread(length[line], min(x1, x2), max(x1, x2), self.core[0], self.columns)
            else:
                column = self.index(x1, self.core[0], self.columns)
                low, high = min(y1, y2), max(y1, y2)
                first, last = self.index(low, self.core[1], self.lines), self.index(high, self.core[1], self.lines)
                for line in range(first, last + 1):
                    bottom = self.core[1] + line * self.size
                    start = low if line == first else bottom
                    end = high if line == last else bottom + self.size
                    length[line][column] += end - start
        return length

    def spread(self, cells, low, high, origin, count):
        first, last = self.index(low, origin, count), self.index(high, origin, count)
        for column in range(first, last + 1):
            left = origin + column * self.size
            start = low if column == first else left
            end = high if column == last else left + self.size
            cells[column] += end - start


# REPORT
def main():
    args = parse_args()
    settings = read_settings(args.settings)
    tech_lef = expand(settings["tech_lef"], settings)
    masters = read_lef(tech_lef, {})
    for sram in words(settings["sram_masters"]):
        read_lef(os.path.join(pdk_lef_folder(settings), sram + ".lef"), masters)
    pitches = read_pitches(tech_lef)
    bounds = {}
    for item in args.max_use:
        layer, _, share = item.partition("=")
        if layer not in pitches or not share:
            sys.exit(f"route use: bad --max-use {item}")
        bounds[layer] = float(share)

    try:
        layout = read_layout(args.layout, masters)
        core = core_of(layout, masters)
    except (Unparsed, OSError) as problem:
        print(f"route use: {problem}")
        print("ROUTE USE FAIL")
        return 1
    units = layout.units
    halo = number(settings, "macro_halo") * units
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box in layout.macros]
    bins = Bins(core, args.bin * units, keepouts)
    whole = (args.bin * units) ** 2
    counted = [(line, column) for line in range(bins.lines) for column in range(bins.columns)
               if bins.free[line][column] >= args.min_free * whole]

    failures = []
    if not layout.macros:
        failures.append("no macro found, so no halo is taken out")
    if not counted:
        failures.append("no bin is free enough to count")
    rows = []
    total = 0.0
    carrying = {layer for layer, wires in layout.wires.items() if wires}
    for layer in sorted(carrying | set(bounds), key=lambda name: list(pitches).index(name)
                        if name in pitches else len(pitches)):
        wires = layout.wires.get(layer, [])
        if layer not in pitches:
            failures.append(f"{layer} carries wires but has no routing pitch in {tech_lef}")
            continue
        horizontal = bins.lengths([wire for wire in wires if wire[1] == wire[3]])
        vertical = bins.lengths([wire for wire in wires if wire[1] != wire[3]])
        pitch_x, pitch_y = (value * units for value in pitches[layer])
        use = {}
        for line, column in counted:
            tracks = horizontal[line][column] * pitch_y + vertical[line][column] * pitch_x
            use[(line, column)] = tracks / bins.free[line][column]
        length = sum(abs(wire[2] - wire[0]) + abs(wire[3] - wire[1]) for wire in wires) / units
        total += length
        mean = sum(use.values()) / len(use) if use else 0.0
        busiest = max(use, key=use.get) if use else None
        highest = use[busiest] if use else 0.0
        place = "" if busiest is None else "({:.0f}, {:.0f})".format(
            *(value / units for value in bins.box(busiest[1], busiest[0])[:2]))
        verdict = "ok"
        if layer in bounds and round(100 * highest, 1) >= round(100 * bounds[layer], 1):
            verdict = f"not under {100 * bounds[layer]:.1f}%"
            failures.append(f"{layer} busiest bin {100 * highest:.1f}% at {place}, {verdict}")
        rows.append([layer, f"{pitches[layer][0]:g}", f"{length / 1e6:.3f}", f"{100 * mean:.1f}%",
                     f"{100 * highest:.1f}%", place, verdict])
    if not carrying:
        failures.append("no routed wire in NETS")
    if args.max_wire_length is not None and round(total) >= args.max_wire_length:
        failures.append(f"wire length {round(total)} um, not under {args.max_wire_length:.0f} um")

    header = ["layer", "pitch_um", "wire_m", "mean_use", "highest_use", "highest_bin_um", "verdict"]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    report = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    free_area = sum(bins.free[line][column] for line, column in counted) / units ** 2 / 1e6
    report += [
        "",
        f"bins of {args.bin:g} um from ({core[0] / units:g}, {core[1] / units:g}): {len(counted)} of "
        f"{bins.lines * bins.columns} at least {100 * args.min_free:g}% free, {free_area:.2f} mm2 free, "
        f"{halo / units:g} um halos of {len(layout.macros)} macros taken out",
        f"wire length {total / 1e6:.3f} m ({round(total)} um) over {layout.routed_nets} routed nets of {layout.nets}",
        "",
    ]
    report += [f"FAIL {failure}" for failure in failures]
    report.append("ROUTE USE FAIL" if failures else "ROUTE USE PASS")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
