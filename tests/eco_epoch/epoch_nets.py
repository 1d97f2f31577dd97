#!/usr/bin/env python3
import argparse
import os
import re
import sys
from itertools import permutations

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_netlist  # noqa: E402

ENGINE = "g_engine[0].u_engine."
SEALER = "u_sealer."

# Registers of engine 0 whose inputs, cut at the forced nets, must come from engine 0 alone.
CONTROL = ["nb_valid", "load_q", "nb_node_q", "nb_epoch_q", "round_next[0]", "round_next[1]", "round_next[2]",
           "round_next[3]"]
OBSERVED = {"nb_epoch_q": "nb_epoch_q", "nb_valid": "nb_valid", "load_q": "load_q", "round0": "round[0]",
            "round1": "round[1]", "round2": "round[2]", "round3": "round[3]"}

# Truth tables over three variables: select, data and the register's own output.
SELECT, DATA, OWN = 0xF0, 0xCC, 0xAA
TABLE_MASK = 0xFF
CANDIDATE_DEPTH = 3
CONE_DEPTH = 8


def fail(message):
    sys.exit(f"epoch nets: {message}")


class Finder:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {}
        for name in netlist.instances:
            if netlist.kind(name) == "register":
                self.registers.setdefault(eco_netlist.base_name(name), []).append(name)

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            fail(f"register {name} found {len(found)} times, not once")
        return found[0]

    def pin(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        if net is None or net.startswith("const:"):
            fail(f"{instance} has no net on {pin}")
        return net

    def gate(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
            return None
        return driver[0]

    # A one-input gate is a buffer (0b01) or an inverter (0b10) on this table.
    def single(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        if len(cell.compiled_inputs) != 1 or len(cell.compiled) != 1:
            return None
        (code, inputs), = cell.compiled.values()
        table = eval(code, {"MASK": 0b11}, {"v": {inputs[0]: 0b01}})
        if table not in (0b01, 0b10):
            return None
        return pins[inputs[0]], table == 0b10

    def root(self, net):
        inverted = False
        while True:
            instance = self.gate(net)
            step = self.single(instance) if instance else None
            if step is None:
                return net, inverted
            net, flip = step
            inverted ^= flip

    def inputs(self, instance):
        master, pins = self.netlist.instances[instance]
        return [pins[pin] for pin in self.netlist.cells[master].compiled_inputs if pin in pins]

    # Roots of the nets near a register input, with buffers and inverters not counted as levels.
    def candidates(self, net):
        found = set()
        front = [net]
        for _ in range(CANDIDATE_DEPTH):
            following = []
            for each in front:
                start, _ = self.root(each)
                found.add(start)
                instance = self.gate(start)
                if instance:
                    following.extend(self.inputs(instance))
            front = following
        for each in front:
            found.add(self.root(each)[0])
        return found

    # Truth table of a net over the given cut nets, or None where its cone leaves the cut.
    def table(self, net, cut, depth=0, memo=None):
        memo = {} if memo is None else memo
        if net in cut:
            return cut[net]
        if net in ("const:0", "const:1"):
            return TABLE_MASK if net == "const:1" else 0
        if net in memo:
            return memo[net]
        instance = self.gate(net)
        if instance is None or depth > CONE_DEPTH:
            return None
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        values = {}
        for pin in cell.compiled_inputs:
            value = self.table(pins[pin], cut, depth + 1, memo) if pin in pins else 0
            if value is None:
                return None
            values[pin] = value
        for pin, (code, _) in cell.compiled.items():
            if pins.get(pin) == net:
                memo[net] = eval(code, {"MASK": TABLE_MASK}, {"v": values})
                return memo[net]
        return None

    # A register with a load enable has D = enable ? data : Q, with either polarity of the cut nets.
    def load_mux(self, name):
        instance = self.register(name)
        own = self.pin(instance, "Q")
        d = self.pin(instance, "D")
        matches = []
        for select, data in permutations(sorted(self.candidates(d) - {own}), 2):
            table = self.table(d, {select: SELECT, data: DATA, own: OWN})
            if table is None:
                continue
            for select_inverted in (False, True):
                for data_inverted in (False, True):
                    s = SELECT ^ TABLE_MASK if select_inverted else SELECT
                    v = DATA ^ TABLE_MASK if data_inverted else DATA
                    if table == ((s & v) | (~s & OWN)) & TABLE_MASK:
                        matches.append(((select, select_inverted), (data, data_inverted)))
        if len(matches) != 1:
            fail(f"{name}: {len(matches)} load enables and data inputs found, not one: {matches}")
        return matches[0]

    # Registers reached from a net's input cone, going through every gate and stopping at the cut.
    def cone_registers(self, net, cut):
        reached, seen, stack = set(), set(), [net]
        while stack:
            each = stack.pop()
            if each in seen or each in cut or each.startswith("const:"):
                continue
            seen.add(each)
            driver = self.netlist.driver.get(each)
            if driver is None:
                reached.add(f"undriven {each}")
            elif driver[0] == "port":
                reached.add(f"port {each}")
            elif self.netlist.kind(driver[0]) == "gate":
                stack.extend(self.inputs(driver[0]))
            else:
                reached.add(eco_netlist.base_name(driver[0]))
        return reached, seen


def reference(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist, = eco_netlist.load([arguments.netlist], arguments.liberty, arguments.lef)
    finder = Finder(netlist)

    # ENGINE 0 INPUTS
    # nb_write, nb_node and nb_epoch are dispatch logic with no name of their own in the netlist. They
    # are the load enable and the data inputs of nb_node_q and nb_epoch_q, and every load-enabled
    # register of the next-block register must agree on the enable.
    write, node = finder.load_mux(ENGINE + "nb_node_q")
    write_epoch, epoch = finder.load_mux(ENGINE + "nb_epoch_q")
    for name in ("nb_chain_q", "nb_last_q"):
        other, _ = finder.load_mux(ENGINE + name)
        if other != write:
            fail(f"{name} loads on {other}, nb_node_q on {write}")
    if write_epoch != write:
        fail(f"nb_epoch_q loads on {write_epoch}, nb_node_q on {write}")

    hold_nodes = (finder.pin(finder.register(SEALER + "hold_nodes_q"), "Q"), False)
    hold_epoch = (finder.pin(finder.register(SEALER + "epoch_q"), "Q"), False)
    forced = {"nb_write": write, "nb_node": node, "nb_epoch": epoch, "hold_nodes": hold_nodes,
              "hold_epoch": hold_epoch}
    nets = [net for net, _ in forced.values()]
    if len(set(nets)) != len(nets):
        fail(f"two inputs share a net: {forced}")

    # CUT CHECK
    # With the five nets forced, the control registers of engine 0 must see nothing else outside
    # engine 0, so that no copy of the dispatch or sealer logic goes round the forced nets.
    cut = set(nets)
    for name in CONTROL:
        instance = finder.register(ENGINE + name)
        reached, _ = finder.cone_registers(finder.pin(instance, "D"), cut)
        outside = sorted(each for each in reached if not each.startswith(ENGINE))
        if outside:
            fail(f"{name} D reaches {', '.join(outside[:5])} around the forced nets")
    load_instance = finder.register(ENGINE + "load_q")
    _, seen = finder.cone_registers(finder.pin(load_instance, "D"), set())
    for signal, (net, _) in forced.items():
        if net not in seen:
            fail(f"{signal} ({net}) does not reach load_q")

    # FORCE LIST
    source = os.path.relpath(os.path.abspath(__file__))
    lines = [f"// Written by {source} from {arguments.netlist}.", "", "task force_engine_inputs;"]
    for signal, (net, inverted) in forced.items():
        lines.append(f"  force {reference(net)} = {'!' if inverted else ''}{signal};")
    lines += ["endtask", ""]
    for signal, name in OBSERVED.items():
        net = finder.pin(finder.register(ENGINE + name), "Q")
        lines.append(f"assign {signal} = {reference(net)};")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    for signal, (net, inverted) in forced.items():
        print(f"{signal:<11} {'!' if inverted else ' '}{net}")
    for signal, name in OBSERVED.items():
        print(f"{signal:<11}  {finder.pin(finder.register(ENGINE + name), 'Q')}")


if __name__ == "__main__":
    main()
