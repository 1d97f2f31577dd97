#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys

TOP = "mie"
GROUPS = ("files", "layout", "netlists", "spef", "sdc", "liberty")
PDK_REF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}

# Port arcs compared between each model, derated as the chip derates it, and the routed block with
# its own derates. Slacks are in ns. Every port is compared; the ports below get a line each, the
# others one only where they fail, and each corner a line with the count and the worst difference.
ARC_INPUTS = ["s_axi_wdata[0]", "m_axi_rdata[0]", "flash_rsp_data[0]", "ahb_hwdata[0]"]
ARC_OUTPUTS = ["s_axi_rdata[0]", "m_axi_wdata[0]", "flash_req_data[0]", "ahb_hrdata[0]"]
# Not compared, each with its reason. The clock pins start no data arc of the model. The functional
# constraints bound the resets and the supply monitor's warning by set_max_delay
# -ignore_clock_latency, which the standalone SDC carries and the sdc group checks; the model's arc
# for them is a setup against its clock pin, latency and all, so the two read tenths of a nanosecond
# to several nanoseconds apart by construction (r18: up to 3.36 ns at ss on rst_n).
ARC_NOT_COMPARED = {"clk": "clock", "hclk": "clock", "rst_n": "max_delay", "brownout_warn": "max_delay",
                    "hresetn": "max_delay"}
ARC_TOLERANCE = 0.020
CHIP_DERATE = 0.05
SDC_TOLERANCE = 0.001
DONE = "views check done"


def parse_args():
    parser = argparse.ArgumentParser(description="Reads back the hand-off views of one revision.")
    parser.add_argument("--views", required=True, help="folder of the revision's views")
    parser.add_argument("--macro-libs", nargs="+", required=True, help="SRAM Liberty files of the flow")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--only", action="append", choices=GROUPS, help="check only these groups")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    return parser.parse_args()


