#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Runs a command and samples the resident memory of its whole process tree.")
parser.add_argument("--out", required=True, help="file that gets the peak and the wall time")
parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    parser.error("no command given")

page_kib = os.sysconf("SC_PAGE_SIZE") // 1024


def process_table():
    parents = {}
    resident = {}
    names = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
            with open(f"/proc/{entry}/statm") as statm:
                pages = int(statm.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        # The command name is in parentheses and may hold spaces.
        name = text[text.index("(") + 1:text.rindex(")")]
        fields = text[text.rindex(")") + 2:].split()
        pid = int(entry)
        parents[pid] = int(fields[1])
        resident[pid] = pages * page_kib
        names[pid] = name
    return parents, resident, names


def tree_sample(root):
    parents, resident, names = process_table()
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    largest = (0, "")
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in resident:
            total += resident[pid]
            largest = max(largest, (resident[pid], names[pid]))
        stack.extend(children.get(pid, []))
    return total, largest


start = time.time()
child = subprocess.Popen(command)
peak = (0, 0.0)
largest = (0, "")
while child.poll() is None:
    total, biggest = tree_sample(child.pid)
    if total > peak[0]:
        peak = (total, time.time() - start)
    largest = max(largest, biggest)
    time.sleep(arguments.interval)
seconds = time.time() - start

gib = 1024 * 1024
line = (f"peak {peak[0] / gib:.1f} GiB at {peak[1] / 60:.0f} min, largest process {largest[0] / gib:.1f} GiB "
        f"({largest[1]}), wall {seconds / 60:.1f} min, exit {child.returncode}: {' '.join(command)}")
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as out:
    out.write(line + "\n")
print(line)
sys.exit(child.returncode)
