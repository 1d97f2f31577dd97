#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SLOW_CORNER = "ss_100C_1v60"
TCL = pathlib.Path(__file__).with_name("clock_report.tcl")

LATENCY = re.compile(
    r"latency (?P<clock>\S+) sinks (?P<sinks>\d+) registers (?P<registers>\d+) macros (?P<macros>\d+) "
    r"mean (?P<mean>\S+) max (?P<max>\S+) min (?P<min>\S+) latest (?P<latest>\S+) earliest (?P<earliest>\S+)$")
SLEW = re.compile(r"slew (?P<clock>\S+) pins (?P<pins>\d+) max (?P<max>\S+) worst (?P<worst>\S+)$")
SLEW_LIMIT = re.compile(r"slew_limit (?P<clock>\S+) (?P<limit>\S+)$")
PIN_SLEW = re.compile(r"pin_slew (?P<clock>\S+) (?P<pin>\S+) (?P<slew>\S+)$")
KNOWN = ("latency ", "slew ", "slew_limit ", "pin_slew ", "clock report done")


def parse_args():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and clock-path slew of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--spef", required=True, help="SPEF for each corner, with {corner} in the path")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]",
                        help="a mode and its SDC files")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--max-latency", type=float, default=3.5,
                        help="insertion delay limit at every corner, ns")
    parser.add_argument("--max-latency-slow", type=float, help="optional insertion delay limit at the slow corner, ns")
    parser.add_argument("--max-skew", type=float, help="optional skew limit at every corner, ns")
    parser.add_argument("--max-skew-slow", type=float, help="optional skew limit at the slow corner, ns")
    parser.add_argument("--max-slew", type=float,
                        help="clock-path slew limit, ns; tightens the SDC's where both are given")
    parser.add_argument("--out", default="build/checks/clock_report")
    parser.add_argument("--jobs", type=int, default=3)
    return parser.parse_args()


def run_session(args, mode, sdc_files, corner, out):
    spef = pathlib.Path(args.spef.format(corner=corner))
    log = out / f"{mode}_{corner}.log"
    for path in [pathlib.Path(args.layout), spef, *map(pathlib.Path, sdc_files)]:
        if not path.is_file():
            return mode, corner, None, f"missing {path}"
    env = {
        "CLOCK_CORNER": corner,
        "CLOCK_DEF": args.layout,
        "CLOCK_SPEF": str(spef),
        "CLOCK_SDC": " ".join(sdc_files),
    }
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(TCL)]
    try:
        result = subprocess.run(command, env={**os.environ, **env}, capture_output=True,
                                text=True, timeout=1500)
    except subprocess.TimeoutExpired:
        return mode, corner, None, "time-out"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return mode, corner, None, f"openroad exit {result.returncode} (log {log})"
    return mode, corner, result.stdout, None


def parse_session(text):
    clocks = {}
    done = False
    for line in text.splitlines():
        if not line.startswith(KNOWN):
            continue
        if line == "clock report done":
            done = True
            continue
        for pattern in (LATENCY, SLEW, SLEW_LIMIT, PIN_SLEW):
            match = pattern.match(line)
            if match:
                break
        else:
            raise ValueError(f"unparsed line: {line}")
        entry = clocks.setdefault(match["clock"], {"pins": []})
        if pattern is LATENCY:
            entry["latency"] = {key: match[key] for key in ("sinks", "registers", "macros", "latest", "earliest")}
            for key in ("mean", "max", "min"):
                entry["latency"][key] = float(match[key])
        elif pattern is SLEW:
            entry["slew"] = {"pins": int(match["pins"]), "max": float(match["max"]), "worst": match["worst"]}
        elif pattern is SLEW_LIMIT:
            entry["limit"] = None if match["limit"] == "none" else float(match["limit"])
        else:
            entry["pins"].append((match["pin"], float(match["slew"])))
    if not done:
        raise ValueError("report ends early")
    for clock, entry in clocks.items():
        for part in ("latency", "slew", "limit"):
            if part not in entry:
                raise ValueError(f"clock {clock}: no {part} line")
        if len(entry["pins"]) != entry["slew"]["pins"]:
            raise ValueError(f"clock {clock}: {len(entry['pins'])} pin slews for {entry['slew']['pins']} pins")
    if not clocks:
        raise ValueError("no clock reported")
    return clocks


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    modes = []
    for item in args.mode:
        name, _, files = item.partition("=")
        if not name or not files:
            sys.exit(f"clock report: bad --mode {item}")
        modes.append((name, files.split(",")))

    # SESSIONS
    # One corner is loaded in each session, so that no latency mixes corners.
    jobs = [(mode, files, corner) for mode, files in modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args, job[0], job[1], job[2], out), jobs))

    # JUDGEMENT
    failures = []
    rows = []
    over_pins = []
    for mode, corner, text, error in results:
        if error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        try:
            clocks = parse_session(text)
        except ValueError as problem:
            failures.append(f"{mode} {corner}: {problem}")
            continue
        for clock, entry in sorted(clocks.items()):
            latency = entry["latency"]
            skew = latency["max"] - latency["min"]
            limit = entry["limit"]
            if args.max_slew is not None:
                limit = args.max_slew if limit is None else min(limit, args.max_slew)
            # Latency and skew are judged as the table prints them, to the picosecond, so that a bound
            # taken from an earlier report holds that report's figure.
            bounds = [("latency", latency["max"], args.max_latency), ("skew", skew, args.max_skew)]
            if corner == SLOW_CORNER:
                bounds += [("latency", latency["max"], args.max_latency_slow), ("skew", skew, args.max_skew_slow)]
            verdicts = [f"{figure} {value:.3f} > {bound}" for figure, value, bound in bounds
                        if bound is not None and round(value, 3) > bound]
            if limit is not None:
                over = [(pin, slew) for pin, slew in entry["pins"] if slew > limit]
                if over:
                    verdicts.append(f"{len(over)} pins over slew {limit}")
                    over_pins += [f"{mode} {corner} {clock} {pin} {slew:.4f} > {limit}" for pin, slew in over]
            rows.append([mode, corner, clock, latency["sinks"], latency["registers"], latency["macros"],
                         f"{latency['mean']:.3f}", f"{latency['max']:.3f}", f"{skew:.3f}",
                         f"{entry['slew']['max']:.3f}", "none" if limit is None else f"{limit:.3f}",
                         "; ".join(verdicts) or "ok"])
            failures += [f"{mode} {corner} {clock}: {verdict}" for verdict in verdicts]

    header = ["mode", "corner", "clock", "sinks", "registers", "macros", "mean_ns", "max_ns", "skew_ns",
              "max_slew_ns", "slew_limit_ns", "verdict"]
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    table = "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))
                      for row in [header, *rows])
    report = [table, ""]
    if over_pins:
        report += ["Pins over the clock-path slew limit:", *over_pins[:200], ""]
    report += [f"FAIL {failure}" for failure in failures]
    report.append("CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS")
    (out / "clock_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
