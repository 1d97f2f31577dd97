#!/usr/bin/env bash
# Proves that the two surviving mutants change nothing at the ports, the rules their proofs rest on, and that the
# seal record waits for the log.
# Usage: tests/equiv/run.sh [dispatch] [resign_order] [walker] [master_bursts] [master_bursts_mutant]
#        [master_bursts_gate] [seal] [seal_d2052c7] [counter_results] [flush_cursor] [flush_cursor_unloaded]
# MIE_EQUIV_RTL names a revision whose rtl/ files are proven instead of the checkout's.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MIE_EQUIV_BUILD:-/var/cache/mie-build/equiv}
mkdir -p "$work"

# RTL file of the checkout, or of a revision
rtl_source() {
  if [ -n "$revision" ]; then
    git -C "$root" show "$revision:rtl/$1.sv"
  else
    cat "$root/rtl/$1.sv"
  fi
}

# Copy of a module with a check file included before its last endmodule
annotate() {
  rtl_source "$1" > "$work/$1.source"
  python3 - "$work/$1.source" "$work/$1.sv" "$2" <<'PY'
import sys
source, target, check = sys.argv[1:4]
text = open(source).read()
cut = text.rindex("endmodule")
open(target, "w").write(text[:cut] + f'`include "{check}"\n' + text[cut:])
PY
}

# Text mutant of a copied file, in place
mutate() {
  python3 "$root/tests/unit/apply_mutant.py" "$1" "$1" "$2" "$3"
}

# A copy with mutant MUTANT, in folder DIR, must fail PROOF at ASSERTION
mutant_fails() {
  local dir=$work/$1 mutant=$2 target=$3 assertion=$4
  if MIE_EQUIV_MUTANT=$mutant MIE_EQUIV_BUILD="$dir" bash "$here/run.sh" "$target" > /dev/null; then
    echo "FAIL  $proof: $target passed on the mutant"
    return 1
  elif grep -q "failed assertion $assertion " "$dir/$target.log"; then
    echo "PASS  $proof: $(grep -m1 'failed assertion' "$dir/$target.log" | sed 's/.*summary: *//')"
  else
    echo "FAIL  $proof: no failure of ${assertion##*.}, see $dir/$target.log"
    return 1
  fi
}

