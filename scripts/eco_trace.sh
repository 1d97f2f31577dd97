#!/usr/bin/env bash
# Writes the workload's port traces of the base RTL, of the late change, and of the late change on the
# unrestructured RTL, each on the testbench of its revision.
# Usage: scripts/eco_trace.sh OUTPUT-DIRECTORY
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=$(realpath -m "${1:?usage: scripts/eco_trace.sh OUTPUT-DIRECTORY}")
reference_commit=add9dea
mkdir -p "$output"

# Copy of the work tree's testbench and scripts around the RTL and design.json already in $1.
add_bench() {
  cp -r "$root/tb" "$root/scripts" "$1/"
  mkdir -p "$1/tests"
  cp -r "$root/tests/run_bench.sh" "$root/tests/fixtures" "$1/tests/"
}

patch_copy() {
  patch -d "$1" -p1 --no-backup-if-mismatch --quiet < "$root/$2"
}

# BASE
rm -rf "$output/base"
mkdir -p "$output/base"
cp -r "$root/rtl" "$root/design.json" "$output/base/"
add_bench "$output/base"

# LATE CHANGE
rm -rf "$output/eco"
mkdir -p "$output/eco"
cp -r "$root/rtl" "$root/design.json" "$output/eco/"
add_bench "$output/eco"
patch_copy "$output/eco" eco/late_change.patch
patch_copy "$output/eco" eco/late_change_bench.patch

# LATE CHANGE ON THE UNRESTRUCTURED RTL
# The unrestructured RTL takes the mends of the work tree first, in the order of reference_mends.txt.
# The commit's design.json takes the bench runs of the work tree, as in the reference trace.
rm -rf "$output/reference"
mkdir -p "$output/reference"
git -C "$root" archive "$reference_commit" rtl design.json | tar -x -C "$output/reference"
python3 - "$root/design.json" "$output/reference/design.json" <<'PY'
import json, sys
current, reference = (json.load(open(path)) for path in sys.argv[1:3])
reference["bench"] = current["bench"]
json.dump(reference, open(sys.argv[2], "w"), indent=2)
PY
add_bench "$output/reference"
while read -r mend; do
  patch_copy "$output/reference" "tests/cases/$mend"
done < "$root/tests/cases/reference_mends.txt"
patch_copy "$output/reference" eco/late_change_reference.patch
patch_copy "$output/reference" eco/late_change_bench.patch

# TRACES
for revision in base eco reference; do
  MIE_BENCH_BUILD="$output/$revision/bench" "$output/$revision/scripts/trace_ports.sh" "$output/$revision.txt"
done
