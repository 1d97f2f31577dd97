#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs each plusargs entry of design.json.
# Usage: tests/run_bench.sh [--build-only] [RUN-SUBSTRING ...] [-- EXTRA-PLUSARGS]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MIE_BENCH_BUILD:-/var/cache/mie-build/bench}
mkdir -p "$build"
cd "$root"

filters=()
extra=()
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --) shift; extra=("$@"); break ;;
    --build-only) build_only=1; shift ;;
    *) filters+=("$1"); shift ;;
  esac
done

mapfile -t rtl < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
mapfile -t bench < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
period=$(python3 -c 'import json; d = json.load(open("design.json")); print("%g" % d["clocks"][0]["period_ns"])')

# Kit models: the SRAM macros with their access messages turned off, and the standard cells for the clock gate.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram/$macro.v" > "$build/$macro.v"
done

verilator --binary --timing -CFLAGS -O1 --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module mie_tb -Itb -Irtl --Mdir "$build/obj" -o mie_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || { grep -m5 -A3 '%Error' "$build/build.log"; exit 2; }
[ $build_only = 1 ] && exit 0

failed=0
count=0
total_seconds=0
total_cpu=0
no_cpu=0
for plusargs in "${runs[@]}"; do
  if [ ${#filters[@]} -gt 0 ]; then
    hit=0
    for f in "${filters[@]}"; do case "$plusargs" in *"$f"*) hit=1 ;; esac; done
    [ $hit = 1 ] || continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,.+-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mie_tb" +verilator+seed+1 $plusargs "${extra[@]}" +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing report starts with "- " and follows the bench's last line. It also gives the CPU time,
  # which a busy machine inflates less than the wall time.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  count=$((count + 1))
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  if [ -n "$cpu" ]; then
    total_cpu=$(echo "$total_cpu + $cpu" | bc)
    cpu_text=$(printf '%6.1f s cpu' "$cpu")
  else
    no_cpu=$((no_cpu + 1))
    cpu_text="   no cpu time"
  fi
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-44s PASS  %6.1f s  %s\n' "$name" "$seconds" "$cpu_text"
  else
    failed=$((failed + 1))
    printf '%-44s FAIL  %6.1f s  %s  %s\n' "$name" "$seconds" "$cpu_text" "$(grep -m1 -E '^ERROR|BENCH FAIL|%Error' "$log" | cut -c1-160)"
  fi
done
printf '%-44s       %6.1f s  %6.1f s cpu\n' "total of $count runs" "$total_seconds" "$total_cpu"
[ $no_cpu = 0 ] || echo "the cpu total leaves out $no_cpu run(s) that gave no cpu time"
echo "logs in $build"
[ $failed = 0 ]
