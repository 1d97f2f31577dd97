#!/usr/bin/env python3
import re
import sys

# Ties the enable of the first copy of a clock gate high in a routed netlist, so that the copy no
# longer follows the gate it was cloned from.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
clone = re.compile(r"(sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+_\d+|[A-Za-z_][\w$.]*_\d+)\s*\(\s*\.GATE\()([^)]*)\)")
match = clone.search(text)
if match is None:
    sys.exit(f"{source}: no copy of a clock gate")
open(target, "w").write(text[:match.start()] + match.group(1) + "1'b1)" + text[match.end():])
print(f"tied GATE of {match.group(2).lstrip(chr(92))} (was {match.group(3)})")
