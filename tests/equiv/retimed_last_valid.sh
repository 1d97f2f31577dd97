#!/usr/bin/env bash
# SBY tasks on the walker's last-major entries: prove, cover and noreset (which must fail).
# Usage: tests/equiv/retimed_last_valid.sh [OUT]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-${MIE_RETIMED_OUT:-$here/../../build/checks/retimed}}
mkdir -p "$out"
out=$(cd "$out" && pwd)

status=0
cd "$here"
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
