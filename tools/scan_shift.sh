#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

layout=build/mie/8_place.def
netlist=
chains=build/mie/reports/scan_chains.txt
cut_chain=
name=
out=build/checks/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --def) layout=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --cut-chain) cut_chain=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: tools/scan_shift.sh [--def FILE | --netlist FILE] [--chains FILE] [--cut-chain N] [--name NAME] [--out DIR]"
       exit 1 ;;
  esac
done
name=${name:-${cut_chain:+cut$cut_chain}}
name=${name:-shift}
mkdir -p "$out"
[ -f "$chains" ] || { echo "scan shift: no chain report $chains"; exit 1; }

# NETLIST
if [ -z "$netlist" ]; then
  [ -f "$layout" ] || { echo "scan shift: no layout $layout"; exit 1; }
  netlist="$out/mie_stitched.v"
  SCAN_DEF="$layout" SCAN_NETLIST="$netlist" openroad -no_splash -no_init -exit tests/scan/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1 || { tail -5 "$out/write_netlist.log"; echo "scan shift: FAIL (netlist)"; exit 1; }
fi
lengths=$(python3 tests/scan/chains.py plusargs "$chains" "$netlist") || { echo "scan shift: FAIL (chain report)"; exit 1; }
if [ -n "$cut_chain" ]; then
  last=$(awk -v chain="$cut_chain" '$1 == "chain" && $2 == chain { gsub(/\\/, "", $6); print $6 }' "$chains")
  [ -n "$last" ] || { echo "scan shift: no chain $cut_chain in $chains"; exit 1; }
  python3 tests/scan/chains.py cut "$netlist" "$last" "$out/$name.v"
  netlist="$out/$name.v"
fi

# SIMULATION
# Four states with the kit's cell models, zero delay but for 1 ns from clock to output on flops and
# latches, so that a register behind a deeper branch of the clock tree still shifts the old value.
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
list="$out/$name.f"
{
  echo "$netlist"
  echo "-v $kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    echo "-v $kit/sky130_sram_macros/verilog/$sram.v"
  done
  echo "tests/scan/mie_scan_tb.sv"
} > "$list"
log="$out/$name.log"
status=0
# shellcheck disable=SC2086
poppy sim -f "$list" --top mie_scan_tb --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  +define+UNIT_DELAY=#1 $lengths > "$log" 2>&1 || status=$?
grep -E '^(chain|CLAMP)|shift edges' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  grep -E "ERROR|FATAL|error:" "$log" | head -5
  echo "scan shift $name: FAIL (exit $status, log $log)"
  exit 1
fi
echo "scan shift $name: PASS (log $log)"
