#!/bin/bash
set -u

build_root=${BUILD_ROOT:-/var/cache/mie-build/ports}
repo=$(cd "$(dirname "$0")/../../.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
threads=${THREADS:-4}
passed=0
failed=0

build() {
  local bench=$1
  shift
  mkdir -p "$build_root/$bench"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$build_root/$bench" \
      "$repo/tests/unit/ports/$bench.sv" "$@" > "$build_root/$bench/build.log" 2>&1; then
    echo "build of $bench failed, see $build_root/$bench/build.log"
    failed=$((failed + 1))
    return 1
  fi
}

expect_pass() {
  local bench=$1
  local name=${2:-none}
  shift
  shift
  if "$build_root/$bench/V$bench" "$@" > "$build_root/$bench/run_$name.log" 2>&1 \
      && grep -q "^PASS" "$build_root/$bench/run_$name.log"; then
    echo "pass: $bench $name"
    passed=$((passed + 1))
  else
    echo "FAIL: $bench $name (see $build_root/$bench/run_$name.log)"
    grep -m 10 "^ERROR\|^FAIL" "$build_root/$bench/run_$name.log"
    failed=$((failed + 1))
  fi
}

expect_fault() {
  local bench=$1
  local fault=$2
  shift
  shift
  if "$build_root/$bench/V$bench" "+fault=$fault" "$@" > "$build_root/$bench/run_$fault.log" 2>&1; then
    echo "FAIL: $bench did not catch fault $fault"
    failed=$((failed + 1))
  else
    echo "pass: $bench caught fault $fault ($(grep -m 1 "^ERROR\|^FAIL" "$build_root/$bench/run_$fault.log"))"
    passed=$((passed + 1))
  fi
}

# CROSSBAR SLAVE
if build tb_axi_slave "$repo/rtl/mie_axi_slave.sv" "$repo/rtl/mie_clock_gate.sv" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
  expect_pass tb_axi_slave
  for fault in good_write bad_length partial_strobe order w_before_aw; do
    expect_fault tb_axi_slave "$fault"
  done
fi

# DRAM MASTER
if build tb_axi_master "$repo/rtl/mie_axi_master.sv" "$repo/rtl/mie_clock_gate.sv" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
  expect_pass tb_axi_master
  for fault in kinds order test_mode; do
    expect_fault tb_axi_master "$fault"
  done
fi

# REGISTER PATH
reg_path_sources=("$repo/rtl/mie_sync.sv" "$repo/rtl/mie_reset_sync.sv" "$repo/rtl/mie_ahb_regs.sv"
  "$repo/rtl/mie_reg_cdc.sv" "$repo/rtl/mie_clock_gate.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
if build tb_reg_path "${reg_path_sources[@]}" "$repo/rtl/mie_core_regs.sv"; then
  expect_pass tb_reg_path
  for fault in registers core_in_reset core_reset_sweep fabric_reset_sweep; do
    expect_fault tb_reg_path "$fault"
  done
  # A core clock of 20 MHz still passes; without the settle wait it fails at 25 MHz
  expect_pass tb_reg_path slow_core +clk_half=25
  expect_fault tb_reg_path no_settle +clk_half=20
  expect_pass tb_reg_path error_saturation +test=error_saturation
fi

# CORE REGISTER MUTANTS
# Each line of the list: the test that must fail, the text to replace and its replacement.
# The bench is built again on each mutated copy, and the run must end in its own verdict.
mutant_number=0
while IFS=$'\t' read -r test original replacement <&3; do
  case "$test" in ''|'#'*) continue ;; esac
  mutant_number=$((mutant_number + 1))
  mutant_root=$build_root/core_regs_mutant$mutant_number
  mkdir -p "$mutant_root"
  if ! python3 "$repo/tests/unit/apply_mutant.py" "$repo/rtl/mie_core_regs.sv" "$mutant_root/mie_core_regs.sv" \
      "$original" "$replacement"; then
    echo "FAIL: core register mutant $mutant_number does not apply"
    failed=$((failed + 1))
    continue
  fi
  build_root=$mutant_root build tb_reg_path "${reg_path_sources[@]}" "$mutant_root/mie_core_regs.sv" || continue
  log=$mutant_root/run_$test.log
  if "$mutant_root/tb_reg_path/Vtb_reg_path" "+test=$test" > "$log" 2>&1; then
    echo "FAIL: tb_reg_path $test did not catch core register mutant $mutant_number ($replacement)"
    failed=$((failed + 1))
  elif grep -q "^FAIL tb_reg_path" "$log" && grep -q "^ERROR" "$log"; then
    echo "pass: tb_reg_path $test caught core register mutant $mutant_number ($(grep -m 1 "^ERROR" "$log"))"
    passed=$((passed + 1))
  else
    echo "FAIL: tb_reg_path $test on core register mutant $mutant_number ended without a verdict, see $log"
    failed=$((failed + 1))
  fi
done 3< "$repo/tests/cases/core_regs_mutants.txt"
if [ "$mutant_number" -eq 0 ]; then
  echo "FAIL: no core register mutant was read"
  failed=$((failed + 1))
fi

# WRAPPERS, WITH THE KIT'S MACRO AND CELL MODELS
if build tb_wrappers "$repo/rtl/mie_sram_512x32.sv" "$repo/rtl/mie_sram_256x32.sv" \
    "$repo/rtl/mie_clock_gate.sv" "$repo/rtl/mie_sync.sv" "$repo/rtl/mie_reset_sync.sv" \
    "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
  expect_pass tb_wrappers
  for fault in sram reset_sync; do
    expect_fault tb_wrappers "$fault"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
