#!/usr/bin/env python3
import argparse
import re
import sys

# Flip-flop cells and their forms with an enable
# A synchronous reset behind a gate acts only on a gated edge, so those flops become $sdffce, whose reset waits
# for the enable.
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffce", "$dffsr": "$dffsre"}
HAS_ENABLE = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}


def parse_cells(lines):
    """Returns (start, end, type, name, params, ports) for each cell, with line numbers of its body."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell\s+(\S+)\s+(\S+)\s*$", lines[index])
        if not match:
            index += 1
            continue
        start = index
        params = {}
        ports = {}
        index += 1
        while not re.match(r"\s*end\s*$", lines[index]):
            words = lines[index].split(None, 2)
            if words[0] == "parameter":
                params[words[1]] = words[2].strip()
            elif words[0] == "connect":
                ports[words[1]] = words[2].strip()
            index += 1
        cells.append((start, index, match.group(1), match.group(2), params, ports))
        index += 1
    return cells


def is_high(params, name):
    """True for a polarity parameter of 1, written as 1 or as 1'1."""
    return params.get(name, "1").split("'")[-1].lstrip("0") == "1"


def write_cell(kind, name, params, ports):
    text = [f"  cell {kind} {name}\n"]
    text += [f"    parameter {key} {value}\n" for key, value in params.items()]
    text += [f"    connect {key} {value}\n" for key, value in ports.items()]
    text.append("  end\n")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--gate", default="\\mie_clock_gate")
    args = parser.parse_args()

    lines = open(args.source).readlines()
    cells = parse_cells(lines)
    gates = {ports["\\gclk"]: (name, ports) for start, end, kind, name, params, ports in cells if kind == args.gate}
    others = sorted({kind for start, end, kind, name, params, ports in cells
                     if "clock_gate" in kind and kind != args.gate})
    if others:
        sys.exit(f"{args.source}: clock gate cells of another type: {' '.join(others)}")

    # A design without gates is copied unchanged
    if not gates:
        open(args.target, "w").write("".join(lines))
        print(f"{args.source}: no clock gates, copied unchanged")
        return

    # The new wires and cells go into one module, so every gate must be in it. The reader flattens the design.
    modules = [index for index, line in enumerate(lines) if line.startswith("module ")]
    gate_lines = [start for start, end, kind, name, params, ports in cells if kind == args.gate]
    gate_modules = {max(index for index in modules if index < start) for start in gate_lines}
    if len(gate_modules) != 1:
        sys.exit(f"{args.source}: clock gates in {len(gate_modules)} modules")

    # Each gate becomes an OR of its enable and test enable, and every flop on its output clocks on
    # the gate's clock with that OR as its enable.
    replaced = {}
    added_wires = []
    added_cells = []
    enable_of = {}
    for number, (gated_clock, (name, ports)) in enumerate(sorted(gates.items())):
        enable = f"\\gate_enable${number}"
        added_wires.append(f"  wire {enable}\n")
        added_cells += write_cell("$or", f"\\gate_enable_or${number}",
                                  {"\\A_SIGNED": "0", "\\B_SIGNED": "0", "\\A_WIDTH": "1", "\\B_WIDTH": "1",
                                   "\\Y_WIDTH": "1"},
                                  {"\\A": ports["\\en"], "\\B": ports["\\test_en"], "\\Y": enable})
        enable_of[gated_clock] = (enable, ports["\\clk"])
    flops = 0
    for start, end, kind, name, params, ports in cells:
        if kind == args.gate:
            # The gate's attributes go with it, or they would fall to the next object
            first = start
            while first > 0 and lines[first - 1].lstrip().startswith("attribute "):
                first -= 1
            replaced[first] = (end, [])
            continue
        gated = [port for port, signal in ports.items() if signal in enable_of]
        if not gated:
            continue
        if gated != ["\\CLK"] or kind not in ENABLED and kind not in HAS_ENABLE:
            sys.exit(f"{args.source}: {kind} {name} takes a gated clock on {' '.join(gated)}")
        if not is_high(params, "\\CLK_POLARITY"):
            sys.exit(f"{args.source}: {kind} {name} takes the falling edge of a gated clock")
        enable, clock = enable_of[ports["\\CLK"]]
        ports["\\CLK"] = clock
        if kind in HAS_ENABLE:
            if not is_high(params, "\\EN_POLARITY"):
                sys.exit(f"{args.source}: {kind} {name} has a low enable")
            own = ports["\\EN"]

            # The reset of $sdffe does not wait for its own enable, but it does wait for the gate
            if kind == "$sdffe":
                if not is_high(params, "\\SRST_POLARITY"):
                    sys.exit(f"{args.source}: {kind} {name} has a low reset")
                either = f"\\gate_enable_reset${flops}"
                added_wires.append(f"  wire {either}\n")
                added_cells += write_cell("$or", f"\\gate_enable_reset_cell${flops}",
                                          {"\\A_SIGNED": "0", "\\B_SIGNED": "0", "\\A_WIDTH": "1",
                                           "\\B_WIDTH": "1", "\\Y_WIDTH": "1"},
                                          {"\\A": own, "\\B": ports["\\SRST"], "\\Y": either})
                own = either
                kind = "$sdffce"

            both = f"\\gate_enable_and${flops}"
            added_wires.append(f"  wire {both}\n")
            added_cells += write_cell("$and", f"\\gate_enable_and_cell${flops}",
                                      {"\\A_SIGNED": "0", "\\B_SIGNED": "0", "\\A_WIDTH": "1", "\\B_WIDTH": "1",
                                       "\\Y_WIDTH": "1"},
                                      {"\\A": own, "\\B": enable, "\\Y": both})
            ports["\\EN"] = both
        else:
            kind = ENABLED[kind]
            params["\\EN_POLARITY"] = "1"
            ports["\\EN"] = enable
        replaced[start] = (end, write_cell(kind, name, params, ports))
        flops += 1

    # New wires go first in the module of the gates, because a connection must follow its wire
    module_line = gate_modules.pop()
    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            end, text = replaced[index]
            output += text
            index = end + 1
            continue
        if index > module_line and re.match(r"end\s*$", lines[index]) and added_cells:
            output += added_cells
            added_cells = []
        output.append(lines[index])
        if index == module_line:
            output += added_wires
        index += 1
    text = "".join(output)

    # No connection to a gated clock may be left behind
    connections = "".join(line for line in output if line.split(None, 1)[:1] == ["connect"])
    for gated_clock in enable_of:
        if re.search(r"(?<![\w$\\.\[\]])" + re.escape(gated_clock) + r"(?![\w$.\[])", connections):
            sys.exit(f"{args.source}: {gated_clock} is still connected after the gates were replaced")
    open(args.target, "w").write(text)
    print(f"{args.source}: {len(gates)} clock gates replaced by enables on {flops} flip-flop cells")


if __name__ == "__main__":
    main()
