#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

netlist=
name=
out=build/checks/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    +*) break ;;
    *) echo "usage: tools/xcheck.sh [--netlist FILE] [--name NAME] [--out DIR] [+PLUSARG ...]"; exit 1 ;;
  esac
done

# SOURCES
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$out"
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "xcheck: no netlist $netlist"; exit 1; }
  design="$netlist"
  name=${name:-netlist}
else
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  name=${name:-rtl}
fi
list="$out/$name.f"
{
  for file in $design; do echo "$file"; done
  echo "-v $kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    echo "-v $kit/sky130_sram_macros/verilog/$sram.v"
  done
  echo "tests/xcheck/mie_xcheck_tb.sv"
} > "$list"

# RUN
# Cells are zero-delay except for a 1 ns clock-to-output on flops and latches, so that a register
# behind a deeper branch of the clock tree still samples the old value.
log="$out/$name.log"
status=0
poppy sim -f "$list" --top mie_xcheck_tb --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+UNIT_DELAY=#1 \
  "$@" > "$log" 2>&1 || status=$?
grep -E '^UNKNOWN|judged|^unknown|ID read|STATUS read' "$log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  grep -E "ERROR|FATAL|error:" "$log" | head -5
  echo "xcheck $name: FAIL (exit $status, log $log)"
  exit 1
fi
echo "xcheck $name: PASS (log $log)"