class Results:
    def __init__(self):
        self.lines = []

    def add(self, passed, group, item, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {group} {item} {detail}".rstrip())

    def failed(self):
        return sum(line.startswith("FAIL") for line in self.lines)


def run(command, log, timeout=1800, cwd=None):
    """Runs a tool and keeps its output; returns the output, or None when it failed."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"{command}: {error}\n")
        return None
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    return result.stdout + result.stderr


def run_sta(script, path, log):
    path.write_text(script + f'\nputs "{DONE}"\n')
    text = run(["sta", "-no_splash", "-exit", str(path)], log)
    if text is None or DONE not in text:
        return None
    return text


# LEF
def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "layers": set(re.findall(r"^\s*LAYER (\S+) ;", pin, re.M))}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructions": set(re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M))
            if obstruction else set()}


def check_layout(views, results, ports):
    import klayout.db as db

    lef_path = views / f"{TOP}.lef"
    try:
        lef = read_lef(lef_path)
        layout = db.Layout()
        layout.read(str(lef_path))
        cells = [cell.name for cell in layout.top_cells()]
    except Exception as error:
        results.add(False, "layout", "lef", f"not read: {error}")
        return None
    results.add(lef["name"] == TOP and cells == [TOP], "layout", "lef_macro", f"{lef['name']}, KLayout cells {cells}")
    width, height = lef["size"] or (0.0, 0.0)
    results.add(width > 0 and height > 0, "layout", "lef_size", f"{width} x {height} um")
    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()}
    if ports is not None:
        missing = sorted(set(ports) - signals)
        extra = sorted(signals - set(ports))
        results.add(not missing and not extra, "layout", "lef_pins",
                    f"{len(signals)} signal pins; missing {missing[:5]} extra {extra[:5]}")
    off_layers = sorted(name for name in signals if not lef["pins"][name]["layers"] <= SIGNAL_LAYERS)
    results.add(not off_layers, "layout", "lef_signal_layers", f"pins off met1 to met4: {off_layers[:5]}")
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        results.add(pin is not None and pin["use"] == use and pin["layers"] == {"met5"}, "layout",
                    f"lef_supply_{net}", f"{pin['use']} on {sorted(pin['layers'])}" if pin else "no pin")
    results.add(SIGNAL_LAYERS <= lef["obstructions"] and "met5" not in lef["obstructions"], "layout",
                "lef_obstructions", f"{sorted(lef['obstructions'])}")

    gds_path = views / f"{TOP}.gds"
    try:
        layout = db.Layout()
        layout.read(str(gds_path))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
        names = {cell.name for cell in layout.each_cell()}
    except Exception as error:
        results.add(False, "layout", "gds", f"not read: {error}")
        return lef
    results.add(tops == [TOP], "layout", "gds_top", f"top cells {tops[:5]}")
    if box is not None:
        inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
        results.add(inside and box.width() > 0.99 * width and box.height() > 0.99 * height, "layout", "gds_extent",
                    f"{box} against the abstract's {width} x {height}")
    results.add(all(sram in names for sram in SRAMS) and any(n.startswith("sky130_fd_sc_hd__") for n in names),
                "layout", "gds_cells", f"{len(names)} cells, SRAM layouts {'in' if all(s in names for s in SRAMS) else 'missing'}")
    return lef


# POWERED NETLIST
def check_powered_netlist(views, out, results):
    models = [PDK_REF / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox_pp.v"]
    models += [PDK_REF / f"sky130_sram_macros/verilog/{sram}.v" for sram in SRAMS]
    script = "\n".join([f"read_verilog -lib -DUSE_POWER_PINS {model}" for model in models] + [
        f"read_verilog {views / (TOP + '.pg.v')}",
        f"hierarchy -check -top {TOP}",
        "select -assert-min 1 w:vccd1 w:vssd1",
        "stat",
    ])
    (out / "powered_netlist.ys").write_text(script + "\n")
    text = run(["yosys", "-q", "-l", str(out / "powered_netlist.log"), "-s", str(out / "powered_netlist.ys")],
               out / "powered_netlist.out")
    cells = re.findall(r"^\s*(\d+)\s+cells\s*$", (out / "powered_netlist.log").read_text(), re.M) if text is not None else []
    results.add(text is not None, "netlists", "powered", f"{TOP}.pg.v links with supply pins, {cells[-1] if cells else '?'} cells")


# TIMING SESSIONS
def load_script(views, macro_libs, corner, netlist=True):
    lines = [f"read_liberty {PDK_REF}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    lines += [f"read_liberty {lib}" for lib in macro_libs]
    if netlist:
        lines += [f"read_verilog {views / (TOP + '.v')}", f"link_design {TOP}"]
    return "\n".join(lines)


PORT_REPORT = """
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    puts "port $port [get_property $object slack_max] [get_property $object slack_min]"
}
"""

# Inputs that load nothing in the routed netlist (unused address and ID bits) have no arc in the
# model, while the timer gives them the negative slack of an arrival with no end. A port's net has
# the port's name in the written netlist; a port whose net is named otherwise counts no loads, and
# then fails unless the model has no arc for it either.
LOADS_REPORT = """
foreach object [get_ports * -filter "direction == input"] {
    set loads 0
    foreach net [get_nets -quiet [get_full_name $object]] {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    puts "port_loads [get_full_name $object] $loads"
}
"""

# The chip derates the model's delay arcs and its own nets, and adds no check derate, because the
# model's setup and hold arcs already hold the block's own.
CHIP_DERATES = "\n".join(
    f"set_timing_derate -{side} {1 + sign * CHIP_DERATE:.2f} -{kind}"
    for side, sign in (("early", -1), ("late", 1)) for kind in ("cell_delay", "net_delay"))


def flat_session(views, macro_libs, corner, mode, out):
    sdc = views / f"{TOP}_{mode}_{corner}.sdc"
    script = "\n".join([
        load_script(views, macro_libs, corner),
        'puts "ports [llength [get_ports *]]"',
        'foreach port [get_ports *] { puts "netlist_port [get_full_name $port]" }',
        f"read_spef {views / f'{TOP}_{corner}.spef'}",
        # A driver without parasitics is a fault only where its net has a load.
        f"report_parasitic_annotation -report_unannotated > {out / f'annotation_{corner}_{mode}.txt'}",
        f"set file [open {out / f'annotation_{corner}_{mode}.txt'}]",
        "foreach line [split [read $file] \\n] {",
        "    set name [string trim $line]",
        "    if {$name eq \"\" || [string match Found* $name]} continue",
        "    set pin [get_pins -quiet $name]",
        "    if {$pin eq \"\"} { set pin [get_ports -quiet $name] }",
        "    set loads 0",
        "    foreach net [get_nets -quiet -of_objects $pin] {",
        "        incr loads [llength [get_pins -quiet -of_objects $net -filter \"direction == input\"]]",
        "        incr loads [llength [get_ports -quiet -of_objects $net]]",
        "    }",
        "    puts \"unannotated $name $loads\"",
        "}",
        "close $file",
        f"read_sdc {sdc}",
        PORT_REPORT,
        LOADS_REPORT,
    ])
    text = run_sta(script, out / f"flat_{mode}_{corner}.tcl", out / f"flat_{mode}_{corner}.log")
    return ("flat", mode, corner, text)


def port_directions(views):
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;",
                              (views / f"{TOP}.v").read_text()[:400000], re.M)
    directions = {}
    for way, width, high, low, name in declarations:
        if not width:
            directions[name] = way
            continue
        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            directions[f"{name}[{index}]"] = way
    return directions


def wrapper_netlist(views, out):
    header = (views / f"{TOP}.v").read_text().split(";", 1)[0]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;",
                              (views / f"{TOP}.v").read_text()[:400000], re.M)
    names = re.findall(r"[\w$]+", header.split("(", 1)[1])
    known = {name for _, _, name in declarations}
    if set(names) != known:
        raise ValueError(f"netlist header and declarations differ: {sorted(set(names) ^ known)[:5]}")
    lines = [f"module {TOP}_wrapper ({', '.join(names)});"]
    lines += [f"  {way} {width + ' ' if width else ''}{name};" for way, width, name in declarations]
    lines += [f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    path = out / f"{TOP}_wrapper.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def model_session(views, corner, out, wrapper):
    # The wrapper has no module named mie, so current_design is left out of the SDC here. The block's
    # derates are in the model, and the chip's take their place.
    sdc = views / f"{TOP}_func_{corner}.sdc"
    kept = [line for line in sdc.read_text().splitlines()
            if not line.startswith(("current_design", "set_timing_derate"))]
    model_sdc = out / f"model_func_{corner}.sdc"
    model_sdc.write_text("\n".join(kept) + "\n")
    script = "\n".join([
        load_script(views, [], corner, netlist=False),
        f"read_liberty {views / f'{TOP}_{corner}.lib'}",
        f'puts "model_cell [get_full_name [get_lib_cells */{TOP}]]"',
        f'foreach pin [get_lib_pins */{TOP}/*] {{ puts "model_pin [get_name $pin]" }}',
        f"read_verilog {wrapper}",
        f"link_design {TOP}_wrapper",
        f"read_sdc {model_sdc}",
        CHIP_DERATES,
        PORT_REPORT,
    ])
    text = run_sta(script, out / f"model_func_{corner}.tcl", out / f"model_func_{corner}.log")
    return ("model", "func", corner, text)


def port_slacks(text, kind="port"):
    slacks = {}
    for port, late, early in re.findall(rf"^{kind} (\S+) (\S+) (\S+)$", text, re.M):
        slacks[port] = (float(late), float(early))
    return slacks


def reference_slacks(path):
    """Returns the slacks and the lines that could not be read."""
    slacks = {}
    unread = []
    for line in path.read_text().splitlines():
        try:
            port, late, early = line.split()
            slacks[port] = (float(late), float(early))
        except ValueError:
            unread.append(line)
    return slacks, unread


def sdc_warnings(text, sdc):
    """Warnings of the timer on the lines of one SDC, such as an object that matches nothing."""
    return re.findall(rf"^Warning \d+: \S*{re.escape(sdc.name)} line \d+, .*$", text, re.M)


def expected_files(corners, modes):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
    names += [f"{TOP}_{corner}.{kind}" for corner in corners for kind in ("spef", "lib")]
    names += [f"{TOP}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    names += [f"work/ports_{mode}_{corner}.txt" for mode in modes for corner in corners]
    return names


def same(first, second, tolerance):
    if math.isinf(first) or math.isinf(second) or abs(first) > 1e20 or abs(second) > 1e20:
        return (abs(first) > 1e20) == (abs(second) > 1e20)
    return abs(first - second) <= tolerance


def main():
    args = parse_args()
    views = pathlib.Path(args.views)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    groups = set(args.only or GROUPS) | {"files"}
    results = Results()

    # FILES
    for name in expected_files(args.corners, args.modes):
        path = views / name
        size = path.stat().st_size if path.is_file() else 0
        results.add(size > 0, "files", name, f"{size} bytes" if path.is_file() else "missing")

    # SESSIONS
    jobs = []
    wrapper = None
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            for mode in args.modes:
                if mode == "func" or "sdc" in groups:
                    jobs.append(pool.submit(flat_session, views, args.macro_libs, corner, mode, out))
            if "liberty" in groups and "func" in args.modes:
                try:
                    wrapper = wrapper or wrapper_netlist(views, out)
                    jobs.append(pool.submit(model_session, views, corner, out, wrapper))
                except (OSError, ValueError) as error:
                    results.add(False, "liberty", corner, f"no wrapper for the model: {error}")
        if "netlists" in groups:
            check_powered_netlist(views, out, results)
        sessions = {(kind, mode, corner): text for kind, mode, corner, text in (job.result() for job in jobs)}

    for (kind, mode, corner), text in sorted(sessions.items()):
        if text is None:
            results.add(False, "timing", f"{kind}_{mode}_{corner}",
                        f"session failed or ended early, log {out / f'{kind}_{mode}_{corner}.log'}")

    # NETLIST PORTS
    ports = None
    first = next((text for (kind, _, _), text in sessions.items() if kind == "flat" and text), None)
    if first:
        ports = re.findall(r"^netlist_port (\S+)$", first, re.M)
        if "netlists" in groups:
            results.add(len(ports) > 0, "netlists", "plain", f"{TOP}.v links in sta, {len(ports)} ports")

    if "layout" in groups:
        check_layout(views, results, ports)

    # PARASITICS
    if "spef" in groups:
        for corner in args.corners:
            text = sessions.get(("flat", "func", corner))
            if not text:
                continue
            unannotated = re.findall(r"^unannotated (\S+) (\d+)$", text, re.M)
            loaded = [name for name, loads in unannotated if int(loads) > 0]
            results.add(not loaded, "spef", corner,
                        f"{len(unannotated)} drivers without parasitics, {len(loaded)} of them loaded {loaded[:3]}")

    # STANDALONE CONSTRAINTS
    if "sdc" in groups:
        for corner in args.corners:
            for mode in args.modes:
                text = sessions.get(("flat", mode, corner))
                sdc = views / f"{TOP}_{mode}_{corner}.sdc"
                reference_path = views / "work" / f"ports_{mode}_{corner}.txt"
                if not text or not sdc.is_file() or not reference_path.is_file():
                    results.add(False, "sdc", f"{mode}_{corner}_ports", "no session, SDC or reference slacks")
                    continue
                helper = re.findall(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", sdc.read_text(), re.M)
                results.add(not helper, "sdc", f"{mode}_{corner}_standalone", f"helper words {helper[:3]}")
                warnings = sdc_warnings(text, sdc)
                results.add(not warnings, "sdc", f"{mode}_{corner}_read",
                            f"{len(warnings)} warnings on reading {sdc.name} {warnings[:2]}")
                measured = port_slacks(text)
                reference, unread = reference_slacks(reference_path)
                if unread:
                    results.add(False, "sdc", f"{mode}_{corner}_reference", f"unread lines {unread[:2]}")
                differ = [port for port in reference if port not in measured
                          or not all(same(a, b, SDC_TOLERANCE) for a, b in zip(measured[port], reference[port]))]
                worst = max((abs(a - b) for port in reference if port in measured
                             for a, b in zip(measured[port], reference[port]) if abs(a) < 1e20 and abs(b) < 1e20),
                            default=0.0)
                results.add(not differ and len(measured) == len(reference), "sdc", f"{mode}_{corner}_ports",
                            f"{len(reference)} ports, worst difference {worst * 1000:.2f} ps, differ {differ[:4]}")

    # TIMING MODELS
    if "liberty" in groups:
        for corner in args.corners:
            flat = sessions.get(("flat", "func", corner))
            model = sessions.get(("model", "func", corner))
            if not flat or not model:
                results.add(False, "liberty", f"{corner} arcs", "no flat or model session")
                continue
            pins = set(re.findall(r"^model_pin (\S+)$", model, re.M))
            buses = {port.split("[")[0] for port in ports or []}
            missing = sorted({port for port in ports or [] if port not in pins and port.split("[")[0] not in pins})
            results.add(not missing and bool(pins), "liberty", f"{corner} pins",
                        f"{len(pins)} pins and buses for {len(ports or [])} ports ({len(buses)} names); missing {missing[:4]}")
            warnings = sdc_warnings(model, pathlib.Path(f"model_func_{corner}.sdc"))
            results.add(not warnings, "liberty", f"{corner} sdc_read",
                        f"{len(warnings)} warnings on reading the SDC with the model {warnings[:2]}")
            flat_slacks = port_slacks(flat)
            model_slacks = port_slacks(model)
            try:
                directions = port_directions(views)
            except OSError as error:
                results.add(False, "liberty", f"{corner} arcs", f"no port directions: {error}")
                continue
            unknown = sorted(set(ARC_NOT_COMPARED) - set(directions))
            results.add(not unknown, "liberty", f"{corner} not_compared",
                        f"{len(ARC_NOT_COMPARED)} ports not compared {sorted(ARC_NOT_COMPARED.items())}; "
                        f"not in the netlist {unknown}")
            loads = {port: int(count) for port, count in re.findall(r"^port_loads (\S+) (\d+)$", flat, re.M)}
            compared = 0
            unloaded = 0
            worst = (0.0, "none")
            failing = []
            for port in sorted(set(ports or []) | set(ARC_INPUTS + ARC_OUTPUTS)):
                if port in ARC_NOT_COMPARED:
                    continue
                listed = port in ARC_INPUTS + ARC_OUTPUTS
                direction = directions.get(port)
                if direction not in ("input", "output"):
                    results.add(False, "liberty", f"{corner} {port}", f"direction {direction}")
                    failing.append(port)
                    continue
                if direction == "input" and port not in loads:
                    results.add(False, "liberty", f"{corner} {port}", "no load count")
                    failing.append(port)
                    continue
                if direction == "input" and loads[port] == 0 and not listed:
                    unloaded += 1
                    if model_slacks.get(port, (0.0, 0.0)) != (math.inf, math.inf):
                        results.add(False, "liberty", f"{corner} {port}",
                                    f"loads nothing, model slacks {model_slacks.get(port)}")
                        failing.append(port)
                    continue
                names = ("setup", "hold") if direction == "input" else ("output_late", "output_early")
                for index, name in enumerate(names):
                    if port not in flat_slacks or port not in model_slacks:
                        results.add(False, "liberty", f"{corner} {port} {name}", "no slack")
                        failing.append(port)
                        continue
                    routed = flat_slacks[port][index]
                    modelled = model_slacks[port][index]
                    # A port whose arc is untimed in both (INF) has nothing to compare; untimed in
                    # one only is a fault.
                    if abs(routed) > 1e20 and abs(modelled) > 1e20 and not listed:
                        continue
                    compared += 1
                    passed = abs(routed) < 1e20 and same(routed, modelled, ARC_TOLERANCE)
                    if passed and abs(modelled - routed) > worst[0]:
                        worst = (abs(modelled - routed), f"{port} {name}")
                    if not passed:
                        failing.append(port)
                    if listed or not passed:
                        results.add(passed, "liberty", f"{corner} {port} {name}",
                                    f"slack routed {routed:.4f} model {modelled:.4f} ns "
                                    f"({(modelled - routed) * 1000:+.1f} ps, within {ARC_TOLERANCE * 1000:.0f})")
            results.add(compared > 0 and not failing, "liberty", f"{corner} all_arcs",
                        f"{compared} arcs compared, {unloaded} inputs that load nothing and have no arc, "
                        f"worst passing {worst[0] * 1000:.1f} ps ({worst[1]}), "
                        f"{len(set(failing))} ports failing {sorted(set(failing))[:6]}")

    report = out / "check_views.txt"
    report.write_text("\n".join(results.lines) + "\n")
    print("\n".join(results.lines))
    failed = results.failed()
    print(f"VIEWS CHECK {'FAIL' if failed else 'PASS'}: {len(results.lines) - failed} passed, {failed} failed")
    return 1 if failed or not results.lines else 0


if __name__ == "__main__":
    sys.exit(main())
