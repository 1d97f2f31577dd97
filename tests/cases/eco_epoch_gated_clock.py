#!/usr/bin/env python3
import re
import sys

# Moves the clock pin of engine 0's nb_epoch_q in a routed netlist onto the output of the engine's
# state gate, which runs only while the engine is busy.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)


def only(name, test):
    found = [match for match in instance.finditer(text) if test(match.group(2))]
    if len(found) != 1:
        sys.exit(f"{source}: {name} found {len(found)} times, not once")
    return found[0]


gate = only("state gate of engine 0", lambda name: name == "g_engine[0].u_engine.u_state_gate.u_cell")
gated_clock = re.search(r"\.GCLK\(([^()]*)\)", gate.group(3))
flop = only("nb_epoch_q of engine 0", lambda name: name.split("$")[0] == "g_engine[0].u_engine.nb_epoch_q")
clock = re.search(r"\.CLK\(([^()]*)\)", flop.group(3))
if gated_clock is None or clock is None:
    sys.exit(f"{source}: no GCLK on the state gate or no CLK on nb_epoch_q")

start = flop.start(3) + clock.start(1)
end = flop.start(3) + clock.end(1)
open(target, "w").write(text[:start] + gated_clock.group(1) + text[end:])
print(f"moved CLK of {flop.group(2)} from {clock.group(1).strip()} to {gated_clock.group(1).strip()}")
