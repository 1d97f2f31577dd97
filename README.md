# Celadonite-MIE

Celadonite-MIE is the DRAM integrity engine of an automotive secure gateway
SoC. It sits between the crossbar and the DRAM controller and guards 64 MiB of
external DRAM against replay and rollback, across loss of power too. Every
64-byte line carries a 64-bit AES-CMAC tag over its data, address and counter.
The counters form an arity-8 tree in DRAM with a 512-block node cache on chip,
and the root is sealed to a replay-protected flash record. The block is built
flat in sky130 (sky130_fd_sc_hd and eight sky130 SRAM macros) for a 78 MHz core
clock and a 50 MHz AHB-Lite fabric clock.

![placed layout](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports
and registers is [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets and results

Figures come from the runs named beside them (records in `runs/`). Timing is
at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% OCV and the
uncertainties of the limits. Paths through the SRAMs rest on their
typical-only view, so those slacks, power and IR drop are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, func and shift | 12.82 ns, slack >= 0 | +1.393 ns (sign-off slack passed) | r06, be94446 |
| Hold at ff | slack >= 0 | +0.036 ns | r06, be94446 |
| Insertion delay at ss | <= 3.5 ns | 3.256 ns most, 3.081 ns mean (clock report) | r06, be94446 |
| Port skew at the registers | 2% of the period or 300 ps | passed (sign-off clocks) | r06, be94446 |
| Static IR drop | <= 3% a rail | passed (estimate) | r06, be94446 |
| Signal layers | met1 to met4 | met1 to met4 (sign-off routing, floorplan check) | r06, be94446 |
| DRC and LVS | clean | clean (density not checked) | r06, be94446 |
| Engine state loop | one cycle | slack 1.045 ns at placement | r03, 99d7b42 |
| Load-select control reserve | >= 1.0 ns | 2.631 ns at placement | r03, 99d7b42 |
| Counter loop | 7 ns | slack 3.256 ns at placement | r03, 99d7b42 |
| Verdict latency, uncontended | <= 59 cycles | 56 cycles | r06, be94446 |
| Sustained rate on counter hits | 28 cycles a line (two engines) | 54.65 at ENGINES = 1 (56 scaled), open | r06, be94446 |
| Outline | about 3:2, 45% at first placement | core 3140.4 x 2094.4 um, 46.3% | r06, be94446 |
| Cells | about 38,000 placed | 79,502 placed | r06, be94446 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | r06, be94446 |
| Coverage | 90% of lines and branches | passed | r06, be94446 |

## Status

The block is **not signed off**. The third whole sign-off run (r06) passed
all 28 checks that apply and ended SIGNOFF OPEN: the one open item, in
`signoff/pending`, is the throughput goal written for two engines.

The RTL is frozen at d2052c7: later RTL changes need a reason from a report,
a review or a failing test. The late change is written as a patch
(`eco/late_change.patch`, built in a copy by `make eco-rtl eco-synth
eco-timing eco-bench-patched`) and was timed against the base before the freeze.

Closed:

- Specification, interface, review table (R1 to R22, the six cases of the
  second review and the model counterexamples M1 to M7) and integration
  notes.
- Murphi models of the walker, cache, sealer and DRAM messages and of the
  counter pipeline (`make model`, outside CI), and the Python reference
  model with the FIPS-197 and SP 800-38B figures.
- Full RTL, ENGINES = 1 by the plan's placed-count rule
  (runs/r02_engine_count.rst).
- The self-checking bench (nine runs, all pass in the sign-off build),
  mutants (28 of 30, 20 of 20), coverage, and the port-trace comparison with
  the unrestructured RTL.
- Constraints for both modes, the flow from synthesis to a routed, filled
  database and a merged GDS with DRC and LVS clean, `make signoff`, and the
  own checks: scan shift
  simulation through all eight chains, the four-state reset check, the clock
  report and the floorplan check.

Open:

- The throughput goal of 28 cycles a line is written for two engines; one
  engine gives 54.65 against the scaled 56.
- The placement ECO on the routed database, its sign-off configuration
  (`mie_eco`) and the hand-off views are not built. No bench run yet holds a
  node job under the late change's rule.
- The design is 79,502 placed cells against the plan's 38,000, and the
  specification's open items list the known design limits (major carry,
  unsealed reset, seal against read evictions, monotonic value space).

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

Other targets: `make place` (synthesis to detailed placement), `make model`
(the Murphi models, outside CI), `make equiv-fails`, `make ci-flow-fails` and
`make check-floorplan-fails` (each check seen failing on a bad input),
`make xcheck`, `make scan-sim` and `make clock-report` (own checks),
`make signoff` (the layout to GDS, the whole sign-off run and the own checks
on the final layout), and `make eco-rtl eco-synth eco-timing eco-bench-patched` (the
late change in a copy).

The project needs the sign-off command `signoff`, which judges every result
(only SIGNOFF PASS is signed off), and the synthesis, place-and-route,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD and rumur
(for `make model`) are open tools. The process kit is sky130A with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

`build/` holds every result and is never committed.
