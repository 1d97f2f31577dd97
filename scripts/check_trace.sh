#!/usr/bin/env bash
# Compares the workload's port trace of the work tree with the committed trace of the unrestructured RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
reference="$root/tests/cases/workload_trace.txt"
work=${MIE_TRACE_BUILD:-$root/build/trace}
candidate="$work/candidate.txt"
mkdir -p "$work"

MIE_BENCH_BUILD="$work/candidate" "$root/scripts/trace_ports.sh" "$candidate"
python3 "$root/scripts/compare_trace.py" "$reference" "$candidate"
