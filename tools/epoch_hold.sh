#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

netlist=
name=epoch_hold
out=build/checks/epoch_hold
liberty=
lefs=
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --liberty) liberty=$2; shift 2 ;;
    --lef) lefs="$lefs --lef $2"; shift 2 ;;
    *) echo "usage: tools/epoch_hold.sh --netlist FILE --liberty FILE [--lef FILE ...] [--name NAME] [--out DIR]"; exit 1 ;;
  esac
done
[ -f "$netlist" ] || { echo "epoch hold $name: FAIL (no netlist $netlist)"; exit 1; }
[ -f "$liberty" ] || { echo "epoch hold $name: FAIL (no Liberty file $liberty)"; exit 1; }

# FORCE LIST
mkdir -p "$out/$name"
# shellcheck disable=SC2086
if ! python3 tests/eco_epoch/epoch_nets.py --netlist "$netlist" --liberty "$liberty" $lefs \
    --out "$out/$name/epoch_hold_nets.svh" > "$out/$name.nets" 2>&1; then
  tail -3 "$out/$name.nets"
  echo "epoch hold $name: FAIL (nets not found, log $out/$name.nets)"
  exit 1
fi
cat "$out/$name.nets"

# SOURCES
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
list="$out/$name.f"
{
  echo "$netlist"
  echo "-v $kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    echo "-v $kit/sky130_sram_macros/verilog/$sram.v"
  done
  echo "tests/eco_epoch/mie_epoch_hold_tb.sv"
} > "$list"

# RUN
# The same cell timing as the four-state netlist check: zero delay with a 1 ns clock-to-output on
# flops and latches, so that a register behind a deeper branch of the clock tree samples the old value.
log="$out/$name.log"
status=0
poppy sim -f "$list" -I "$out/$name" --top mie_epoch_hold_tb --seed 1 --timescale 1ns/1ps -nospecify \
  +define+FUNCTIONAL +define+UNIT_DELAY=#1 --threads 2 --build-threads 2 > "$log" 2>&1 || status=$?
grep -E '^EPOCH HOLD' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^EPOCH HOLD PASS' "$log" || grep -q '^EPOCH HOLD FAIL' "$log"; then
  grep -E "ERROR|FATAL|error:" "$log" | head -5 || true
  echo "epoch hold $name: FAIL (exit $status, log $log)"
  exit 1
fi
echo "epoch hold $name: PASS (log $log)"
