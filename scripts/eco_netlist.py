#!/usr/bin/env python3
import argparse
import random
import re
import sys
import zlib
from collections import defaultdict

# LIBRARY
# Combinational cells are evaluated from their Liberty functions on bit vectors. Flops, latches,
# clock gates and macros are boundaries: their outputs take random values keyed by their names, so
# that two netlists with the same registers see the same values.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    code = compile(f"({expression}) & MASK", text, "eval")
    inputs = sorted(set(re.findall(r"v\['(\w+)'\]", expression)))
    return code, inputs


def read_liberty(path, cells):
    cell = pin = None
    depth = 0
    pin_depth = cell_depth = None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", stripped):
                cell.sequential = True
            elif pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    cell.directions[pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell.functions[pin] = match.group(1)
        depth += stripped.count("{") - stripped.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def read_macro_lef(path, cells):
    cell = pin = None
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            cell = cells.setdefault(fields[1], Cell(fields[1]))
            cell.sequential = True
        elif cell is not None and len(fields) >= 2 and fields[0] == "PIN":
            pin = fields[1]
        elif cell is not None and pin and fields[0] == "DIRECTION":
            cell.directions[pin] = fields[1].lower()
    return cells


def prepare(cells):
    for cell in cells.values():
        cell.compiled = {}
        if cell.sequential:
            continue
        for pin, text in cell.functions.items():
            if cell.directions.get(pin) == "output":
                cell.compiled[pin] = compile_function(text)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    """Register key: the instance name without the synthesis suffix after '$'."""
    return name.split("$")[0]


class _Overlay(dict):
    """Trial values over the base values, without copying them."""

    def __init__(self, below):
        super().__init__()
        self.below = below

    def __missing__(self, key):
        return self.below[key]

    def __contains__(self, key):
        return dict.__contains__(self, key) or key in self.below

    def get(self, key, default=None):
        return self[key] if key in self else default

    def flatten(self):
        merged = dict(self.below)
        merged.update(dict(self.items()))
        return merged


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.read(open(path).read())
        self.index()

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule", "wire", "assign"):
                if head == "assign":
                    sys.exit(f"{self.path}: assign statements are not read: {statement.strip()[:80]}")
                continue
            if head in ("input", "output", "inout"):
                rest = tokens[1:]
                bits = None
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = plain(name)
                    if bits is None:
                        self.ports[name] = head
                    else:
                        for bit in bits:
                            self.ports[f"{name}[{bit}]"] = head
                    widths[name] = bits
                continue
            if head.startswith("endmodule"):
                continue
            self.read_instance(tokens)

    def read_instance(self, tokens):
        master, name = tokens[0], plain(tokens[1])
        position = 3
        pins = {}
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            depth = 1
            expression = []
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if not depth:
                        break
                expression.append(token)
                position += 1
            position += 1
            nets = self.expression_nets(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, pins)

    @staticmethod
    def expression_nets(tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", token):
                value = token.split("'")[1][1:]
                nets.extend(f"const:{digit}" for digit in value)
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[" and not token.startswith("\\"):
                name = f"{name}[{tokens[position + 2]}]"
                position += 4
            else:
                position += 1
            nets.append(name)
        return nets

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                sys.exit(f"{self.path}: no library view for {master} ({name})")
            for pin, net in pins.items():
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction == "output":
                    if net in self.driver and not net.startswith("const:"):
                        sys.exit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell.sequential:
            return "macro" if master.startswith("sky130_sram") else "register"
        return "gate" if cell.compiled else "other"

    # Net keys that name a value the same way in both netlists.
    def boundary_key(self, net):
        if net.startswith("const:"):
            return None
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        if driver[0] == "port":
            return f"port {net}"
        name, pin = driver
        kind = self.kind(name)
        if kind == "register":
            return f"register {base_name(name)} {pin}"
        if kind == "macro":
            return f"macro {name} {pin}"
        return None

    # Points that the function of the design is compared at.
    def endpoints(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            if kind not in ("register", "macro"):
                continue
            cell = self.cells[master]
            for pin, net in pins.items():
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction != "input" or pin in ("CLK", "SCD", "SCE", "clk0", "clk1"):
                    continue
                label = base_name(name) if kind == "register" else name
                found[f"{kind} {label} {pin}"] = net
        for name, direction in self.ports.items():
            if direction == "output" and not name.startswith("scan_out"):
                found[f"port {name}"] = name
        return found

    def topological_gates(self):
        order = []
        state = {}
        for start in self.instances:
            if self.kind(start) != "gate" or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin in self.cells[master].compiled_inputs:
                    driver = self.driver.get(pins.get(pin))
                    if driver and driver[0] != "port" and self.kind(driver[0]) == "gate":
                        if state.get(driver[0]) == 1:
                            sys.exit(f"{self.path}: combinational loop through {driver[0]}")
                        if driver[0] not in state:
                            stack.append((driver[0], False))
        self.order = order
        self.level = {name: index for index, name in enumerate(order)}
        return order


def input_pins(cell):
    pins = set()
    for _, inputs in cell.compiled.values():
        pins.update(inputs)
    return sorted(pins)


# SIMULATION
def boundary_value(key, seed):
    generator = random.Random(zlib.crc32(f"{seed} {key}".encode()))
    return generator.getrandbits(WIDTH)


def simulate(netlist, seed, values=None):
    values = {} if values is None else values
    values["const:0"] = 0
    values["const:1"] = MASK

    def value(net):
        if net in values:
            return values[net]
        key = netlist.boundary_key(net)
        if key is None:
            sys.exit(f"{netlist.path}: net {net} has no value")
        values[net] = boundary_value(key, seed)
        return values[net]

    for name in netlist.order:
        evaluate(netlist, name, value, values)
    return values


def evaluate(netlist, name, value, values):
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    inputs = {pin: value(pins[pin]) if pin in pins else 0 for pin in cell.compiled_inputs}
    for pin, (code, _) in cell.compiled.items():
        if pin in pins:
            values[pins[pin]] = eval(code, {"MASK": MASK}, {"v": inputs})


def load(paths, liberty, lefs):
    cells = {}
    read_liberty(liberty, cells)
    for lef in lefs:
        read_macro_lef(lef, cells)
    prepare(cells)
    for cell in cells.values():
        cell.compiled_inputs = input_pins(cell)
    netlists = [Netlist(path, cells) for path in paths]
    for netlist in netlists:
        netlist.topological_gates()
    return netlists


def compare_endpoints(base, base_values, eco, eco_values):
    base_points = base.endpoints()
    eco_points = eco.endpoints()
    changed = {}
    for key, net in eco_points.items():
        if key not in base_points:
            changed[key] = "new"
        elif base_values.get(base_points[key], boundary_net_value(base, base_points[key])) != \
                eco_values.get(net, boundary_net_value(eco, net)):
            changed[key] = "changed"
    removed = sorted(set(base_points) - set(eco_points))
    return base_points, eco_points, changed, removed


def boundary_net_value(netlist, net, seed=1):
    if net.startswith("const:"):
        return MASK if net == "const:1" else 0
    key = netlist.boundary_key(net)
    return boundary_value(key, seed) if key else None


def unit_of(name):
    return name.split(".")[0] if "." in name else ""


# PATCH
# The base netlist is patched at the earliest nets whose function the change altered: each such
# net is driven by a copy of the revised logic, and everything behind it follows unchanged. A net
# of the revised netlist is taken from the base wherever a base net has the same simulated value,
# and copied gate by gate otherwise. A register that no such net repairs gets its input rewired.
GATING = {
    "and": ("sky130_fd_sc_hd__and2_1", "A", "B", "X"),
    "andnot": ("sky130_fd_sc_hd__and2b_1", "B", "A_N", "X"),
    "or": ("sky130_fd_sc_hd__or2_1", "A", "B", "X"),
    "ornot": ("sky130_fd_sc_hd__or2b_1", "A", "B_N", "X"),
}


def family(master):
    return re.sub(r"_\d+$", "", master)


class Patcher:
    def __init__(self, base, eco, seed, layout=None):
        self.base = base
        self.eco = eco
        self.seed = seed
        self.layout = layout
        self.base_values = simulate(base, seed)
        self.eco_values = simulate(eco, seed)
        self.layout_values = simulate(layout, seed) if layout is not None else None
        self.unpatched_values = dict(self.base_values)
        self.base_points, self.eco_points, self.changed, self.removed = compare_endpoints(
            base, self.base_values, eco, self.eco_values)
        self.base_by_value = defaultdict(list)
        for net, bits in self.base_values.items():
            if net.startswith("const:") or bits in (0, MASK) or not self.in_layout(net):
                continue
            self.base_by_value[bits].append(net)
        self.eco_by_value = set(self.eco_values.values())

    # A base net can be used only where the layout still has its driver, passed back through
    # buffers, with the same function. Repair keeps a driver's name while it rebuilds the logic
    # around it, so the function is checked by simulation of the layout's netlist: in r19 an
    # inverter kept its name and output net but took the inverted copy of its input, and a patch
    # that named it was wrong in one register.
    def in_layout(self, net):
        if self.layout is None:
            return True
        bits = self.value(self.base, self.unpatched_values, net)
        for _ in range(64):
            driver = self.base.driver.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return True
            name, pin = driver
            master, pins = self.base.instances[name]
            cell = self.base.cells[master]
            if cell.compiled and cell.functions.get(pin, "").strip("() ") in cell.compiled_inputs:
                net = pins[cell.functions[pin].strip("() ")]
                continue
            return self.same_in_layout(name, pin, bits)
        return False

    def same_in_layout(self, name, pin, bits):
        placed = self.layout.instances.get(name)
        if placed is None or family(placed[0]) != family(self.base.instances[name][0]) or pin not in placed[1]:
            return False
        return self.value(self.layout, self.layout_values, placed[1][pin]) == bits

    def value(self, netlist, values, net):
        if net not in values:
            values[net] = boundary_net_value(netlist, net, self.seed)
        return values[net]

    def fanin(self, netlist, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver and driver[0] != "port" and netlist.kind(driver[0]) == "gate":
                master, pins = netlist.instances[driver[0]]
                stack.extend(pins[pin] for pin in netlist.cells[master].compiled_inputs if pin in pins)
        return seen

    def fanout_gates(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.base.loads.get(current, []):
                if name == "port" or name in seen or self.base.kind(name) != "gate":
                    continue
                seen.add(name)
                master, pins = self.base.instances[name]
                stack.extend(net for out, net in pins.items() if out in self.base.cells[master].compiled)
        return sorted(seen, key=self.base.level.get)

    def mismatches(self, values):
        keys = []
        for key, status in self.changed.items():
            if status != "changed":
                continue
            base_net = self.base_points[key]
            eco_net = self.eco_points[key]
            if self.value(self.base, values, base_net) != self.value(self.eco, self.eco_values, eco_net):
                keys.append(key)
        return keys

    def trial(self, net, bits, gates):
        values = _Overlay(self.base_values)
        values[net] = bits

        def value(name):
            return values[name] if name in values else self.value(self.base, self.base_values, name)

        for name in gates:
            evaluate(self.base, name, value, values)
        return values

    # Replacements for a base net: a revised net as it is, or the old net gated by a revised net
    # (AND or OR, either polarity), which keeps the old driver where the change only qualifies it.
    # A replacement must flip the net in every cycle where flipping it corrects the endpoints behind
    # it, and in no cycle where only the old value is right.
    def candidates(self, net, fresh, gates, reached):
        old = self.base_values[net]
        flipped = self.trial(net, ~old & MASK, gates)
        wrong_now = wrong_flipped = 0
        for key in reached:
            expected = self.value(self.eco, self.eco_values, self.eco_points[key])
            base_net = self.base_points[key]
            wrong_now |= self.value(self.base, self.base_values, base_net) ^ expected
            wrong_flipped |= flipped[base_net] ^ expected
        need = wrong_now & ~wrong_flipped & MASK
        keep = ~wrong_now & wrong_flipped & MASK
        if not need:
            return []
        found = []
        for candidate in fresh:
            bits = self.eco_values[candidate]
            for form, value in (("net", bits), ("and", old & bits), ("andnot", old & ~bits & MASK),
                                ("or", old | bits), ("ornot", (old | ~bits) & MASK)):
                change = value ^ old
                if change & keep or not change & need:
                    continue
                cost = self.cost(candidate, set()) + (form != "net")
                found.append((-bin(change & need).count("1"), cost, form, candidate, value))
        found.sort()
        return [(form, candidate, value) for _, _, form, candidate, value in found[:8]]

    # Gates that a revised net needs beyond what the base already has.
    def cost(self, net, seen):
        if net in seen or net.startswith("const:") or self.eco.boundary_key(net) is not None:
            return 0
        seen.add(net)
        if self.eco_values.get(net) in self.base_by_value or len(seen) > 200:
            return 0
        name, pin = self.eco.driver[net]
        master, pins = self.eco.instances[name]
        cell = self.eco.cells[master]
        inputs = [pins[other] for other in cell.compiled_inputs if other in pins]
        own = 0 if cell.functions[pin].strip("() ") in cell.compiled_inputs else 1
        return own + sum(self.cost(other, seen) for other in inputs)

    def rectify(self, nets_per_round=400):
        self.substitutions = []
        touched = set()
        while True:
            wrong = self.mismatches(self.base_values)
            if not wrong:
                break
            wrong_set = set(wrong)
            cone = self.fanin(self.base, [self.base_points[key] for key in wrong])
            gated = [net for net in cone if not net.startswith("const:") and self.base.boundary_key(net) is None
                     and net in self.base.driver and net not in touched and self.in_layout(net)
                     and self.layout_driver(net)]
            stale = {net for net in gated if self.base_values[net] not in self.eco_by_value}
            frontier = []
            for net in gated:
                name = self.base.driver[net][0]
                master, pins = self.base.instances[name]
                early = not any(pins.get(pin) in stale for pin in self.base.cells[master].compiled_inputs)
                frontier.append((net not in stale or not early, self.base.level[name], net))
            frontier.sort()
            eco_cone = self.fanin(self.eco, [self.eco_points[key] for key in wrong])
            fresh = [net for net in eco_cone if self.eco_values.get(net) not in self.base_by_value
                     and not net.startswith("const:") and self.eco_values.get(net) not in (0, MASK, None)]
            best = None
            for _, _, net in frontier[:nets_per_round]:
                gates = self.fanout_gates(net)
                reached = {key for key in self.endpoints_of(gates) if key in self.eco_points and key in self.base_points}
                if not reached & wrong_set:
                    continue
                for form, candidate, bits in self.candidates(net, fresh, gates, reached):
                    values = self.trial(net, bits, gates)
                    still = self.mismatches(values)
                    if set(still) - wrong_set or self.broken_endpoints(values, gates):
                        continue
                    gain = len(wrong) - len(still)
                    if gain > 0 and (best is None or gain > best[0]):
                        best = (gain, net, form, candidate, values)
                if best:
                    break
            if best is None:
                break
            gain, net, form, candidate, values = best
            self.substitutions.append((net, form, candidate))
            touched.add(net)
            self.base_values = values.flatten()
        self.rewired = self.mismatches(self.base_values)

    def layout_driver(self, net):
        if self.layout is None:
            return True
        name, pin = self.base.driver[net]
        return self.same_in_layout(name, pin, self.value(self.base, self.unpatched_values, net))

    def endpoints_of(self, gates):
        found = set()
        for name in gates:
            master, pins = self.base.instances[name]
            for pin, net in pins.items():
                if pin not in self.base.cells[master].compiled:
                    continue
                for load, load_pin in self.base.loads.get(net, []):
                    if load == "port":
                        found.add(f"port {load_pin}")
                    elif self.base.kind(load) in ("register", "macro"):
                        label = base_name(load) if self.base.kind(load) == "register" else load
                        found.add(f"{self.base.kind(load)} {label} {load_pin}")
        return found

    def broken_endpoints(self, values, gates):
        nets = set()
        for name in gates:
            master, pins = self.base.instances[name]
            nets.update(net for pin, net in pins.items() if pin in self.base.cells[master].compiled)
        broken = []
        for net in nets:
            for name, pin in self.base.loads.get(net, []):
                if name == "port":
                    key = f"port {pin}"
                elif self.base.kind(name) in ("register", "macro"):
                    label = base_name(name) if self.base.kind(name) == "register" else name
                    key = f"{self.base.kind(name)} {label} {pin}"
                else:
                    continue
                if key in self.changed or key not in self.eco_points:
                    continue
                if values[net] != self.value(self.eco, self.eco_values, self.eco_points[key]):
                    broken.append(key)
        return broken

    # Copies of revised gates, with their inputs taken from the base where a base net carries the
    # same value and lies outside every substituted net's fan-out.
    def build(self):
        self.original = simulate(self.base, self.seed)
        self.gates = {}
        self.nets = {}
        self.count = 0
        targets = []

        # Substitutions are built in base order. The logic of one may read base nets behind an
        # earlier one, with their values after the patch, but nothing behind itself or a later one,
        # so that no loop can form.
        order = sorted(self.substitutions, key=lambda item: self.base.level[self.base.driver[item[0]][0]])
        behind = []
        for net, _, _ in order:
            nets = {net}
            for name in self.fanout_gates(net):
                master, pins = self.base.instances[name]
                nets.update(n for pin, n in pins.items() if pin in self.base.cells[master].compiled)
            behind.append(nets)
        for index, (net, form, candidate) in enumerate(order):
            blocked = set().union(*behind[index:])
            self.reuse = defaultdict(list)
            for base_net, bits in self.base_values.items():
                if base_net.startswith("const:") or bits in (0, MASK) or base_net in blocked:
                    continue
                if base_net in self.base.driver and self.in_layout(base_net):
                    self.reuse[bits].append(base_net)
            self.nets = {eco_net: reference for eco_net, reference in self.nets.items()
                         if not reference.startswith("base ") or reference.split()[1] not in blocked}
            if form == "net":
                targets.append(("drive", net, self.implement(candidate)))
                continue
            master, old_pin, other_pin, output_pin = GATING[form]
            self.count += 1
            unit = unit_of(self.base.driver[net][0])
            prefix = f"{unit}." if unit else ""
            gate = f"{prefix}eco_{self.count}"
            output = f"new {prefix}eco_net_{self.count}"
            connections = {old_pin: f"old {net}", other_pin: self.implement(candidate), output_pin: output}
            self.gates[gate] = (master, connections, f"gating of {net}")
            targets.append(("drive", net, output))

        for key in self.rewired:
            targets.append(("rewire", key, self.implement(self.eco_points[key])))
        for key, status in sorted(self.changed.items()):
            if status == "new":
                targets.append(("new", key, self.implement(self.eco_points[key])))
        self.targets = targets

    def implement(self, net):
        if net in self.nets:
            return self.nets[net]
        if net.startswith("const:"):
            return net
        key = self.eco.boundary_key(net)
        if key is not None:
            kind = key.split()[0]
            if kind == "register":
                name = key.split()[1]
                base_register = self.base_register(name)
                if base_register is None:
                    reference = f"register {self.eco_register(name)} {key.split()[2]}"
                else:
                    reference = self.base_reference(self.base.instances[base_register][1][key.split()[2]])
            elif kind == "port":
                reference = f"port {net}"
            elif kind == "macro":
                reference = self.base_reference(self.base.instances[key.split()[1]][1][key.split()[2]])
            else:
                sys.exit(f"revised netlist: {key} has no driver")
            self.nets[net] = reference
            return reference
        bits = self.eco_values[net]
        matches = self.reuse.get(bits)
        if matches:
            unit = unit_of(self.eco.driver[net][0])
            matches = sorted(matches, key=lambda candidate: (unit_of(candidate) != unit,
                                                             self.base.level.get(self.base.driver[candidate][0], -1)))
            self.nets[net] = self.base_reference(matches[0], matches[1:])
            return self.nets[net]
        name, pin = self.eco.driver[net]
        master, pins = self.eco.instances[name]
        cell = self.eco.cells[master]
        if len(cell.compiled) == 1 and cell.functions[pin].strip("() ") in cell.compiled_inputs:
            reference = self.implement(pins[cell.functions[pin].strip("() ")])
            self.nets[net] = reference
            return reference
        self.count += 1
        unit = unit_of(name)
        prefix = f"{unit}." if unit else ""
        gate = f"{prefix}eco_{self.count}"
        output = f"new {prefix}eco_net_{self.count}"
        self.nets[net] = output
        connections = {pin: self.implement(pins[pin]) for pin in cell.compiled_inputs if pin in pins}
        connections[pin] = output
        self.gates[gate] = (master, connections, name)
        return output

    # A base net is named with its driver, and after it every other base net of the same value,
    # since placement repair may have removed or rebuilt the first. Buffers are passed back through.
    def base_reference(self, net, others=()):
        choices = []
        for candidate in [net, *others]:
            while True:
                driver = self.base.driver.get(candidate)
                if driver is None:
                    sys.exit(f"base netlist: {candidate} has no driver")
                if driver[0] == "port":
                    break
                master, pins = self.base.instances[driver[0]]
                cell = self.base.cells[master]
                if cell.compiled and cell.functions.get(driver[1], "").strip("() ") in cell.compiled_inputs:
                    candidate = pins[cell.functions[driver[1]].strip("() ")]
                    continue
                break
            if driver[0] == "port":
                return f"port {candidate}"
            choice = f"{candidate} {driver[0]} {driver[1]}"
            if choice not in choices:
                choices.append(choice)
        return "base " + " ".join(choices[:6])

    def base_register(self, name):
        for instance in self.base.instances:
            if base_name(instance) == name and self.base.kind(instance) == "register":
                return instance
        return None

    def eco_register(self, name):
        for instance in self.eco.instances:
            if base_name(instance) == name and self.eco.kind(instance) == "register":
                return instance
        sys.exit(f"revised netlist: no register {name}")

    # The patched base, simulated again: every endpoint must match the revised netlist.
    def verify(self):
        values = dict(self.original)

        def value(reference):
            kind, rest = reference.split(" ", 1)
            if reference.startswith("const:"):
                return MASK if reference == "const:1" else 0
            if kind == "base":
                return values.setdefault(rest.split()[0], boundary_net_value(self.base, rest.split()[0], self.seed))
            if kind == "port":
                return boundary_value(f"port {rest}", self.seed)
            if kind == "register":
                name, pin = rest.split()
                return boundary_value(f"register {base_name(name)} {pin}", self.seed)
            if kind == "old":
                return self.original[rest]
            return new_values[rest]

        new_values = {}
        order = list(self.gates)
        order.sort(key=lambda gate: int(gate.rsplit("_", 1)[1]))
        pending = list(reversed(order))
        done = set()
        finished = []
        for _ in range(len(order) + 1):
            for gate in list(pending):
                master, connections, _ = self.gates[gate]
                cell = self.eco.cells[master]
                sources = [ref for pin, ref in connections.items() if pin in cell.compiled_inputs]
                if any(ref.startswith("new ") and ref[4:] not in new_values for ref in sources):
                    continue
                inputs = {pin: value(connections[pin]) for pin in cell.compiled_inputs if pin in connections}
                for pin, (code, _) in cell.compiled.items():
                    new_values[connections[pin][4:]] = eval(code, {"MASK": MASK}, {"v": inputs})
                pending.remove(gate)
                done.add(gate)
                finished.append(gate)
        if pending:
            return [f"gates without a value: {' '.join(pending[:5])}"]
        order = finished

        # New gates and patched base nets, again until nothing changes: one round more than there
        # are substitutions, since their logic has no loop.
        driven = {}
        for _ in range(len(self.substitutions) + 2):
            previous = dict(driven)
            for action, target, reference in self.targets:
                if action == "drive":
                    driven[target] = value(reference)
            for net in driven:
                values[net] = driven[net]
            for name in self.base.order:
                master, pins = self.base.instances[name]
                outputs = [pins[pin] for pin in self.base.cells[master].compiled if pin in pins]
                if any(net in driven for net in outputs):
                    continue
                evaluate(self.base, name,
                         lambda net: values.setdefault(net, boundary_net_value(self.base, net, self.seed)), values)
            for gate in order:
                master, connections, _ = self.gates[gate]
                cell = self.eco.cells[master]
                inputs = {pin: value(connections[pin]) for pin in cell.compiled_inputs if pin in connections}
                for pin, (code, _) in cell.compiled.items():
                    new_values[connections[pin][4:]] = eval(code, {"MASK": MASK}, {"v": inputs})
            if driven == previous:
                break
        else:
            return ["the substituted logic does not settle"]
        problems = []
        rewired = {target: reference for action, target, reference in self.targets if action in ("rewire", "new")}
        for key, eco_net in self.eco_points.items():
            expected = self.value(self.eco, self.eco_values, eco_net)
            if key in rewired:
                got = value(rewired[key])
            elif key in self.base_points:
                got = values.get(self.base_points[key], boundary_net_value(self.base, self.base_points[key], self.seed))
            else:
                problems.append(f"{key}: not built")
                continue
            if got != expected:
                problems.append(f"{key}: differs after the patch")
        return problems


def write_patch(patcher, path):
    eco = patcher.eco
    with open(path, "w") as out:
        out.write("set eco_registers {\n")
        for name in sorted({key.split()[1] for key, status in patcher.changed.items()
                            if status == "new" and key.startswith("register ")}):
                instance = patcher.eco_register(name)
                master, pins = eco.instances[instance]
                out.write(f"    {{{{{instance}}} {master} {{{unit_of(instance)}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate, (master, connections, source) in patcher.gates.items():
            pins = " ".join(f"{pin} {{{reference}}}" for pin, reference in sorted(connections.items()))
            out.write(f"    {{{{{gate}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for action, target, reference in patcher.targets:
            if action == "drive":
                driver = patcher.base.driver[target]
                out.write(f"    {{drive {{base {target} {driver[0]} {driver[1]}}} {{{reference}}}}}\n")
            else:
                kind, name, pin = target.split()
                instance = patcher.eco_register(name) if action == "new" else patcher.base_register(name)
                out.write(f"    {{{action} {{{kind} {instance} {pin}}} {{{reference}}}}}\n")
        out.write("}\n")


def report(patcher, out):
    changed = sorted(key for key, status in patcher.changed.items() if status == "changed")
    new = sorted(key for key, status in patcher.changed.items() if status == "new")
    registers = sorted({key.split()[1] for key in changed + new if key.startswith("register ")})
    print(f"endpoints: {len(patcher.eco_points)} revised, {len(patcher.base_points)} base", file=out)
    print(f"changed endpoints: {len(changed)}, new endpoints: {len(new)}, removed endpoints: {len(patcher.removed)}",
          file=out)
    for key in new:
        print(f"  new {key}", file=out)
    for key in changed:
        print(f"  changed {key}", file=out)
    for key in patcher.removed:
        print(f"  removed {key}", file=out)
    print(f"registers with a new or changed cone: {len(registers)}", file=out)
    print(f"substituted nets: {len(patcher.substitutions)}", file=out)
    for net, form, candidate in patcher.substitutions:
        print(f"  {net} <- {form} {candidate} ({patcher.eco.driver[candidate][0]})", file=out)
    print(f"rewired register inputs: {len(patcher.rewired)}", file=out)
    for key in patcher.rewired:
        print(f"  {key}", file=out)
    print(f"new gates: {len(patcher.gates)}", file=out)
    for gate, (master, connections, source) in patcher.gates.items():
        print(f"  {gate} {master} (from {source})", file=out)


# CHECK
# A routed netlist against the revised synthesis: every register, macro and output port must see
# the same values. Scan and test inputs are held in functional mode in both netlists, since
# test_mode is a port of the RTL too and its reset bypass is in the synthesized netlist.
def held_inputs(netlist):
    held = {"scan_en": 0, "test_mode": 0}
    return {net: (MASK if level else 0) for net, level in held.items() if net in netlist.ports}


def check(arguments):
    layout, eco = load([arguments.netlist, arguments.revised], arguments.liberty, arguments.lef)
    layout_values = simulate(layout, arguments.seed, held_inputs(layout))
    eco_values = simulate(eco, arguments.seed, held_inputs(eco))
    layout_points = layout.endpoints()
    eco_points = eco.endpoints()
    problems = []
    for key, net in sorted(eco_points.items()):
        if key.endswith(" SCD") or key.endswith(" SCE"):
            continue
        if key not in layout_points:
            problems.append(f"{key}: missing")
            continue
        expected = eco_values.get(net, boundary_net_value(eco, net, arguments.seed))
        got = layout_values.get(layout_points[key], boundary_net_value(layout, layout_points[key], arguments.seed))
        if got != expected:
            problems.append(f"{key}: differs")

    # The clock tree clones clock gates as NAME_1, NAME_2 and so on, and every copy must see the
    # inputs of the revised netlist's NAME.
    copies = 0
    extra = sorted(key for key in layout_points if key not in eco_points and " spare_" not in key
                   and not key.endswith((" SCD", " SCE")))
    for key in extra:
        match = re.match(r"(register \S+)_\d+( \S+)$", key)
        original = match.group(1) + match.group(2) if match else None
        if original not in eco_points:
            problems.append(f"{key}: not in the revised netlist")
            continue
        copies += 1
        expected = eco_values.get(eco_points[original], boundary_net_value(eco, eco_points[original], arguments.seed))
        got = layout_values.get(layout_points[key], boundary_net_value(layout, layout_points[key], arguments.seed))
        if got != expected:
            problems.append(f"{key}: differs from {original}")
    print(f"compared {len(eco_points)} endpoints of {arguments.netlist} with {arguments.revised}, "
          f"and {copies} copies of them, {WIDTH} random cycles")

    # Every missing endpoint is listed, and then the first of the rest.
    missing = [problem for problem in problems if problem.endswith(": missing")]
    others = [problem for problem in problems if not problem.endswith(": missing")]
    for problem in missing + others[:40]:
        print(f"DIFFERS {problem}")
    if problems:
        print(f"netlist check: FAIL ({len(problems)} endpoints)")
        sys.exit(1)
    print("netlist check: PASS")


def patch(arguments):
    paths = [arguments.base, arguments.revised] + ([arguments.layout] if arguments.layout else [])
    base, eco, *layout = load(paths, arguments.liberty, arguments.lef)
    layout = layout[0] if layout else None
    patcher = Patcher(base, eco, arguments.seed, layout)
    patcher.rectify()
    patcher.build()
    problems = patcher.verify()
    with open(arguments.report, "w") as out:
        report(patcher, out)
        for problem in problems:
            print(f"PATCH ERROR {problem}", file=out)
    print(open(arguments.report).read(), end="")
    if problems:
        sys.exit(f"patch: {len(problems)} endpoints differ after the patch")
    write_patch(patcher, arguments.out)


def main():
    parser = argparse.ArgumentParser(description="Netlist difference for the late change.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("patch", help="the patch that turns the base netlist into the revised one")
    build.add_argument("--base", required=True)
    build.add_argument("--revised", required=True)
    build.add_argument("--layout", help="netlist of the base layout, whose cells the patch may use")
    build.add_argument("--out", required=True)
    build.add_argument("--report", required=True)
    build.set_defaults(run=patch)
    compare = commands.add_parser("check", help="compare a layout netlist with the revised synthesis")
    compare.add_argument("--netlist", required=True)
    compare.add_argument("--revised", required=True)
    compare.set_defaults(run=check)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
