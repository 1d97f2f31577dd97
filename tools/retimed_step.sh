#!/usr/bin/env bash
# One clock of u_walker.last_valid from a forced start state, on the RTL and on a netlist.
# Usage: tools/retimed_step.sh NETLIST [OUT]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/equiv
netlist=${1:?give the final netlist, such as build/mie/final.v}
out=${2:-${MIE_RETIMED_OUT:-$root/build/checks/retimed}}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
[ -f "$netlist" ] || { echo "retimed_step: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# FILE LISTS
models() {
  echo "-v $kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    echo "-v $kit/sky130_sram_macros/verilog/$sram.v"
  done
}
{
  (cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') | sed "s#^#$root/#"
  models
  echo "$here/retimed_step_tb.sv"
} > "$out/rtl.f"
{
  echo "$netlist"
  models
  echo "$here/retimed_step_tb.sv"
} > "$out/netlist.f"

# RUNS
# Each prints "<last_valid[1:0]> <c_ack_rdata[7]>" of the next state.
simulate() {
  local name=$1 list=$2 state=$3
  shift 3
  poppy sim -f "$list" --top retimed_step_tb --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+UNIT_DELAY=#1 \
    +last_valid="$state" "$@" > "$out/$name.log" 2>&1 \
    || { tail -5 "$out/$name.log" >&2; echo "retimed_step: $name failed, see $out/$name.log" >&2; exit 1; }
  sed -n 's/^STEP [a-z]* next  last_valid\[1:0\]=\([01x]*\) c_ack_rdata\[7\]=\([01x]\)$/\1 \2/p' "$out/$name.log"
}

declare -A next_rtl next_netlist
status=0
for state in 00 01 10 11; do
  rtl=$(simulate "rtl_$state" "$out/rtl.f" "$state")
  gates=$(simulate "netlist_$state" "$out/netlist.f" "$state" +define+NETLIST)
  next_rtl[$state]=$rtl
  next_netlist[$state]=$gates
  if [ -n "$rtl" ] && [ "$rtl" = "$gates" ]; then
    echo "same  start $state: next last_valid[1:0] and c_ack_rdata[7] $rtl on both"
  else
    echo "DIFF  start $state: RTL '$rtl', netlist '$gates'"
    status=1
  fi
done

# The register comparison pairs netlist last_valid[0] with RTL last_valid[1], so it sets the RTL
# to the swapped start state. This pairing is expected to differ from start states 01 and 10.
for state in 01 10; do
  swapped=${state:1:1}${state:0:1}
  echo "crosswise  netlist start $state '${next_netlist[$state]}' against RTL start $swapped '${next_rtl[$swapped]}'"
done
exit $status
