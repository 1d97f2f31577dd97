#!/bin/sh
# Builds and runs the core unit benches with Verilator; fails unless each prints PASS.
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
build=${BUILD_DIR:-/var/cache/mie-build/core/unit}
counter=${COUNTER_RTL:-$rtl/mie_counter.sv}
node_cache=${NODE_CACHE_RTL:-$rtl/mie_node_cache.sv}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module counter_tb -Mdir "$build/counter" \
  "$here/counter_tb.sv" "$counter" "$node_cache" \
  "$rtl/mie_sram_512x32.sv" "$rtl/mie_sram_256x32.sv" "$rtl/mie_clock_gate.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$here/sram_2kbyte_1rw1r_32x512_8_model.sv" "$here/sram_1kbyte_1rw1r_32x256_8_model.sv" > "$build/counter.build.log" 2>&1

"$build/counter/Vcounter_tb" | tee "$build/counter.log"
grep -q '^PASS$' "$build/counter.log" && ! grep -q '^FAIL' "$build/counter.log"
