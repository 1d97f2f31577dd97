#!/usr/bin/env python3
import argparse
import functools
import os
import re
import sys

CHECKS = ("outline", "layers", "utilization", "macros", "keepouts", "pins", "chains")


# SETTINGS
def read_settings(path):
    """Reads the 'set NAME VALUE' lines of a Tcl settings file, with brace lists over several lines."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def expand(value, settings):
    value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
    return re.sub(r"\$(\w+)", lambda m: expand(settings.get(m.group(1), ""), settings), value)


def words(value):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", value)]


def tcl_list(value):
    """The elements of a Tcl list as Tcl splits it: a braced element as it stands without its outer
    braces, a bare one with its backslashes resolved. An unbalanced brace raises ValueError."""
    elements = []
    position = 0
    while True:
        while position < len(value) and value[position].isspace():
            position += 1
        if position == len(value):
            return elements
        if value[position] == "{":
            depth = 0
            end = position
            while end < len(value):
                if value[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(value[end], 0)
                if depth == 0:
                    break
                end += 1
            if depth:
                raise ValueError(f"unbalanced braces in {value.strip()[:60]}")
            elements.append(value[position + 1:end])
            position = end + 1
        else:
            element = ""
            end = position
            while end < len(value) and not value[end].isspace():
                if value[end] in "{}":
                    raise ValueError(f"brace inside the word {value[position:end + 1]}")
                if value[end] == "\\" and end + 1 < len(value):
                    end += 1
                element += value[end]
                end += 1
            elements.append(element)
            position = end


@functools.lru_cache(maxsize=None)
def name_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern), re.S)


def name_match(pattern, name):
    """A pattern takes * and ? as wildcards, and every other character as it stands, so that a DEF
    name is matched with its escaped brackets. A pattern also matches the name without escapes."""
    regex = name_pattern(pattern)
    return regex.fullmatch(name) is not None or ("\\" in name and regex.fullmatch(name.replace("\\", "")) is not None)


def number(settings, name):
    return float(settings[name])


# LEF AND DEF
def read_lef(path, masters):
    master = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("MACRO", "SITE") and len(fields) == 2:
            master = masters.setdefault(fields[1], {"size": (0.0, 0.0), "pins": {}, "class": ""})
        elif master is not None and fields[0] == "CLASS" and pin is None:
            master["class"] = fields[1]
        elif master is not None and fields[0] == "SIZE":
            master["size"] = (float(fields[1]), float(fields[3]))
        elif master is not None and fields[0] == "PIN":
            pin = fields[1]
        elif master is not None and pin and fields[0] == "DIRECTION":
            master["pins"][pin] = fields[1]
        elif master is not None and pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "units": 1000.0}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            fields = stripped.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                design["units"] = float(fields[3])
            elif fields[0] == "DIEAREA":
                points = [float(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = (points[0], points[1], points[2], points[3])
            elif fields[0] == "ROW":
                design["rows"].append(fields)
            elif fields[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = fields[0]
                design.setdefault("declared", {})[section] = int(fields[1]) if len(fields) > 1 and fields[1].isdigit() else None
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, statement):
    fields = statement.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][fields[1]] = {
            "master": fields[2],
            "placed": place is not None,
            "at": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)(?: (\w+))?", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][fields[1]] = {
            "net": fields[4] if len(fields) > 4 and fields[3] == "NET" else None,
            "layer": layer.group(1) if layer else None,
            "rect": tuple(float(layer.group(index)) for index in range(2, 6)) if layer else None,
            "at": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "BLOCKAGES":
        if fields[1] == "PLACEMENT":
            rect = [float(v) for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)[0] +
                    re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)[1]]
            design["blockages"].append({"soft": "+ SOFT" in statement, "rect": tuple(rect)})
    elif section == "NETS":
        name = fields[1]
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# REPORTING
class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, ok, message):
        print(("ok      " if ok else "FAILED  ") + message)
        if not ok:
            self.failed += 1

    def note(self, message):
        print("note    " + message)


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="chain summary from the stitching stage; the chains are then checked")
    parser.add_argument("--only", action="append", choices=CHECKS)
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so their overlap with halos is not judged")
    arguments = parser.parse_args()
    checks = arguments.only or list(CHECKS)

    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    masters = {}
    for lef in ("tech_lef", "cell_lef"):
        read_lef(expand(settings[lef], settings), masters)
    sram_masters = words(settings["sram_masters"])
    for sram in sram_masters:
        read_lef(os.path.join(pdk_lef_folder(settings), sram + ".lef"), masters)
    units = design["units"]
    findings = Findings()
    geometry = Geometry(design, masters, units)

    if "outline" in checks:
        check_outline(geometry, settings, findings)
    if "layers" in checks:
        check_layers(design, settings, findings)
    if "utilization" in checks:
        check_utilization(geometry, settings, findings)
    if "macros" in checks:
        check_macros(geometry, settings, findings)
    if "keepouts" in checks:
        check_keepouts(geometry, settings, findings, not arguments.global_placement)
    if "pins" in checks:
        check_pins(geometry, settings, findings)
    if "chains" in checks:
        if arguments.chains:
            check_chains(design, masters, settings, arguments.chains, findings)
        else:
            findings.note("chains not checked: they are stitched after global placement")

    print(f"{findings.failed} failed")
    return 1 if findings.failed else 0


def pdk_lef_folder(settings):
    return os.path.join(expand(settings["pdk_ref"], settings), "sky130_sram_macros", "lef")


class Geometry:
    def __init__(self, design, masters, units):
        self.design = design
        self.masters = masters
        self.units = units
        rows = design["rows"]
        if rows:
            xs = [float(row[3]) for row in rows]
            ys = [float(row[4]) for row in rows]
            ends = [float(row[3]) + int(row[7]) * float(row[11]) for row in rows if len(row) > 11 and row[6] == "DO"]
            height = masters.get(rows[0][2], {}).get("size", (0.0, 2.72))[1]
            self.core = (min(xs), min(ys), max(ends) if ends else max(xs), max(ys) + height * units)
        else:
            self.core = design.get("die", (0, 0, 0, 0))
        self.die = design.get("die", self.core)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return (x, y, x + width * self.units, y + height * self.units)

    def macros(self):
        return [name for name, component in self.design["components"].items()
                if self.masters.get(component["master"], {}).get("class") == "BLOCK"]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_layers(design, settings, findings):
    findings.check(settings.get("signal_layers") == "met1-met4", f"signal layers are {settings.get('signal_layers')}, met1-met4 planned")
    high = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["layer"] in ("met5",)]
    findings.check(not high, f"signal pins above met4: {len(high)} {high[:3]}")


def check_outline(geometry, settings, findings):
    """The die is the frozen outline and the rows fill the frozen core box."""
    units = geometry.units
    width = number(settings, "die_width")
    height = number(settings, "die_height")
    planned = tuple(float(value) for value in words(settings["core_box"]))
    die = tuple(value / units for value in geometry.die)
    core = tuple(value / units for value in geometry.core)
    findings.check(all(abs(a - b) < 1e-6 for a, b in zip(die, (0.0, 0.0, width, height))),
                   f"die ({die[0]:.2f} {die[1]:.2f}) ({die[2]:.2f} {die[3]:.2f}), frozen outline {width:.2f} x {height:.2f} um")
    findings.check(all(abs(a - b) < 1e-6 for a, b in zip(core, planned)),
                   f"core rows ({core[0]:.2f} {core[1]:.2f}) ({core[2]:.2f} {core[3]:.2f}), "
                   f"frozen core ({planned[0]:.2f} {planned[1]:.2f}) ({planned[2]:.2f} {planned[3]:.2f})")


def check_utilization(geometry, settings, findings):
    cells = macros = 0.0
    for component in geometry.design["components"].values():
        master = geometry.masters.get(component["master"])
        if master is None:
            findings.check(False, f"master {component['master']} has no LEF")
            return
        if "fill" in component["master"] and "tap" not in component["master"]:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    core = geometry.core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / geometry.units ** 2
    utilization = (cells + macros) / core_area
    target = number(settings, "utilization")
    tolerance = number(settings, "utilization_tolerance")
    findings.check(abs(utilization - target) <= tolerance,
                   f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f}")
    width = (core[2] - core[0]) / geometry.units
    height = (core[3] - core[1]) / geometry.units
    aspect = number(settings, "aspect")
    findings.check(abs(width / height - aspect) <= 0.02 * aspect, f"core {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")


def macro_named(geometry, pattern, master):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    found = [name for name in geometry.macros()
             if regex.match(unescape(name)) and geometry.design["components"][name]["master"] == master]
    return found[0] if len(found) == 1 else None


def check_macros(geometry, settings, findings):
    core = geometry.core
    macros = geometry.macros()
    findings.check(len(macros) == 8, f"{len(macros)} macros")
    data_master = settings["data_master"]
    tag_master = settings["tag_master"]
    rows = [("north", words(settings["north_row"]), "N"), ("south", words(settings["south_row"]), "FS")]
    for side, patterns, orient in rows:
        boxes = []
        for pattern in patterns:
            name = macro_named(geometry, pattern, data_master)
            if name is None:
                findings.check(False, f"{side} row: no single {data_master} matches {pattern}")
                continue
            box = geometry.box(name)
            boxes.append(box)
            component = geometry.design["components"][name]
            findings.check(component["orient"] == orient, f"{unescape(name)} orientation {component['orient']}, {orient} planned")
            edge = box[3] == core[3] if side == "north" else box[1] == core[1]
            findings.check(edge, f"{unescape(name)} flush with the {side} edge")
        for west, east in zip(boxes, boxes[1:]):
            gap = (east[0] - west[2]) / geometry.units
            findings.check(abs(gap - number(settings, "macro_gap")) < 1.0, f"{side} row gap {gap:.2f} um")
    for pattern, orient in ((settings["tag_north"], "N"), (settings["tag_south"], "FS")):
        name = macro_named(geometry, pattern, tag_master)
        if name is None:
            findings.check(False, f"no single {tag_master} matches {pattern}")
            continue
        component = geometry.design["components"][name]
        box = geometry.box(name)
        findings.check(component["orient"] == orient, f"{unescape(name)} orientation {component['orient']}, {orient} planned")
        findings.check(core[2] - box[2] < 0.46 * geometry.units, f"{unescape(name)} flush with the east edge")
    north = macro_named(geometry, settings["tag_north"], tag_master)
    south = macro_named(geometry, settings["tag_south"], tag_master)
    if north and south:
        channel = (geometry.box(north)[1] - geometry.box(south)[3]) / geometry.units
        findings.check(abs(channel - number(settings, "tag_channel")) < 3.0, f"tag channel {channel:.1f} um")
    for first in macros:
        for second in macros:
            if first < second:
                findings.check(not overlap(geometry.box(first), geometry.box(second)), f"{unescape(first)} clear of {unescape(second)}")


def check_keepouts(geometry, settings, findings, legal):
    halo = number(settings, "macro_halo") * geometry.units
    hard = [b["rect"] for b in geometry.design["blockages"] if not b["soft"]]
    soft = [b["rect"] for b in geometry.design["blockages"] if b["soft"]]
    keepouts = []
    for name in geometry.macros():
        box = geometry.box(name)
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        keepouts.append((name, keepout))
        covered = any(r[0] <= keepout[0] and r[1] <= keepout[1] and r[2] >= keepout[2] and r[3] >= keepout[3] for r in hard)
        findings.check(covered, f"{unescape(name)} has a hard halo of {halo / geometry.units:.0f} um")
    if not legal:
        findings.note("cells in macro halos not checked: global placement leaves cells unlegalized")
    intruders = []
    for name, component in geometry.design["components"].items() if legal else ():
        master = geometry.masters.get(component["master"], {})
        if master.get("class") == "BLOCK" or not component["placed"]:
            continue
        x, y = component["at"]
        width, height = master["size"]
        cell = (x, y, x + width * geometry.units, y + height * geometry.units)
        for macro, keepout in keepouts:
            if overlap(cell, keepout):
                intruders.append(f"{unescape(name)} in the halo of {unescape(macro)}")
    if legal:
        findings.check(not intruders, f"cells inside macro halos: {len(intruders)} {intruders[:3]}")
    for side, patterns in (("north", words(settings["north_row"])), ("south", words(settings["south_row"]))):
        names = [macro_named(geometry, pattern, settings["data_master"]) for pattern in patterns]
        if None in names:
            continue
        for west, east in zip(names, names[1:]):
            channel = (geometry.box(west)[2], geometry.box(west)[1], geometry.box(east)[0], geometry.box(west)[3])
            findings.check(any(overlap(channel, r) for r in soft), f"soft blockage between {unescape(west)} and {unescape(east)}")
    north = macro_named(geometry, settings["tag_north"], settings["tag_master"])
    south = macro_named(geometry, settings["tag_south"], settings["tag_master"])
    if north and south:
        channel = (geometry.box(south)[0], geometry.box(south)[3] + halo, geometry.box(south)[2], geometry.box(north)[1] - halo)
        findings.check(not any(overlap(channel, r) for r in soft + hard), "tag channel free of blockages")


def check_pins(geometry, settings, findings):
    die = geometry.die
    units = geometry.units
    height = (die[3] - die[1]) / units
    span = number(settings, "pin_span")

    def side(pin):
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def band(name):
        low, high = (float(v) for v in words(settings[name]))
        return low * height, high * height

    rules = [
        ("s_axi_*", "north", None),
        ("m_axi_*", "south", None),
        ("flash_*", "west", band("flash_band")),
        ("ahb_*", "west", band("control_band")),
        ("hclk", "west", band("control_band")),
        ("hresetn", "west", band("control_band")),
        ("rst_n", "west", band("test_band")),
        ("brownout_warn", "west", band("test_band")),
        ("test_mode", "west", band("test_band")),
    ]
    # The hclk chain's scan pins stand with the AHB pins, beside its registers.
    chains = dict(zip(*[iter(words(settings["scan_chains"]))] * 2))
    for chain in chains.get("hclk", "").split():
        rules += [(f"scan_in[{chain}]", "west", band("control_band")), (f"scan_out[{chain}]", "west", band("control_band"))]
    rules += [
        ("scan_*", "west", band("test_band")),
        ("clk", "west", None),
    ]
    wrong = []
    unmatched = []
    for name, pin in geometry.design["pins"].items():
        if pin["use"] != "SIGNAL" and pin["use"] != "CLOCK":
            continue
        plain = unescape(name)
        rule = next((r for r in rules if re.match("^" + re.escape(r[0]).replace(r"\*", ".*") + "$", plain)), None)
        if rule is None:
            unmatched.append(plain)
            continue
        if pin["at"] is None:
            wrong.append(f"{plain} not placed")
            continue
        where = side(pin)
        x, y = (pin["at"][0] - die[0]) / units, (pin["at"][1] - die[1]) / units
        if where != rule[1]:
            wrong.append(f"{plain} on the {where} side, {rule[1]} planned")
        elif rule[1] in ("north", "south") and x >= span:
            wrong.append(f"{plain} at x {x:.1f} um, beyond {span:.0f}")
        elif rule[2] and not (rule[2][0] - 1 <= y <= rule[2][1] + 1):
            wrong.append(f"{plain} at y {y:.1f} um, outside {rule[2][0]:.0f} to {rule[2][1]:.0f}")
    findings.check(not unmatched, f"ports without a planned side: {len(unmatched)} {unmatched[:3]}")
    findings.check(not wrong, f"pins off their planned side or stretch: {len(wrong)} {wrong[:5]}")
    clock = geometry.design["pins"].get("clk")
    if clock and clock["at"]:
        y = (clock["at"][1] - die[1]) / units
        findings.check(abs(y - number(settings, "clock_height") * height) < 20.0, f"clk at y {y:.1f} um, mid-west")


def check_chains(design, masters, settings, summary_path, findings):
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port = design["pins"].get(pin) or design["pins"].get(net)
                if port and port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(design["components"].get(component, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
            loads.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    port_net = {}
    for name, pin in design["pins"].items():
        if pin["net"]:
            port_net[unescape(name)] = pin["net"]

    def clock_root(net, depth=0):
        if depth > 32 or net not in drivers:
            return None
        component, pin = drivers[net]
        if component == "PIN":
            return unescape(pin)
        for input_pin in ("CLK", "A"):
            if (component, input_pin) in pin_net:
                return clock_root(pin_net[(component, input_pin)], depth + 1)
        return None

    domains = dict(zip(*[iter(words(settings["scan_chains"]))] * 2))
    async_inputs = words(settings["async_inputs"])
    def buffered(net, inverted=False, depth=0):
        """The net and the nets of the same polarity behind the buffers, delay cells and inverters
        that it drives. Repair puts buffers between the two inverters of a pair too, and bufbuf
        cells (two stages in one cell) on long nets, such as the end of chain 0 in r24."""
        found = [] if inverted else [net]
        if depth > 64:
            return found
        for component, pin in loads.get(net, []):
            master = design["components"].get(component, {}).get("master", "")
            if pin != "A":
                continue
            if re.search(r"__((clk)?buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master) \
                    and (component, "X") in pin_net:
                found += buffered(pin_net[(component, "X")], inverted, depth + 1)
            elif re.search(r"__(clk)?inv_\d+$", master) and (component, "Y") in pin_net:
                found += buffered(pin_net[(component, "Y")], not inverted, depth + 1)
        return found

    counts = {}
    for chain in range(8):
        net = port_net.get(f"scan_in[{chain}]")
        out = port_net.get(f"scan_out[{chain}]")
        members = []
        seen = set()
        end_ok = False
        while net is not None:
            reach = buffered(net)
            if out in reach:
                end_ok = True
            following = [c for n in reach for c, p in loads.get(n, []) if p == "SCD"]
            if len(following) != 1 or following[0] in seen:
                end_ok = end_ok and not following
                break
            component = following[0]
            seen.add(component)
            members.append(component)
            net = pin_net.get((component, "Q"))
            end_ok = False
        findings.check(end_ok and members, f"chain {chain}: {len(members)} registers from scan_in[{chain}] to scan_out[{chain}]")
        if not members:
            continue
        counts[chain] = len(members)
        roots = {clock_root(pin_net.get((member, "CLK"))) for member in members}
        expected = "hclk" if str(chain) in words(domains.get("hclk", "")) else "clk"
        findings.check(roots == {expected}, f"chain {chain} clocked by {sorted(r or '?' for r in roots)}, {expected} planned")
        last = members[-1]
        data = pin_net.get((last, "D"))
        source = drivers.get(data)
        first_stage = source is None or (source[0] == "PIN" and unescape(source[1]) in async_inputs)
        if source and source[0] != "PIN":
            master = design["components"][source[0]]["master"]
            if "conb" in master:
                first_stage = True
            elif (source[0], "CLK") in pin_net:
                first_stage = clock_root(pin_net[(source[0], "CLK")]) != expected
        findings.check(not first_stage, f"chain {chain} ends on {unescape(last)}, no first synchronizer stage")
    core = [counts[c] for c in counts if c < 7]
    if core:
        findings.check(max(core) - min(core) <= 2, f"chains 0 to 6 balanced: {min(core)} to {max(core)} registers")
    scan_enable = port_net.get(settings.get("scan_enable", "scan_en"))
    fanout = len(loads.get(scan_enable, []))
    limit = number(settings, "max_fanout")
    findings.check(fanout <= limit, f"scan_en drives {fanout} pins directly, buffered under {limit:.0f}")
    if os.path.exists(summary_path):
        lines = [line.split() for line in open(summary_path) if line.startswith("chain")]
        findings.check(len(lines) == 8, f"stitching summary lists {len(lines)} chains")


if __name__ == "__main__":
    sys.exit(main())
