# Celadonite-MIE

Celadonite-MIE is the DRAM integrity engine of an automotive secure gateway
SoC. It sits between the crossbar and the DRAM controller and guards 64 MiB of
external DRAM against replay and rollback, across loss of power too. Every
64-byte line carries a 64-bit AES-CMAC tag over its data, address and counter.
The counters form an arity-8 tree in DRAM with a 512-block node cache on chip,
and the root is sealed to a replay-protected flash record. The block is built
flat in sky130 (sky130_fd_sc_hd and eight sky130 SRAM macros) for a 78 MHz core
clock and a 50 MHz AHB-Lite fabric clock.

| Base revision | ECO revision (late change) |
|---|---|
| ![base layout](doc/layout.png) | ![ECO layout](doc/layout_eco.png) |

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports
and registers is [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

The block ships in two revisions. The base holds every node-MAC job while a
snapshot commits to flash. The late change holds only the jobs logged after
the snapshot boundary; it is built as a placement ECO on the base's routed
database (`eco/late_change.patch`, `flow/eco_patch.tcl`, `flow/eco_route.tcl`).

## Targets and results

Release 1.0.1 is the release 1.0 design, RTL and layout unchanged, signed off
again from one clean `make signoff` with both revisions' runs one after the
other, and with the open points of 1.0 answered (see Status). Its figures come
from r12: `make signoff SIGNOFF_FLAGS=--record` and then `make release`, in a
clean clone of 43f3818 with an empty build folder. The 1.0 figures come from
r09 and r10 (6406567). Timing is at ss_100C_1v60 for setup and ff_n40C_1v95
for hold, with 5% OCV and the uncertainties of the limits. Paths through the
SRAMs rest on their typical-only view, so those slacks, power and IR drop are
estimates.

| Target | Limit | 1.0.1 base (r12) | 1.0.1 ECO (r12) | 1.0 base / ECO (r09, r10) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks; release PASS, 30 checks | PASS, 30 checks; release PASS, 31 checks | release PASS, 30 / 31 checks; the ECO's whole run killed for memory in r09 |
| Core clock, setup, func and shift | 12.82 ns, slack >= 0 | +1.076 ns | +1.077 ns | +1.076 / +1.077 ns |
| Hold at ff | slack >= 0 | +0.080 ns | +0.080 ns | +0.080 / +0.080 ns |
| Insertion delay at ss (own clock report) | <= 3.5 ns | 3.004 ns most, 2.874 ns mean | 3.005 ns most, 2.875 ns mean | 3.004 / 3.005 ns most |
| Port skew at the registers | 2% of the period or 300 ps | 0.105 ns (sign-off clocks) | 0.105 ns | 0.105 / 0.105 ns |
| Static IR drop | <= 3% a rail | 0.05% (estimate) | 0.05% (estimate) | 0.05% / 0.05% (estimate) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 |
| DRC and LVS | clean | clean (density is the chip's check) | clean | clean / clean |
| Engine state loop | one cycle | slack +1.289 ns at ss, routed | +1.288 ns | +1.289 / +1.288 ns |
| Load-select control reserve | >= 1.0 ns | 2.825 ns | 2.334 ns | 2.825 / 2.334 ns |
| Counter loop | 7 ns | slack +3.497 ns | +3.500 ns | +3.497 / +3.500 ns |
| Verdict latency, uncontended | <= 59 cycles | 56 cycles | 56 cycles | 56 / 56 cycles |
| Sustained rate on counter hits | <= 56 cycles a line (one engine) | 54.65 (design built for 55) | 54.65 | 54.65 / 54.65 |
| Power at the sustained workload | | 120.11 mW (estimate) | 120.12 mW (estimate) | 120.11 / 120.12 mW |
| Die area | <= 6,700,000 um2 | 3164.10 x 2117.12 um, 6,698,779 um2 | the same (frozen) | the same |
| Cells placed | | 83,785 (63,449 at synthesis) | 83,820 (64,294 at synthesis) | 83,785 / 83,820 |
| ECO cells added and moved | <= 300 | | 40 (39 added, 1 moved, 4 removed, 3 resized) | 40 |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | 97.6% and 96.0% | 97.6% and 96.0% | 97.6% and 96.0% |
| Port trace against the unrestructured RTL | cycle for cycle | equal, 5,897 handshakes (CI) | equal, 5,897 handshakes (`make eco-trace-compare`) | equal / equal |
| Peak memory of one sign-off run, four jobs | within the 47 GB of the machine | 26.3 GiB, 44 min | 31.6 GiB, 45 min | not measured (two side by side were killed) |

## Status

Release 1.0.1 is declared at the commit that records r12. Both revisions are
**signed off**: one `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of 43f3818 with an empty build folder gave SIGNOFF PASS for `mie` and
`mie_eco` and passed every own check on both layouts, and `make release` on
the same build then gave SIGNOFF PASS with the release bars for both
(runs/r12). The commits after 43f3818 change only documents, run records
and proofs outside the build. Release 1.0 still builds from 5c79db5.

Closed in 1.0.1:

- The two revisions' sign-off runs go one after the other on four jobs each.
  One run peaks at 26 to 32 GiB of the machine's 47 GB (summed over its
  process tree) and takes 44 to 57 minutes. `make signoff` ends with every
  step's result, each run's verdict line and peak, and fails on anything
  that is not a pass. The whole `make signoff` takes 121 minutes here, and
  `make release` 111.
- The seal fix is shown to matter by the SBY proof `seal` (tests/equiv): a
  seal record is taken only with no logged node update outside the log and
  the DRAM. It fails on the RTL before the fix (d2052c7) with a trace in
  which a read eviction's logged parent increment is taken as the flush
  loop finds the bank empty, and passes on the released RTL (runs/r13).
- The walker mutant proof no longer rests on an assumption about the DRAM
  master: `master_bursts` proves the re-sign line bursts on the master under
  two named AXI read rules, and the walker proof asserts the one rule that
  the master proof takes of it (runs/r14).
- The `[[retimed]]` entry has its cause: the sign-off register comparison
  pairs the walker's two `last_valid` flops crosswise with the RTL. With the
  two renamed in a copy of the layout the check passes with no list; an SBY
  proof shows the RTL never holds `last_valid[1]` without `last_valid[0]`,
  and one clock from each forced state gives the RTL and the netlist the
  same next state (runs/r11). Only these two flops are listed now, so the
  other 43 registers are compared again.
- The view check's five spoiled-view cases ran on the r12 views of both
  revisions, and `goal.claimed` is 55 cycles a line, the rate one engine is
  built for.
- From 1.0: the revised limits, the two base fixes (runs/r07), the
  cycle-exact port trace, the clock tree within 3.5 ns, the late change as a
  scripted placement ECO with its bench and trace comparisons, and the
  hand-off views of both revisions.

Open:

- The `[[retimed]]` listing stands in for a fault of the sign-off command's
  register comparison, which pairs an ascending unpacked array's elements
  crosswise; our own proof and one-clock run (runs/r11) stand in for the
  comparison of those two flops.
- The seal proof finds no case for the wait on an empty log FIFO in the core
  (it fails without that wait only through a write that the crossbar slave
  never passes after writes close), and it cuts the log counts, so the
  flushed banks at the commit rest on the sealer's own compare and the bench.
  The seal-eviction bench run still passes on the RTL before the fix.
- Two control mutants survive the sign-off draw (runs/r12; the bars are
  met). The counter unit's dirtied result with `s4_apply & !s4_root` stuck
  at 1 is now caught by the counter unit bench, which checks every dirtied
  result against a reference dirty bit (`tests/unit/core/mutants.sh`). The
  walker's `found_known` stuck at 0 fails the SBY check
  `tests/equiv/last_major_found.sh`, which also covers a block found again,
  but its proof on the RTL did not finish in 14 minutes, so it stands as an
  undecided check.
- The master proof covers safety only (an early RLAST on a re-sign read would
  leave the walker waiting), and its two AXI rules and the start in reset are
  assumptions about the chip.
- The specification's open items: an unsealed reset loses the blocks written
  back since the last record, and the 32-bit monotonic value space.
- The placement packs the logic west of the macros at a target density of
  0.60; the counter unit and walker are not beside the data macros as
  planned (runs/r09). DRC density is the chip's check after its own fill.

The design is one flat level, so there is no hierarchy to time flat.

## Release 1.1 in progress

Release 1.1 recovers power by clock gating the registers that hold their
value most cycles, to bring `power_mw` to at most 108 mW in both revisions
(`signoff/mie_power.limits.toml`; 120.11 mW in 1.0.1). Main carries this work,
so its RTL is no longer release 1.0.1's, which builds from 114f7bf.

- The plan is in the specification's Clocking section (Clock gating of held
  registers): 126 gates on the RTL's exact load conditions, behind
  `mie_clock_gate` with the test enable on `scan_en`, estimated at 98.3 mW
  without any clock tree saving and 89 to 91 mW with it (estimates from the
  r09 power table, `make power-by-unit`, runs/power_by_unit_r09.txt).
- Its design review found six faults (G1 to G6 in doc/design_review.rst),
  each fixed in the plan.
- The enable screen on the release 1.0 layout keeps every planned group
  gated: the longest gate-to-flop delay is 0.716 ns at ss, and the closest
  enable has 1.356 ns against the 1.016 ns it needs (`make gating-screen`,
  runs/r15).
- The DRAM master is the first gated unit (16 gates). The bench, the port
  trace, the unit benches and the function checks pass unchanged, and
  `make gating-proof` proves the design equal to release 1.0 register by
  register, each gate taken as an enable, in both revisions
  (`make gating-proof-fails` shows it failing on three bad enables; runs/r16).

Still to come for 1.1: the other units, the layout and its clock gating
checks, the late change rebased on the gated RTL, and one `make signoff`
and `make release` of both revisions.

## Building and testing

The test command is

    make ci

It runs the lock, design, bench, mutants and coverage checks of the sign-off
command, the reference model's tests, the flow through global placement
and scan stitching with its floorplan check and the early sign-off run, the
equivalence of the stitched netlist with the RTL, the port-trace comparison
and the four-state reset check, and ends with a line `N passed, N failed`.
`.ci/run` installs what these use and calls it.

Other targets:

- `make signoff` builds the base from synthesis to GDS and runs its whole
  sign-off, then its own checks (scan shift through all eight chains,
  four-state reset check, clock report, floorplan check, hold paths, unit
  sizes), then builds the late change as an ECO on the base's routed
  database (`make eco-final`) and does the same for it (with the ECO cell
  count and netlist check and the loop slacks), and last builds and checks
  the hand-off views of both, with the check's spoiled-view cases. The two
  sign-off runs go one after the other on four jobs (`SIGNOFF_JOBS`), since
  one peaks at up to 32 GiB. It ends with a summary of every step's result
  and time, each run's verdict line and peak memory, and fails if any is not
  a pass. It takes 121 minutes on this machine (15 cores, 47 GB).
  `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make release` runs the sign-off of both revisions with the release bars,
  one after the other, on the build of `make signoff` (111
  minutes).
- `make views check-views` (and with `VIEWS_REV=eco
  VIEWS_DB=build/mie_eco/eco_4_detail_route.odb` for the ECO) write and read
  back the GDS, LEF, Liberty at three corners, netlists, SPEF and
  standalone SDC; `make check-views-fails` shows the check failing on five
  spoiled views.
- `make eco-bench-patched`, `make eco-bench-fails-on-base` and `make
  eco-trace-compare` run the ECO's bench, show its commit-hold check failing
  on the base RTL, and compare the ECO's port trace with the unrestructured
  RTL carrying the same change and with the base.
- `tests/equiv/run.sh` runs the SBY proofs, outside CI: the two surviving
  mutants and the rules they rest on, the master's re-sign bursts, and the
  seal record on the released RTL and, failing as it must, on d2052c7.
  `tests/equiv/retimed_last_valid.sh` and `tools/retimed_step.sh` show the
  cause of the `[[retimed]]` entry (tests/equiv/README.rst).
- `make gating-proof`, `make gating-proof-fails`, `make gating-screen` and
  `make power-by-unit` (with their `-fails` cases) serve release 1.1.
- `make place` (synthesis to detailed placement), `make model` (the Murphi
  models, outside CI), `make equiv-fails`, `make ci-flow-fails`, `make
  check-floorplan-fails` and `make eco-count-fails` (each check seen failing
  on a bad input), `make layout-picture` (the two pictures above).

The project needs the sign-off command `signoff`, which judges every result
(only SIGNOFF PASS is signed off), and the synthesis, place-and-route,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD and rumur
(for `make model`) are open tools. The process kit is sky130A with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

`build/` holds every result and is never committed.
