#!/usr/bin/env bash
set -euo pipefail

# Usage: tests/bench/mutants.sh [TEST MUTANTS]   (last_majors and tests/cases/last_majors_mutants.txt by default)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
test=${1:-last_majors}
mutants=${2:-$root/tests/cases/last_majors_mutants.txt}
work=${BUILD_DIR:-/var/cache/mie-build/bench-directed/mutants}
mkdir -p "$work"

# A mutant only counts as caught by a test that passes on the design as it is
if ! BUILD_DIR="$work/build0" "$here/run.sh" "$test" > "$work/original.log" 2>&1; then
  echo "ERROR    $test fails on the unchanged design, see $work/original.log"
  exit 1
fi
echo "passed   unchanged design: $(head -n 1 "$work/original.log")"

killed=0
survived=0
number=0
while IFS=$'\t' read -r message original replacement; do
  case "$message" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  mutant="$work/walker_mutant$number.sv"
  log="$work/mutant$number.log"
  python3 "$root/tests/unit/apply_mutant.py" "$root/rtl/mie_walker.sv" "$mutant" "$original" "$replacement"
  if WALKER_RTL="$mutant" BUILD_DIR="$work/build$number" "$here/run.sh" "$test" > "$log" 2>&1; then
    echo "SURVIVED mutant $number: $replacement"
    survived=$((survived + 1))
  elif grep -qF "$message" "$log"; then
    echo "killed   mutant $number: $replacement"
    echo "         $(grep -m1 -F "$message" "$log")"
    killed=$((killed + 1))
  else
    echo "ERROR    mutant $number: no '$message' in $log"
    survived=$((survived + 1))
  fi
done < "$mutants"

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ] && [ "$killed" -gt 0 ]