status=0
proofs=("$@")
[ ${#proofs[@]} -gt 0 ] || proofs=(dispatch resign_order walker master_bursts master_bursts_mutant master_bursts_gate seal seal_d2052c7
                                   counter_results flush_cursor flush_cursor_unloaded)
for proof in "${proofs[@]}"; do
  revision=${MIE_EQUIV_RTL:-}
  options=""
  expect=pass
  gates=0
  limit=1800
  cp "$here"/*.sv "$here"/*.svh "$work/"
  case "$proof" in
    dispatch)
      annotate mie_dispatch dispatch_desc_count.svh
      rtl_source mie_cmac_engine > "$work/mie_cmac_engine.sv"
      top=dispatch_engine
      files="dispatch_engine.sv mie_dispatch.sv mie_cmac_engine.sv aes_round_cut.sv clock_gate_box.sv"
      cuts="$top/w:u_engine.state $top/w:u_dispatch.g_stage*beat_data"
      gates=1
      ;;
    resign_order)
      annotate mie_dispatch dispatch_resign_order.svh
      rtl_source mie_cmac_engine > "$work/mie_cmac_engine.sv"
      top=dispatch_engine
      files="dispatch_engine.sv mie_dispatch.sv mie_cmac_engine.sv aes_round_cut.sv clock_gate_box.sv"
      cuts="$top/w:u_engine.state $top/w:u_dispatch.g_stage*beat_data"
      gates=1
      limit=3600  # abc pdr took 26 minutes on the gated engine
      ;;
    walker)
      annotate mie_walker walker_beats_done.svh
      top=mie_walker
      files="mie_walker.sv clock_gate_box.sv"
      cuts=""
      gates=1
      ;;
    seal | seal_d2052c7)
      # The fault of the seal's last check must show on the RTL before its fix.
      if [ "$proof" = seal_d2052c7 ]; then
        revision=d2052c7
        expect=fail
      fi
      for unit in mie_sealer mie_walker; do
        rtl_source "$unit" > "$work/$unit.sv"
      done
      top=sealer_walker
      files="sealer_walker.sv mie_sealer.sv mie_walker.sv counter_cut.sv sram_cut.sv clock_gate_box.sv"
      cuts=""
      for wire in clear_set fill_block parent_block evict_block wb_block sibling_block wb_old_parent wb_new_parent \
                  fill_tag sibling_tag wb_tag x_tag x_tag_old x_dram_tag \
                  entry_active w_committed bdone_pending x_state line_writes_out zero_line stage_busy; do
        cuts+=" $top/w:u_walker.$wire"
      done
      for wire in root_q record_root_q record_generation_q record_value_q record_tag_q generation_q session_q \
                  monotonic_q next_value_q learnt_value_q timer_q wait_count_q \
                  flash_state_q flash_done_q flash_ok_q learnt_valid_q log_count0_q log_count1_q flush_index_q; do
        cuts+=" $top/w:u_sealer.$wire"
      done
      options="aigsmt z3"
      gates=1
      ;;
    counter_results)
      annotate mie_counter counter_results.svh
      top=mie_counter
      files="mie_counter.sv clock_gate_box.sv"
      cuts="$top/w:r_old $top/w:r_new $top/w:h1_data"
      options="aigsmt z3"
      gates=1
      ;;
    master_bursts)
      annotate mie_axi_master master_bursts.svh
      if [ "${MIE_EQUIV_MUTANT:-}" = gate ]; then
        mutate "$work/mie_axi_master.sv" "      .en      (read_alloc[i])," "      .en      (read_accept),"
      elif [ -n "${MIE_EQUIV_MUTANT:-}" ]; then
        mutate "$work/mie_axi_master.sv" $'          read_beat[i]   <= \'0;\n        end else if (ar_load' \
          "        end else if (ar_load"
      fi
      top=mie_axi_master
      files="mie_axi_master.sv clock_gate_box.sv"
      cuts="mie_axi_master/w:r_data_in mie_axi_master/w:m_axi_wdata"
      gates=1
      ;;
    master_bursts_mutant)
      # The master with its beat counter left uncleared when a slot is taken must fail master_bursts
      mutant_fails mutant 1 master_bursts mie_axi_master.resign_beats_in_order || status=1
      continue
      ;;
    master_bursts_gate)
      # The master with every read slot gated on any accepted read must fail master_bursts, which shows
      # that the gates reach the proof as enables
      mutant_fails gate gate master_bursts mie_axi_master.resign_beats_in_order || status=1
      continue
      ;;
    flush_cursor)
      annotate mie_walker walker_flush_cursor.svh
      if [ "${MIE_EQUIV_MUTANT:-}" = unloaded ]; then
        mutate "$work/mie_walker.sv" "assign flush_cursor_load = flush_accept | (state == S_FL_UP)" \
          "assign flush_cursor_load = (state == S_FL_UP)"
      fi
      top=mie_walker
      files="mie_walker.sv clock_gate_box.sv"
      cuts=""
      gates=1
      ;;
    flush_cursor_unloaded)
      # A walker that starts a flush without loading the cursor must fail flush_cursor
      mutant_fails unloaded unloaded flush_cursor mie_walker.flush_cursor_loaded_first || status=1
      continue
      ;;
    *)
      echo "unknown proof $proof"
      exit 2
      ;;
  esac
  rm -f "$work"/*.source

  # Each clock gate becomes an enable, on clk, of the flops behind it: en | test_en
  # A unit without gates yet passes through unchanged.
  read_design="read_slang --allow-use-before-declare -DFORMAL --top $top $files"
  inputs="$(for f in $files; do echo "$work/$f"; done)"
  gate_note=""
  if [ "$gates" = 1 ]; then
    # Arrays stay flops, so that each row keeps the clock of its own gate
    (cd "$work" && yosys -q -l "$proof.gates.log" -p "$read_design --no-implicit-memories; prep -top $top; write_rtlil $proof.gated.il" > /dev/null \
      && python3 "$here/gate_enables.py" "$proof.gated.il" "$proof.enabled.il" >> "$proof.gates.log") \
      || { echo "FAIL  $proof: the gates were not replaced, see $work/$proof.gates.log"; status=1; continue; }
    read_design="read_rtlil $proof.enabled.il"
    inputs="$work/$proof.enabled.il"
    gate_note=" ($(tail -n 1 "$work/$proof.gates.log" | sed 's/^[^:]*: //'))"
  fi
  cat > "$work/$proof.sby" <<SBY
[options]
mode prove
$options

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
  verdict=0
  (cd "$work" && timeout "$limit" sby -f "$proof.sby" > "$proof.log" 2>&1) || verdict=$?
  if [ "$expect" = pass ] && [ $verdict -eq 0 ]; then
    echo "PASS  $proof: $(grep -m1 'DONE' "$work/$proof.log")$gate_note"
  elif [ "$expect" = fail ] && grep -q 'DONE (FAIL' "$work/$proof.log" \
       && grep -q 'Assert failed in .*seal_log_closed' "$work/$proof.log" \
       && ls "$work/$proof"/engine_0/trace*.vcd > /dev/null 2>&1; then
    echo "PASS  $proof: fails as expected, $(grep -m1 'Assert failed' "$work/$proof.log" | sed 's/.*Assert/Assert/')$gate_note"
  else
    echo "FAIL  $proof: $(grep -m1 -E 'DONE|ERROR' "$work/$proof.log" || echo 'no verdict'), see $work/$proof.log"
    status=1
  fi
done
exit $status
