#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-/var/cache/mie-build/core/mutants}
mkdir -p "$work"
cp "$root/rtl/mie_counter.sv" "$work/original.sv"

# A mutant only counts as caught by a bench that passes on the design as it is
if ! COUNTER_RTL="$work/original.sv" BUILD_DIR="$work/build0" "$here/run.sh" > "$work/original.log" 2>&1; then
  echo "ERROR    the counter bench fails on the unchanged design, see $work/original.log"
  exit 1
fi

killed=0
survived=0
number=0
while IFS=$'\t' read -r message original replacement; do
  case "$message" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  mutant="$work/mutant$number.sv"
  python3 "$here/../apply_mutant.py" "$work/original.sv" "$mutant" "$original" "$replacement"
  if COUNTER_RTL="$mutant" BUILD_DIR="$work/build$number" "$here/run.sh" > "$work/mutant$number.log" 2>&1; then
    echo "SURVIVED mutant $number: $replacement"
    survived=$((survived + 1))
  elif grep -q "^$message" "$work/mutant$number.log"; then
    echo "killed   mutant $number: $(grep -m1 "^$message" "$work/mutant$number.log")"
    killed=$((killed + 1))
  else
    echo "ERROR    mutant $number: no '$message' in $work/mutant$number.log"
    survived=$((survived + 1))
  fi
done < "$root/tests/cases/counter_mutants.txt"

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ]
