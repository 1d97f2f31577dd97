#!/usr/bin/env bash
# Proves that the two surviving mutants change nothing at the ports.
# Usage: tests/equiv/run.sh [dispatch] [resign_order] [walker] [master_bursts] [master_bursts_mutant] [master_bursts_gate]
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
  gates=0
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
    master_bursts)
      annotate mie_axi_master master_bursts.svh
      if [ "${MIE_EQUIV_MUTANT:-}" = gate ]; then
        python3 - "$work/mie_axi_master.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
enable = "      .en      (read_alloc[i]),"
assert text.count(enable) == 1, "read slot gate enable not found"
open(path, "w").write(text.replace(enable, "      .en      (read_accept),"))
PY
      elif [ -n "${MIE_EQUIV_MUTANT:-}" ]; then
        python3 - "$work/mie_axi_master.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
clear = "          read_beat[i]   <= '0;\n        end else if (ar_load"
assert text.count(clear) == 1, "beat counter clear not found"
open(path, "w").write(text.replace(clear, "        end else if (ar_load"))
PY
      fi
      top=mie_axi_master
      files="mie_axi_master.sv clock_gate_box.sv"
      cuts="mie_axi_master/w:r_data_in mie_axi_master/w:m_axi_wdata"
      extra=""
      gates=1
      ;;
    master_bursts_mutant)
      # The master with its beat counter left uncleared when a slot is taken must fail master_bursts
      mutant_work="$work/mutant"
      if MIE_EQUIV_MUTANT=1 MIE_EQUIV_BUILD="$mutant_work" bash "$here/run.sh" master_bursts > /dev/null; then
        echo "FAIL  $proof: master_bursts passed on the mutant"
        status=1
      elif grep -q 'failed assertion mie_axi_master.resign_beats_in_order ' "$mutant_work/master_bursts.log"; then
        echo "PASS  $proof: $(grep -m1 'failed assertion' "$mutant_work/master_bursts.log" | sed 's/.*summary: *//')"
      else
        echo "FAIL  $proof: no failure of resign_beats_in_order, see $mutant_work/master_bursts.log"
        status=1
      fi
      continue
      ;;
    master_bursts_gate)
      # The master with every read slot gated on any accepted read must fail master_bursts, which shows
      # that the gates reach the proof as enables
      mutant_work="$work/gate"
      if MIE_EQUIV_MUTANT=gate MIE_EQUIV_BUILD="$mutant_work" bash "$here/run.sh" master_bursts > /dev/null; then
        echo "FAIL  $proof: master_bursts passed on the mutant"
        status=1
      elif grep -q 'failed assertion mie_axi_master.resign_beats_in_order ' "$mutant_work/master_bursts.log"; then
        echo "PASS  $proof: $(grep -m1 'failed assertion' "$mutant_work/master_bursts.log" | sed 's/.*summary: *//')"
      else
        echo "FAIL  $proof: no failure of resign_beats_in_order, see $mutant_work/master_bursts.log"
        status=1
      fi
      continue
      ;;
    *)
      echo "unknown proof $proof"
      exit 2
      ;;
  esac
  cp "$here"/*.sv "$here"/*.svh $extra "$work/"

  # Each clock gate becomes an enable, on clk, of the flops behind it: en | test_en
  read_design="read_slang --allow-use-before-declare -DFORMAL --top $top $files"
  inputs="$(for f in $files; do echo "$work/$f"; done)"
  if [ "$gates" = 1 ]; then
    # Arrays stay flops, so that each row keeps the clock of its own gate
    (cd "$work" && yosys -q -l "$proof.gates.log" -p "$read_design --no-implicit-memories; prep -top $top; write_rtlil $proof.gated.il" > /dev/null \
      && python3 "$here/gate_enables.py" "$proof.gated.il" "$proof.enabled.il" >> "$proof.gates.log") \
      || { echo "FAIL  $proof: the gates were not replaced, see $work/$proof.gates.log"; status=1; continue; }
    read_design="read_rtlil $proof.enabled.il"
    inputs="$work/$proof.enabled.il"
  fi
  cat > "$work/$proof.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
$read_design
cutpoint -blackbox
${cuts:+cutpoint $cuts}
prep -top $top

[files]
$inputs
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
