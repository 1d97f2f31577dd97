#!/usr/bin/env bash
# SBY tasks on the walker's last-major entries: prove, cover and noreset (which must fail).
# Usage: tests/equiv/retimed_last_valid.sh [OUT]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-${MIE_RETIMED_OUT:-$root/build/checks/retimed}}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# GATED WALKER
# Each clock gate is read as a box and then replaced by an enable (en | test_en) on the flops behind it.
src=$out/src
rm -rf "$src"
mkdir -p "$src"
cp "$here/retimed_last_valid.sby" "$here/retimed_last_valid.sv" "$here/clock_gate_box.sv" "$src/"
cp "$root/rtl/mie_walker.sv" "$src/"
cd "$src"
for variant in reset noreset; do
  defines="-DFORMAL"
  if [ "$variant" = noreset ]; then
    defines+=" -DNORESET"
  fi
  if ! { yosys -q -l "walker_$variant.gates.log" \
           -p "read_slang $defines --no-implicit-memories --top mie_walker mie_walker.sv retimed_last_valid.sv clock_gate_box.sv; prep -top mie_walker; write_rtlil walker_$variant.gated.il" > /dev/null \
         && python3 "$here/gate_enables.py" "walker_$variant.gated.il" "walker_$variant.il" >> "walker_$variant.gates.log"; }; then
    echo "FAIL  $variant: the gates were not replaced, see $src/walker_$variant.gates.log"
    exit 1
  fi
done

# RUN THE TASKS
status=0
for task in prove cover noreset; do
  rm -rf "$out/last_valid_$task"
  if timeout 1800 sby -d "$out/last_valid_$task" -f retimed_last_valid.sby "$task" > "$out/last_valid_$task.log" 2>&1; then
    echo "PASS  $task: $(grep -m1 'DONE' "$out/last_valid_$task.log")"
  else
    echo "FAIL  $task: $(grep -m1 -E 'DONE|ERROR' "$out/last_valid_$task.log" || echo 'no verdict'), see $out/last_valid_$task.log"
    status=1
  fi
done
exit $status
