#!/usr/bin/env bash
# Proves that the two surviving mutants change nothing at the ports.
# Usage: tests/equiv/run.sh [dispatch] [resign_order] [walker]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MIE_EQUIV_BUILD:-/var/cache/mie-build/equiv}
mkdir -p "$work"

# Copy of a module with a check file included before its last endmodule
annotate() {
  python3 - "$root/rtl/$1.sv" "$work/$1.sv" "$2" <<'PY'
import sys
source, target, check = sys.argv[1:4]
text = open(source).read()
cut = text.rindex("endmodule")
open(target, "w").write(text[:cut] + f'`include "{check}"\n' + text[cut:])
PY
}

status=0
proofs=("$@")
[ ${#proofs[@]} -gt 0 ] || proofs=(dispatch resign_order walker)
for proof in "${proofs[@]}"; do
  case "$proof" in
    dispatch)
      annotate mie_dispatch dispatch_desc_count.svh
      top=dispatch_engine
      files="dispatch_engine.sv mie_dispatch.sv mie_cmac_engine.sv aes_round_cut.sv clock_gate_cut.sv"
      cuts="mie_cmac_engine/w:state mie_dispatch/w:*beat_data"
      extra="$root/rtl/mie_cmac_engine.sv"
      ;;
    resign_order)
      annotate mie_dispatch dispatch_resign_order.svh
      top=dispatch_engine
      files="dispatch_engine.sv mie_dispatch.sv mie_cmac_engine.sv aes_round_cut.sv clock_gate_cut.sv"
      cuts="mie_cmac_engine/w:state mie_dispatch/w:*beat_data"
      extra="$root/rtl/mie_cmac_engine.sv"
      ;;
    walker)
      annotate mie_walker walker_beats_done.svh
      top=mie_walker
      files="mie_walker.sv"
      cuts=""
      extra=""
      ;;
    *)
      echo "unknown proof $proof"
      exit 2
      ;;
  esac
  cp "$here"/*.sv "$here"/*.svh $extra "$work/"
  cat > "$work/$proof.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --allow-use-before-declare -DFORMAL --top $top $files
cutpoint -blackbox
${cuts:+cutpoint $cuts}
prep -top $top

[files]
$(for f in $files; do echo "$work/$f"; done)
$(for f in "$here"/*.svh; do echo "$work/$(basename "$f")"; done)
SBY
  if (cd "$work" && timeout 1800 sby -f "$proof.sby" > "$proof.log" 2>&1); then
    echo "PASS  $proof: $(grep -m1 'DONE' "$work/$proof.log")"
  else
    echo "FAIL  $proof: $(grep -m1 -E 'DONE|ERROR' "$work/$proof.log" || echo 'no verdict'), see $work/$proof.log"
    status=1
  fi
done
exit $status
