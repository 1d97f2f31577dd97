#!/usr/bin/env bash
# Usage: tests/equiv/last_major_found.sh [OUT] [TASK...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-${BUILD_DIR:-$root/build/checks/last_major_found}}
shift || true
tasks=("$@")
[ ${#tasks[@]} -gt 0 ] || tasks=(prove found_again cover mutant gate)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# STAGE THE DESIGN AND ITS MUTANTS
# The mutant task reads the walker with found_known stuck at 0, and the gate task a walker whose entry gates
# open on every block found. Both must fail.
src=$out/src
rm -rf "$src"
mkdir -p "$src/design" "$src/mutant" "$src/gate"
cp "$here/last_major_found.sby" "$here/last_major_found.sv" "$here/clock_gate_box.sv" "$src/"
cp "$root/rtl/mie_walker.sv" "$src/design/mie_walker.sv"
python3 - "$src/design/mie_walker.sv" "$src/mutant/mie_walker.sv" "$src/gate/mie_walker.sv" <<'PY'
import re, sys
source, mutant, gate = sys.argv[1:4]
text = open(source).read()
changed, count = re.subn(r"assign found_known\s*=[^;]*;", "assign found_known    = 1'b0;", text)
if count != 1:
    sys.exit(f"found_known assignment found {count} times")
open(mutant, "w").write(changed)
changed, count = re.subn(r"\.en(\s*)\(last_load\[[01]\]\)", r".en\1(found)", text)
if count != 2:
    sys.exit(f"last_node gate enables found {count} times")
open(gate, "w").write(changed)
PY

# GATES AS ENABLES
# Each clock gate is read as a box and then replaced by an enable (en | test_en) on the flops behind it.
cd "$src"
for variant in design mutant gate; do
  if ! { yosys -q -l "$variant.gates.log" \
           -p "read_slang -DFORMAL --no-implicit-memories --top mie_walker $variant/mie_walker.sv last_major_found.sv clock_gate_box.sv; prep -top mie_walker; write_rtlil $variant.gated.il" > /dev/null \
         && python3 "$here/gate_enables.py" "$variant.gated.il" "$variant.il" >> "$variant.gates.log"; }; then
    echo "FAIL  $variant: the gates were not replaced, see $src/$variant.gates.log"
    exit 1
  fi
done

# RUN THE TASKS
# prove runs k-induction to depth 4, since pdr had not settled no_block_held_twice after 20 minutes. It
# stops after 20 minutes, and a proof stopped there is undecided, so it fails. found_again proves the
# found-again assertions without no_block_held_twice, which pdr settles in seconds on its own.
status=0
for task in "${tasks[@]}"; do
  case "$task" in
    mutant) failing="found_again_valid1 no_block_held_twice" ;;
    gate) failing="no_block_held_twice" ;;
    *) failing="" ;;
  esac
  rm -rf "${out:?}/$task"
  log=$out/$task.log
  verdict=0
  timeout 1800 sby -d "$out/$task" -f "$src/last_major_found.sby" "$task" > "$log" 2>&1 || verdict=$?
  missing=""
  for name in $failing; do
    grep -q "failed assertion .*\.$name " "$log" || missing+=" $name"
  done
  if [ $verdict -eq 0 ] && [ -z "$missing" ]; then
    echo "PASS  $task: $(grep -m1 'DONE' "$log")${failing:+, failed:$(grep 'failed assertion .* step' "$log" | sed 's/.*assertion [^ ]*\.\([^ .]*\) at .*step/ \1 step/' | tr '\n' ',' | sed 's/,$//')}"
  elif grep -q 'DONE (TIMEOUT' "$log"; then
    echo "FAIL  $task: undecided, stopped at the time limit, see $log"
    status=1
  else
    echo "FAIL  $task: $(grep -m1 -E 'DONE|ERROR' "$log" || echo 'no verdict')${missing:+, no failure of$missing}, see $log"
    status=1
  fi
done
exit $status
