#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

name=
golden=
synth=
scan=low
rename=
while [ $# -gt 0 ]; do
  case "$1" in
    --name) name=$2; shift 2 ;;
    --golden) golden=$2; shift 2 ;;
    --synth) synth=$2; shift 2 ;;
    --scan-free) scan=free; shift ;;
    --rename) rename=$2; shift 2 ;;
    *) echo "usage: tools/gating_proof.sh --name NAME --golden DIR --synth DIR [--scan-free] [--rename MAP]"; exit 1 ;;
  esac
done
[ -n "$name" ] && [ -n "$golden" ] && [ -n "$synth" ] \
  || { echo "usage: tools/gating_proof.sh --name NAME --golden DIR --synth DIR [--scan-free] [--rename MAP]"; exit 1; }
build=${MIE_BUILD:-build/mie}
gating=${MIE_GATING:-$(dirname "$build")/gating}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
slow_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
for input in "$golden/design.json" "$synth/mie.v" "$synth/stages" "$build/views"; do
  [ -e "$input" ] || { echo "gating $name: no $input"; exit 1; }
done
golden=$(cd "$golden" && pwd -P)
views=$(cd "$build/views" && pwd -P)
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$golden/design.json")
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$golden/design.json" "$golden")

# WORKING FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$gating/$name"
work=$(cd "$gating/$name" && pwd -P)
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/inputs"
macro_libs=
liberty="'$slow_lib'"
for sram in $srams; do
  macro_libs="$macro_libs $views/$sram.lib"
  liberty="$liberty, '$views/$sram.lib'"
done

# REFERENCE
SLOW_LIB=$slow_lib MACRO_LIBS=$macro_libs TOP=$top RTL_FILES=$rtl OUT=$work/golden.v \
  gatesyn tools/gating_reference.tcl > "$work/golden.log" 2>&1 \
  || { tail -20 "$work/golden.log"; echo "gating $name: FAIL, the reference RTL was not read"; exit 1; }
libs="--lib $slow_lib"
for lib in $macro_libs; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$top" $libs --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "$work/golden.v" \
  > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; echo "gating $name: FAIL, the reference was not written"; exit 1; }

# The reference's registers that the work tree renamed take their new names, each of which must be found.
if [ -n "$rename" ]; then
  python3 scripts/rename_registers.py --map "$rename" "$work/inputs/reference.v" > "$work/rename.log" 2>&1 \
    || { cat "$work/rename.log"; echo "gating $name: FAIL, the registers were not renamed"; exit 1; }
fi

# CANDIDATE
cp "$synth/mie.v" "$work/inputs/netlist.v"
cp -r "$synth/stages" "$work/inputs/stages"

# SCAN ENABLE
# Low, every gate opens on its enable alone. Free, the gates of both releases lose their test enable,
# so that a pass shows that scan_en reaches no register except through a gate.
if [ "$scan" = low ]; then
  constants="{scan_en: 0}"
else
  python3 scripts/tie_test_enables.py "$work/inputs/reference.v" "$work/inputs/netlist.v" > "$work/tie.log" \
    || { cat "$work/tie.log"; echo "gating $name: FAIL, the test enables were not tied"; exit 1; }
  constants="{}"
fi
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CONSTANTS@|$constants|" tools/gating_job.yaml > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof; 2 is no answer within the budget and fails like a difference.
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$work/eqcheck.log" "$work/eqcheck.out" 2>/dev/null | tail -1 | sed 's/^.*\] //' || true
if [ "$status" -ne 0 ]; then
  grep -h 'diagnosis:' "$work/eqcheck.log" 2>/dev/null | sed 's/^.*\] //' | head -8 || true
  # The candidate's registers whose next state differs, and those that pair with no register of
  # the reference for another reason than being a clock gate, as the report names them. Where the
  # proof ends on unpaired registers, the report gives a differing point by the reference's cell
  # name, which is looked up in the reference netlist.
  python3 - "$work/report.json" "$work/inputs/reference.v" <<'PY' || true
import json
import re
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis", {})
differ = sorted({item["candidate"].split("$")[0] for item in diagnosis.get("failing", [])})
alone = sorted({item["register"].split("$")[0] for item in diagnosis.get("unmatched", [])
                if item["design"] == "candidate" and not item["cause"].startswith("gate")})
if differ:
    print("gating registers that differ: " + " ".join(differ))
if alone:
    print("gating registers without partner: " + " ".join(alone))

reference = open(sys.argv[2]).read()
points = sorted(set(re.findall(r"(_\d+_)\[(\d+)\]:data differs", report.get("why", ""))))
named = []
for cell, bit in points:
    found = re.search(r"\) " + re.escape(cell) + r" \((.*?)\);", reference, re.S)
    output = found and re.search(r"\.Q\(\\?(\S+)\s*\)", found.group(1))
    if not output:
        named.append(f"{cell}[{bit}]")
        continue
    wide = re.search(r"wire\s+\[\d+:\d+\]\s+\\?" + re.escape(output.group(1)) + r"\s*;", reference)
    named.append(output.group(1) + (f"[{bit}]" if wide else ""))
if named:
    print("gating reference registers that differ: " + " ".join(named))
PY
  echo "gating $name: FAIL (exit $status after $seconds s, log $work/eqcheck.log)"
  exit 1
fi
echo "gating $name: PASS ($seconds s, log $work/eqcheck.log)"
