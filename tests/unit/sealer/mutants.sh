#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SEALER_MUTANTS:-/var/cache/mie-build/sealer/mutants}
mkdir -p "$work"
cp "$root/rtl/mie_sealer.sv" "$work/original.sv"

# A mutant only counts as caught by a test that passes on the design as it is
SEALER_RTL="$work/original.sv" SEALER_BUILD="$work/build0" "$here/run.sh" --build-only > "$work/original.log" 2>&1
for test in $(grep -v '^#' "$root/tests/cases/sealer_mutants.txt" | cut -f1 | sort -u); do
  if ! "$work/build0/sealer_tb" "+test=$test" > "$work/original_$test.log" 2>&1; then
    echo "ERROR    test $test fails on the unchanged design, see $work/original_$test.log"
    exit 1
  fi
done

killed=0
survived=0
number=0
while IFS=$'\t' read -r test original replacement; do
  case "$test" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  mutant="$work/mutant$number.sv"
  python3 "$here/../apply_mutant.py" "$work/original.sv" "$mutant" "$original" "$replacement"
  if SEALER_RTL="$mutant" SEALER_BUILD="$work/build$number" "$here/run.sh" "+test=$test" > "$work/mutant$number.log" 2>&1; then
    echo "SURVIVED mutant $number ($test): $replacement"
    survived=$((survived + 1))
  elif grep -q "^0 passed, 1 failed" "$work/mutant$number.log"; then
    echo "killed   mutant $number ($test): $(grep -m1 '^FAIL' "$work/mutant$number.log")"
    killed=$((killed + 1))
  else
    echo "ERROR    mutant $number ($test): the run did not finish, see $work/mutant$number.log"
    survived=$((survived + 1))
  fi
done < "$root/tests/cases/sealer_mutants.txt"

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ]
