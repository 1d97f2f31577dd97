#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-/var/cache/mie-build/core/mutants}
mkdir -p "$work"
cp "$root/rtl/mie_counter.sv" "$work/counter.sv"
cp "$root/rtl/mie_node_cache.sv" "$work/node_cache.sv"

# A mutant only counts as caught by a bench that passes on the design as it is
if ! COUNTER_RTL="$work/counter.sv" NODE_CACHE_RTL="$work/node_cache.sv" BUILD_DIR="$work/build0" \
     "$here/run.sh" > "$work/original.log" 2>&1; then
  echo "ERROR    the counter bench fails on the unchanged design, see $work/original.log"
  exit 1
fi

killed=0
survived=0
number=0

# Each line of a list: the bench message that must appear, the text to replace and its replacement
run_list() {
  local unit=$1 variable=$2 list=$3
  local message original replacement mutant log
  while IFS=$'\t' read -r message original replacement; do
    case "$message" in ''|'#'*) continue ;; esac
    number=$((number + 1))
    mutant="$work/${unit}_mutant$number.sv"
    log="$work/mutant$number.log"
    python3 "$here/../apply_mutant.py" "$work/$unit.sv" "$mutant" "$original" "$replacement"
    if env COUNTER_RTL="$work/counter.sv" NODE_CACHE_RTL="$work/node_cache.sv" "$variable=$mutant" \
         BUILD_DIR="$work/build$number" "$here/run.sh" > "$log" 2>&1; then
      echo "SURVIVED mutant $number ($unit): $replacement"
      survived=$((survived + 1))
    elif grep -q "^$message" "$log"; then
      echo "killed   mutant $number ($unit): $(grep -m1 "^$message" "$log")"
      killed=$((killed + 1))
    else
      echo "ERROR    mutant $number ($unit): no '$message' in $log"
      survived=$((survived + 1))
    fi
  done < "$list"
}

run_list counter COUNTER_RTL "$root/tests/cases/counter_mutants.txt"
run_list node_cache NODE_CACHE_RTL "$root/tests/cases/node_cache_mutants.txt"

echo "$killed passed, $survived failed"
[ "$survived" -eq 0 ]
