#!/usr/bin/env bash
# Usage: tests/bench/run.sh [TEST ...]   (every directed test of this folder when none is named)
# RTL_ROOT names a tree with rtl/ and design.json to test in place of this one, ENGINES sets the engine count
# of the build, and WALKER_RTL replaces the walker alone.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_root=$(realpath "${RTL_ROOT:-$root}")
build=${BUILD_DIR:-/var/cache/mie-build/bench-directed}
engines=${ENGINES:-}
mkdir -p "$build"
cd "$root"

# TESTS
mapfile -t files < <(ls "$here"/*.svh)
mapfile -t known < <(sed -n 's/^`MIE_TEST("\([a-z0-9_]*\)".*/\1/p' "${files[@]}")
[ ${#known[@]} -gt 0 ] || { echo "no directed test found in $here"; exit 2; }
if [ $# -gt 0 ]; then tests=("$@"); else tests=("${known[@]}"); fi
for test in "${tests[@]}"; do
  printf '%s\n' "${known[@]}" | grep -qx "$test" || { echo "unknown directed test $test"; exit 2; }
done

# RTL
mapfile -t rtl < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' "$rtl_root/design.json")
period=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("%g" % d["clocks"][0]["period_ns"])' "$rtl_root/design.json")
mkdir -p "$build/rtl"
swapped=0
for k in "${!rtl[@]}"; do
  source_file=$rtl_root/${rtl[$k]}
  if [ "${rtl[$k]}" = rtl/mie_walker.sv ] && [ -n "${WALKER_RTL:-}" ]; then
    source_file=$WALKER_RTL
    swapped=1
  fi
  cp "$source_file" "$build/rtl/$(basename "${rtl[$k]}")"
  rtl[$k]=$build/rtl/$(basename "${rtl[$k]}")
done
[ -z "${WALKER_RTL:-}" ] || [ $swapped = 1 ] || { echo "rtl/mie_walker.sv is not in the design's file list"; exit 2; }
if [ -n "$engines" ]; then
  python3 tests/unit/apply_mutant.py "$rtl_root/rtl/mie.sv" "$build/rtl/mie.sv" \
    'parameter int ENGINES = 1' "parameter int ENGINES = $engines"
fi

# BENCH
# The bench top is taken from tb/ with two edits, each of which must match exactly once: the tests of this
# folder follow the bench's own, and the test name check accepts their names.
includes=$(for f in "${files[@]}"; do printf '\n  `include "%s"' "$(basename "$f")"; done)
names=$(printf '"%s", ' "${known[@]}")
printf 'function automatic bit directed_test(input string name);\n  return name inside {%s};\nendfunction\n' \
  "${names%, }" > "$build/directed_names.svh"
python3 tests/unit/apply_mutant.py tb/mie_tb.sv "$build/mie_tb_step.sv" \
  '`include "mie_tb_tests.svh"' '`include "mie_tb_tests.svh"'$'\n  `include "directed_names.svh"'"$includes"
python3 tests/unit/apply_mutant.py "$build/mie_tb_step.sv" "$build/mie_tb.sv" \
  'if (!known_test(test_name))' 'if (!known_test(test_name) && !directed_test(test_name))'

# Kit models as in the bench's own script
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram/$macro.v" > "$build/$macro.v"
done

start=$(date +%s)
verilator --binary --timing -CFLAGS -O1 --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module mie_tb -I"$build" -I"$here" -Itb --Mdir "$build/obj" -o mie_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "${rtl[@]}" "$build/mie_tb.sv" > "$build/build.log" 2>&1 || { grep -m5 -A3 '%Error' "$build/build.log"; exit 2; }
built=$(date +%s)
echo "built in $((built - start)) s from $rtl_root${engines:+ with ENGINES = $engines}"

# RUNS
# The crowded-set tests run for up to a few hundred thousand cycles, longer than the bench's default
# watchdog allows; a test that stops fails by its own time-out first.
watchdog_us=${WATCHDOG_US:-20000}
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  begun=$(date +%s)
  "$build/obj/mie_tb" +verilator+seed+1 "+test=$test" "+period_ns=$period" "+watchdog_us=$watchdog_us" > "$log" 2>&1 || true
  seconds=$(( $(date +%s) - begun ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%s PASS  run %d s, log %s\n' "$test" "$seconds" "$log"
    passed=$((passed + 1))
  else
    printf '%s FAIL  run %d s, log %s\n' "$test" "$seconds" "$log"
    grep -E '^ERROR|BENCH FAIL|%Error|watchdog' "$log" | head -n 8
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
