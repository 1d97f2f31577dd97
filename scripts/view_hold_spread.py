#!/usr/bin/env python3
"""Hold arcs of the hand-off timing model against the routed block, by the registers each input reaches.

Reads the views check's flat and model logs of one corner in the functional mode (the port slacks
that check_views.py compares), takes the inputs whose model hold slack departs most from the routed
block's, and times each again on the hand-off netlist, parasitics and standalone constraints: for
each input edge, every register that the input reaches, the routed slack (the worst over them) and
the slack that pairs the earliest arrival at any of them with the latest required time at any of
them. The report is a table with no bound; it stops when a log, a view or a timing report cannot be
read.
"""
import argparse
import os
import re
import subprocess
import sys

PORT_LINE = re.compile(r"^port (\S+) (\S+) (\S+)$")
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)")
CLOCK_AND_ASYNC = {"clk", "hclk", "rst_n", "hresetn", "brownout_warn"}


class CannotRun(Exception):
    pass


def port_slacks(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no log {path}")
    slacks = {}
    for line in open(path):
        match = PORT_LINE.match(line.strip())
        if match:
            try:
                slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            except ValueError as error:
                raise CannotRun(f"{path}: unparsed port line {line.strip()}") from error
    if not slacks:
        raise CannotRun(f"{path}: no port slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the revision's hand-off folder")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=6)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    check = os.path.join(arguments.views, "check")
    flat = port_slacks(os.path.join(check, f"flat_func_{arguments.corner}.log"))
    model = port_slacks(os.path.join(check, f"model_func_{arguments.corner}.log"))
    departures = []
    for port, (_, flat_hold) in flat.items():
        if port in CLOCK_AND_ASYNC or port not in model:
            continue
        model_hold = model[port][1]
        if abs(flat_hold) > 1e5 or abs(model_hold) > 1e5:
            continue
        departures.append((abs(flat_hold - model_hold), port, flat_hold, model_hold))
    departures.sort(reverse=True)
    chosen = departures[:arguments.count]
    if not chosen:
        raise CannotRun("no input with a hold arc in both logs")

    views = arguments.views
    netlist = os.path.join(views, "mie.v")
    spef = os.path.join(views, f"mie_{arguments.corner}.spef")
    sdc = os.path.join(views, f"mie_func_{arguments.corner}.sdc")
    liberty = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib",
                           f"sky130_fd_sc_hd__{arguments.corner}.lib")
    for path in [netlist, spef, sdc, liberty] + arguments.macro_libs:
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    os.makedirs(arguments.out, exist_ok=True)
    script = os.path.join(arguments.out, f"hold_spread_{arguments.corner}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {liberty}\n")
        for lib in arguments.macro_libs:
            handle.write(f"read_liberty {lib}\n")
        handle.write(f"read_verilog {netlist}\nlink_design mie\nread_spef {spef}\nread_sdc {sdc}\n")
        for _, port, _, _ in chosen:
            for edge in ("rise", "fall"):
                handle.write(f'puts "=== {port} {edge}"\n')
                handle.write(f"report_checks -{edge}_from [get_ports {{{port}}}] -path_delay min "
                             "-group_path_count 1000 -endpoint_path_count 1 -format end -digits 4\n")
        handle.write('puts "=== done"\n')
    run = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True)
    with open(os.path.join(arguments.out, f"hold_spread_{arguments.corner}.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "=== done" not in run.stdout:
        raise CannotRun(f"the static timer stopped (exit {run.returncode})")

    ends = {}
    current = None
    for line in run.stdout.splitlines():
        if line.startswith("=== "):
            current = tuple(line[4:].rsplit(" ", 1))
            ends[current] = []
            continue
        match = END_LINE.match(line)
        if current and match:
            ends[current].append((match.group(1), float(match.group(2)), float(match.group(3)),
                                  float(match.group(4))))

    lines = [f"Hold at {arguments.corner}, func mode, ns. routed: the block's worst slack over the registers "
             "the input reaches; pairing: earliest arrival at any of them against the latest required "
             "time at any of them; model: the Liberty view's slack in the views check."]
    lines.append(f"{'input':18} {'edge':4} {'regs':>4} {'routed':>8} {'pairing':>8} {'model':>8} "
                 f"{'model-routed ps':>15}")
    for _, port, flat_hold, model_hold in chosen:
        rows = []
        for edge in ("rise", "fall"):
            found = ends.get((port, edge), [])
            if not found:
                rows.append((edge, 0, None, None))
                continue
            routed = min(end[3] for end in found)
            pairing = min(end[2] for end in found) - max(end[1] for end in found)
            rows.append((edge, len(found), routed, pairing))
        timed = [row for row in rows if row[2] is not None]
        if not timed:
            raise CannotRun(f"no hold path from {port}")
        worst = min(timed, key=lambda row: row[2])
        for edge, count, routed, pairing in rows:
            if routed is None:
                lines.append(f"{port:18} {edge:4} {0:>4} {'-':>8} {'-':>8}")
            elif edge == worst[0]:
                lines.append(f"{port:18} {edge:4} {count:>4} {routed:8.4f} {pairing:8.4f} {model_hold:8.4f} "
                             f"{1000 * (model_hold - flat_hold):15.1f}")
            else:
                lines.append(f"{port:18} {edge:4} {count:>4} {routed:8.4f} {pairing:8.4f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, f"hold_spread_{arguments.corner}.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"view hold spread: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
