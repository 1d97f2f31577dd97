#!/usr/bin/env python3
"""Clock leaves that hold spare scan flops, in a placed or routed DEF.

A clock leaf is a net that reaches the CLK pin of at least one spare flop (a component named
spare_* whose master is a scan flop). For each such leaf the report counts the spare flops and the
other sinks, and names the leaves that clock spare flops only: a register that a later change in
metal builds on such a leaf shares its clock with no register of its unit. The report is a table;
it has no bound, and it stops when it cannot read its input or finds no spare flop.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

SPARE_FLOP = re.compile(r"__sdf\w+_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="also write the table here")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print(f"spare leaves: cannot run: no DEF {arguments.def_file}", file=sys.stderr)
        return 2
    design = read_def(arguments.def_file)
    components = design["components"]
    declared = design.get("declared", {})
    for section in ("components", "nets"):
        if not design[section] or declared.get(section.upper()) != len(design[section]):
            print(f"spare leaves: cannot run: {arguments.def_file} declares {declared.get(section.upper())} "
                  f"{section} and {len(design[section])} were read", file=sys.stderr)
            return 2

    spares = {name for name, component in components.items()
              if name.startswith("spare_") and SPARE_FLOP.search(component["master"])}
    if not spares:
        print(f"spare leaves: cannot run: no spare flop in {arguments.def_file}", file=sys.stderr)
        return 2

    lines = []
    leaves = []
    on_leaf = set()
    for net, connections in sorted(design["nets"].items()):
        sinks = [(cell, pin) for cell, pin in connections if cell != "PIN" and pin == "CLK"]
        spare_sinks = sorted(cell for cell, _ in sinks if cell in spares)
        if not spare_sinks:
            continue
        on_leaf.update(spare_sinks)
        others = [cell for cell, _ in sinks if cell not in spares]
        leaves.append((net, spare_sinks, others))
    only = [leaf for leaf in leaves if not leaf[2]]
    lines.append(f"spare flops {len(spares)}, on a clock leaf {len(on_leaf)}")
    lines.append(f"leaves with spare flops {len(leaves)}, with spare flops only {len(only)}")
    for net, spare_sinks, others in leaves:
        kind = "spares only" if not others else f"{len(others)} other sinks"
        lines.append(f"leaf {net}: {len(spare_sinks)} spare flops, {kind} ({' '.join(spare_sinks)})")
    unclocked = sorted(spares - on_leaf)
    if unclocked:
        lines.append(f"spare flops on no clock net {len(unclocked)}: {' '.join(unclocked)}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
