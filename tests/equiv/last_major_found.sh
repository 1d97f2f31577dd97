#!/usr/bin/env bash
# Usage: tests/equiv/last_major_found.sh [OUT]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-${BUILD_DIR:-$root/build/checks/last_major_found}}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# STAGE THE DESIGN AND ITS MUTANT
# The mutant task reads the walker with found_known stuck at 0 and must fail.
src=$out/src
rm -rf "$src"
mkdir -p "$src/design" "$src/mutant"
cp "$here/last_major_found.sby" "$here/last_major_found.sv" "$src/"
cp "$root/rtl/mie_walker.sv" "$src/design/mie_walker.sv"
python3 - "$src/design/mie_walker.sv" "$src/mutant/mie_walker.sv" <<'PY'
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"assign found_known\s*=[^;]*;", "assign found_known    = 1'b0;", text)
if count != 1:
    sys.exit(f"found_known assignment found {count} times")
open(target, "w").write(text)
PY

# RUN THE TASKS
status=0
cd "$src"
for task in prove cover mutant; do
  rm -rf "$out/$task"
  if timeout 1800 sby -d "$out/$task" -f "$src/last_major_found.sby" "$task" > "$out/$task.log" 2>&1; then
    echo "PASS  $task: $(grep -m1 'DONE' "$out/$task.log")"
  else
    echo "FAIL  $task: $(grep -m1 -E 'DONE|ERROR' "$out/$task.log" || echo 'no verdict'), see $out/$task.log"
    status=1
  fi
done
exit $status
