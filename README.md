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

Figures come from r09, one `make signoff` from a clean checkout of 6406567
(records in `runs/`), unless another run is named. Timing is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% OCV and the
uncertainties of the limits. Paths through the SRAMs rest on their
typical-only view, so those slacks, power and IR drop are estimates.

| Target | Limit | Base | ECO |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (r09); release PASS, 30 (r10) | release PASS, 31 checks (r10) |
| Core clock, setup, func and shift | 12.82 ns, slack >= 0 | +1.076 ns | +1.077 ns |
| Hold at ff | slack >= 0 | +0.080 ns | +0.080 ns |
| Insertion delay at ss (own clock report) | <= 3.5 ns | 3.004 ns most, 2.874 ns mean | 3.005 ns most, 2.875 ns mean |
| Port skew at the registers | 2% of the period or 300 ps | 0.105 ns (sign-off clocks) | 0.105 ns |
| Static IR drop | <= 3% a rail | 0.05% (estimate) | 0.05% (estimate) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 |
| DRC and LVS | clean | clean (density is the chip's check) | clean |
| Engine state loop | one cycle | slack +1.289 ns at ss, routed | +1.288 ns |
| Load-select control reserve | >= 1.0 ns | 2.825 ns | 2.334 ns |
| Counter loop | 7 ns | slack +3.497 ns | +3.500 ns |
| Verdict latency, uncontended | <= 59 cycles | 56 cycles | 56 cycles |
| Sustained rate on counter hits | <= 56 cycles a line (one engine) | 54.65 | 54.65 |
| Die area | <= 6,700,000 um2 | 3164.10 x 2117.12 um, 6,698,779 um2 | the same (frozen) |
| Cells placed | | 83,785 (63,449 at synthesis) | 83,820 |
| ECO cells added and moved | <= 300 | | 40 (39 added, 1 moved, 4 removed, 3 resized) |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | 97.6% and 96.0% | 97.6% and 96.0% |
| Port trace against the unrestructured RTL | cycle for cycle | equal, 5,897 handshakes | equal, 5,897 handshakes |

## Status

Release 1.0 is declared at the commit that records r10. Both revisions are
**signed off**. One `make signoff` from a clean checkout of 6406567 (r09)
built both, gave SIGNOFF PASS for the base (29 checks) and passed every own
check on both layouts; the ECO's run there passed 29 checks, but its routing
rules check was killed for memory while both runs shared the machine. The
release runs (r10) on the same build then gave SIGNOFF PASS with the release
bars for both: `mie` 30 checks, `mie_eco` 31 checks, each with its figures
matching the record.

Closed:

- The revised limits (56 cycles a line for one engine, the die area at
  freeze), with no open item in `signoff/pending`.
- Two base fixes with their runs (runs/r07): writes at the end of a
  session's majors are refused with SLVERR instead of letting the major
  carry into the session bits (test=carry fails on the frozen RTL), and the
  seal's last check waits for the walker, its log FIFO and every node write.
- The port trace records the AHB data phase at its sampling edge and matches
  the unrestructured RTL cycle for cycle; the bench's eleven runs take about
  7 s of the 40 s budget.
- The clock tree: each clock gate copy spans at most 200 um, and clocks
  propagate after the tree, so insertion at ss is 3.004 ns (3.449 before).
- The late change as a scripted placement ECO on the routed base database:
  40 cells added or moved, the new flops on existing clock leaves and in
  chains 2 and 4, the clock tree and macros unchanged (sign-off frozen
  check). The bench tells the revisions apart, and the ECO's trace matches
  both the unrestructured RTL with the same change and the base.
- Hand-off views of both revisions (`make views`, `make check-views`).

Open:

- The seal-eviction run does not fail on the frozen RTL (about 130 timings
  tried), so that fix is not shown by a failing test (runs/r07).
- Two mutants stay alive; SBY proofs show that neither changes the ports
  (tests/equiv), the walker's under an assumption about the DRAM master.
- 45 registers of the major-carry fix are listed under `[[retimed]]`: the
  RTL check's register comparison finds them different while the
  equivalence proof passes, and the cause was not found (runs/r08).
- The specification's open items: an unsealed reset loses the blocks written
  back since the last record, and the 32-bit monotonic value space.
- The placement packs the logic west of the macros at a target density of
  0.60; the counter unit and walker are not beside the data macros as
  planned (runs/r09). DRC density is the chip's check after its own fill.

The design is one flat level, so there is no hierarchy to time flat.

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

- `make signoff` builds the base from synthesis to GDS, builds the late
  change as an ECO on the base's routed database (`make eco-final`), runs the
  whole sign-off of both side by side and then the own checks on both
  layouts (scan shift through all eight chains, four-state reset check,
  clock report, floorplan check, hold paths, unit sizes, the ECO cell count
  and netlist check, loop slacks), and builds and checks the hand-off views
  of both. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make release` runs the sign-off of both revisions with the release bars.
- `make views check-views` (and with `VIEWS_REV=eco
  VIEWS_DB=build/mie_eco/eco_4_detail_route.odb` for the ECO) write and read
  back the GDS, LEF, Liberty at three corners, netlists, SPEF and
  standalone SDC; `make check-views-fails` shows the check failing on five
  spoiled views.
- `make eco-bench-patched`, `make eco-bench-fails-on-base` and `make
  eco-trace-compare` run the ECO's bench, show its commit-hold check failing
  on the base RTL, and compare the ECO's port trace with the unrestructured
  RTL carrying the same change and with the base.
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
