#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-/var/cache/mie-build/bench-directed}
walker=${WALKER_RTL:-$root/rtl/mie_walker.sv}
test=${1:-last_majors}
mkdir -p "$build"
cd "$root"

mapfile -t rtl < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
period=$(python3 -c 'import json; d = json.load(open("design.json")); print("%g" % d["clocks"][0]["period_ns"])')
swapped=0
for k in "${!rtl[@]}"; do
  if [ "${rtl[$k]}" = rtl/mie_walker.sv ]; then
    rtl[$k]=$walker
    swapped=1
  fi
done
[ $swapped = 1 ] || { echo "rtl/mie_walker.sv is not in the design's file list"; exit 2; }

# The bench top is taken from tb/ at build time with two edits, each of which must match exactly once: the tests of
# this folder follow the bench's own, and the test name check accepts their names.
python3 tests/unit/apply_mutant.py tb/mie_tb.sv "$build/mie_tb_step.sv" \
  '`include "mie_tb_tests.svh"' $'`include "mie_tb_tests.svh"\n  `include "last_majors.svh"'
python3 tests/unit/apply_mutant.py "$build/mie_tb_step.sv" "$build/mie_tb.sv" \
  'if (!known_test(test_name))' 'if (!known_test(test_name) && !directed_test(test_name))'

# Kit models as in the bench's own script
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram/$macro.v" > "$build/$macro.v"
done

start=$(date +%s)
verilator --binary --timing -CFLAGS -O1 --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module mie_tb -I"$here" -Itb -Irtl --Mdir "$build/obj" -o mie_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "${rtl[@]}" "$build/mie_tb.sv" > "$build/build.log" 2>&1 || { grep -m5 -A3 '%Error' "$build/build.log"; exit 2; }
built=$(date +%s)

log=$build/$test.log
"$build/obj/mie_tb" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
seconds=$(( $(date +%s) - built ))
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  printf '%s PASS  build %d s, run %d s, log %s\n' "$test" $((built - start)) "$seconds" "$log"
else
  printf '%s FAIL  build %d s, run %d s, log %s\n' "$test" $((built - start)) "$seconds" "$log"
  grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -n 8
  exit 1
fi
