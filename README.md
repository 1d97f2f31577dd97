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

Release 1.3 mends six functional faults in the RTL, holds the outline frozen
at RTL freeze, and lays both revisions out again on it. Release **1.3 is
declared at 01b1be6**. `make signoff SIGNOFF_FLAGS=--record` of ddd3cd1 in a
clean clone with an empty build folder (r33) gave SIGNOFF PASS for the base
with every own check passing but the insertion, congestion, met4 and wire
goals (open, below), and stopped at the late change's frozen table, which
still named 1.2.1's spares. 01b1be6 names the spares that the late change
takes on this base, and the late change's sign-off, its own checks and the
hand-off views of both revisions then ran on r33's build (r34): SIGNOFF PASS for the late change (30 checks), every own check passing but the insertion, met4 and wire goals and the epoch-hold case, whose net finder does not find its nets in the new netlist (open, below), and every view check passing with its spoiled cases failing.
Between ddd3cd1 and 01b1be6 only documents, run records, signoff/pending
and the late change's frozen table change, so the layouts are the same. The
release bars (`make release`) were not run for 1.3. Release 1.2.1 stays
declared at 85c2da5 (r29 and r30) and builds from there, 1.2 from 36123a1,
1.1 from 866ae76, 1.0.1 from 114f7bf and 1.0 from 5c79db5.

Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% OCV
and the uncertainties of the limits. Paths through the SRAMs rest on their
typical-only view, so those slacks, power and IR drop are estimates. The
1.3 figures are r33's for the base and r34's for the late change, those of 1.2.1 r29's (equal to 1.2's r26).

| Target | Limit | 1.3 base (r33) | 1.3 ECO (r34) | 1.2.1 base (r29) | 1.2.1 ECO (r29) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks; release PASS (r30) | PASS, 30 checks; release PASS (r30) |
| Power at the sustained workload | <= 108 mW | 92.45 mW (estimate) | 92.47 mW (estimate) | 91.39 mW (estimate) | 91.41 mW (estimate) |
| Core clock, setup, func and shift | 12.82 ns, slack >= 0 | +0.800 ns | +0.834 ns | +0.524 ns | +0.485 ns |
| Hold at ff | slack >= 0 | +0.085 ns | +0.085 ns | +0.095 ns | +0.095 ns |
| Clock gate enables, setup at ss and hold at ff, both modes | slack >= 0 | +1.368 / +0.445 ns, 2,603 gate cells | +1.363 / +0.445 ns | +1.296 / +0.558 ns, 2,606 gate cells | +1.295 / +0.558 ns |
| Insertion delay at ss (own clock report) | <= 3.5 ns | 3.456 ns most, 3.227 ns mean | 3.457 ns most, 3.228 ns mean | 3.219 ns most, 2.999 ns mean | 3.220 ns most, 3.000 ns mean |
| Port skew at the registers (sign-off clocks) | 0.5 ns (sign-off's clocks check) | 0.240 ns | 0.240 ns | 0.141 ns | 0.141 ns |
| Clock pin slew at tt (sign-off clocks) | <= 150 ps | 133.7 ps | 133.8 ps | not recorded | not recorded |
| Static IR drop | <= 3% a rail | 0.05% (estimate) | 0.05% (estimate) | 0.05% (estimate) | 0.05% (estimate) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 |
| DRC and LVS | clean | clean | clean | clean | clean |
| Hand-off views against the routed block (own check) | every model arc within 20 ps | all 115 items pass, every arc within 6.1 ps (r34) | all 115 items pass, within 6.1 ps (r34) | all within 7.7 ps | all within 7.7 ps |
| Engine state loop | one cycle | slack +1.145 ns at ss, routed | +1.137 ns | +1.171 ns | +1.160 ns |
| Load-select control reserve | >= 1.0 ns | 2.146 ns | 1.860 ns | 1.623 ns | 1.300 ns |
| Counter loop | 7 ns | slack +4.082 ns | +4.082 ns | slack +3.217 ns | +3.217 ns |
| Verdict latency, uncontended | <= 59 cycles | 56 cycles | 56 cycles | 56 cycles | 56 cycles |
| Sustained rate on counter hits | <= 56 cycles a line (one engine) | 54.66 | 54.66 | 54.65 | 54.65 |
| Die area | 6,691,000 to 6,693,000 um2 (frozen outline) | 3160.88 x 2117.12 um, 6,691,962 um2 | the same (frozen) | 3130.06 x 2098.08 um, 6,567,116 um2 | the same |
| Cells after placement repair (`make unit-sizes`) | | 67,083 (56,489 at synthesis) | the base's and the ECO's own | not recorded | not recorded |
| Cell area | | 960,510 um2 | 960,840 um2 | 958,210 um2 | 958,770 um2 |
| Wire length | | 7.674 m | 7.683 m | 7.242 m | 7.252 m |
| Congestion at global route | no overflow | 23,758 gcell edges over the adjusted capacity by 32,377 tracks, all with free tracks; DRC clean | the base's | 14,737 gcell edges over the adjusted capacity by 17,831 tracks | the base's |
| ECO cells added and moved | <= 300 | | 59 (54 added, 2 spares taken over, 3 moved; 12 resized), 55 by the sign-off's count | | 74, 72 by the sign-off's count |
| Mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 97.5% and 95.8% | 97.5% and 95.8% | 97.8% and 96.1% | 97.8% and 96.1% |
| Port trace against the unrestructured RTL with the same mends | cycle for cycle | equal, 5,903 handshakes (CI) | equal, 5,903 handshakes, against the same change on the unrestructured RTL with the mends and against the base (`make eco-trace-compare` on 01b1be6) | equal, 5,897 handshakes | equal, 5,897 handshakes |
| Peak memory of one sign-off run, four jobs | within the 47 GB of the machine | 29.0 GiB, 63 min | 28.8 GiB, 67 min | 29.0 GiB | 31.0 GiB |

The layout rules and goals, measured by the project's own checks on the
final layouts (`make port-registers`, `make unit-regions`, `make goals`):

| Rule or goal | Bound | 1.3 base (r33) | 1.3 ECO (r34) | 1.2.1 base (r29) |
|---|---|---|---|---|
| Port registers within reach of their pins | 100 um | all, at most 77 um | all, at most 77 um | all, at most 74 um |
| Unit cell area inside its region | 90% each | 94.4% (sealer) to 99.9% | 94.4% (sealer) to 99.9% | 94.7% (sealer) to 99.9% |
| Insertion at ss (own clock report) | goal 3.35 ns | 3.456 ns, open | 3.457 ns, open | 3.219 ns |
| Skew at ss (own clock report) | goal 0.631 ns | 0.480 ns | 0.480 ns | 0.465 ns |
| Gcell edges over the adjusted capacity | goal under 11,053 | 23,758, open | the base's | 14,737, open |
| Busiest 100 um bin, met4 | goal under 85% | 112.8% at (1410, 811), open | 112.8% at (1410, 811), open | 105.2%, open |
| Wire length | goal under 5.805 m | 7.674 m, open | 7.683 m, open | 7.242 m, open |

The congestion, met4 and wire goals were missed after three attempts in 1.2
(runs/r23), because the regions lengthen the wires between units, and they
stay open. In 1.3 the wider clock rule on the tree's upper levels adds about
7,000 gcell edges (runs/r31). The insertion goal is missed by the tree's
draw: the best of fifteen trees on the placement reads 3.456 ns.

Power by unit at the typical corner (`make power-by-unit` of the base in r26
and r33, mW; the clock network is traced from the clock ports, so the tree's
buffers count as clock):

| Unit | Flops 1.2.1 | Flops 1.3 | Clock 1.2.1 | Clock 1.3 | Total 1.2.1 | Total 1.3 |
|---|---|---|---|---|---|---|
| tree walker | 0.73 | 0.79 | 3.55 | 3.62 | 4.67 | 5.17 |
| DRAM master | 0.93 | 0.93 | 1.76 | 2.19 | 3.12 | 3.48 |
| dispatch | 0.51 | 0.51 | 2.89 | 2.76 | 3.70 | 3.92 |
| root sealer | 0.68 | 0.68 | 1.06 | 1.19 | 6.08 | 6.22 |
| counter unit | 2.26 | 2.26 | 1.74 | 1.71 | 4.17 | 4.18 |
| node cache (macros 11.70) | 0.61 | 0.61 | 0.70 | 0.72 | 13.18 | 13.18 |
| core registers | 0.18 | 0.18 | 0.54 | 0.44 | 0.72 | 0.62 |
| engine | 2.04 | 1.94 | 1.11 | 1.23 | 9.17 | 9.07 |
| crossbar slave | 2.55 | 2.55 | 7.28 | 7.08 | 10.15 | 9.97 |
| key store | 0.03 | 0.03 | 2.03 | 2.17 | 3.01 | 3.21 |
| all cells and macros | 11.37 | 11.34 | 23.04 | 23.55 | 59.39 | 60.45 |

`power_mw` adds 4 mW for each of the eight SRAMs to the last row.

The base of 1.3 with each unit's cells in its own colour over its region
(`make unit-picture`):
![units of the 1.3 base](doc/units.png)

## Status

Main carries release 1.3, declared at 01b1be6 (r33 and r34); the commits
after it change documents, run records and the rows of signoff/pending only.

### Release 1.3

Closed:

- Six functional faults are mended in the RTL, each with a directed test in
  tests/bench that fails on the RTL of 1.2.1 (85c2da5) with its message and
  passes after the mend on the base, the late change and the late change at
  three engines (`make directed`, `make directed-fails`, runs/r32):
  a zero-fill re-sign lost to a read's line read at the walker's staging
  port (`zero_fill_race`), a line's tag write counted as issued when the
  DRAM master queued it, which let B pass the tag beat, a later write pass
  an earlier one at the DRAM and the seal pass a held tag write
  (`tag_issue`), a retried flush that wrote nothing after a failed flush
  write (`flush_retry`), a record tag parked behind a held node job in
  dispatch's small-job slot (`record_tag_slot`), an eviction waiting for log
  room while the flush waited for the walker (`log_room`), and the same stop
  in the brownout seal's drain (`seal_full_log`).
- The interface note states nine behaviours that a verifier had to guess:
  when a DRAM transfer ID is chosen, one AHB start rule after a fabric reset,
  DRAM errors during re-signs and write-backs, when AW and AR take turns,
  `IRQ_ENABLE`'s unused bits, the value a restore learns, a withdrawn flash
  word, the last AW after a brownout warning in `clk` edges, and write
  response words during a read-back.
- The interface note's Collisions row, the specification's Snapshot section
  and design review R8 agree with the RTL on which writes wait while both
  log banks are busy.
- The outline is frozen in the flow as numbers (die 3,160.88 x 2,117.12 um,
  6,691,962 um2, core rows from (10.12, 10.88) to (3,150.54, 2,105.28) um),
  and the floorplan check fails on any other die or core (`make
  check-floorplan-fails`). Both revisions are laid out on it.
- The clock tree stage draws the tree at fifteen leaf slew aims and keeps the
  earliest, with the wider clock rule on every level above the leaf nets
  (runs/r31). On the frozen outline the flow of 1.2.1 had given 3.929 ns.
- The late change's patches are rebased on the mended RTL and on add9dea
  with the same mends, and the workload's port trace equals that of add9dea
  with the six mends, 5,903 handshakes (CI; `make reference-trace` writes the
  reference).
- `tag_issue` kills the one new survivor of the sign-off's mutant draw
  (`make directed-mutants`, in CI).
- `make signoff SIGNOFF_FLAGS=--record` of ddd3cd1 in a clean clone (r33)
  gave SIGNOFF PASS for the base (29 checks) with every own check of the
  base passing but the four goals below. Its late change failed the sign-off's
  frozen check: the frozen table still named 1.2.1's spares, and the ECO had
  taken two others. With the table naming the spares it takes (01b1be6), the
  late change's sign-off, its own checks and both revisions' hand-off views
  ran on r33's build (r34): SIGNOFF PASS (30 checks), 59 cells added, taken over and moved against 300, every own check passing but the goals and the epoch-hold case (open), and the views of both revisions passing 115 of 115 items each, every model arc within 6.1 ps, with their six spoiled cases failing.

Open:

- Insertion at ss is 3.456 ns against the goal of 3.35 ns (limit 3.5 ns
  met), in both revisions (signoff/pending, design review P1). The margin
  rests on fifteen draws of the tree on one placement (runs/r31).
- Congestion (23,758 edges), met4 (112.8%) and wire (7.674 m) miss their
  goals. The wider clock rule on the tree's upper levels took about 7,000
  edges for 0.04 to 0.09 ns of insertion (runs/r31).
- From the mends (runs/r32): about 505 or more failed flush writes through
  a block on its last majors in one session bring it to the held parent
  increment (stated in the interface note and the specification's margin);
  the design does not bound failed flush writes, which the DRAM decides; a
  failed sibling re-sign write during a flush is not retried; parts of the
  tag and hold mends rest on reasoning, because no directed case reaches
  them (the read entries' sent flags, the re-sign's wait for its tag write,
  the hold at three engines); `slow_commit_log` does not reproduce the stop
  of the fault's third input on any RTL.
- `make eco-epoch-hold` and its `-fails` case did not run in r34: the net
  finder (tests/eco_epoch/epoch_nets.py) finds neither the engine's hold nor
  its job nets in the new routed ECO netlist (signoff/pending).
- The base's hold rises with the record tag in dispatch's small-job slot, so
  one node job that was in the slot at the commit's start runs inside the
  commit, and the engine's node hold and the late change's `nb_epoch_q` no
  longer act in operation (`make eco-epoch-hold` would force them; it did
  not run, above).
- Spare flops on leaves of spares only (P5): in the 1.3 base 24 of the 43
  leaves with spare flops clock spares and nothing else (`make
  spare-leaves` on r33's build, runs/spare_leaves_r33.txt). The late change's two flops take
  spare_engine_2_20 and spare_engine_2_21 on `clknet_leaf_802_clk`, a
  free-running leaf of three of engine 0's round key registers. The ECO
  still counts the renamed spare as a register of its unit (P12), so
  `small_epoch` stays on that engine leaf with no dispatch register, against
  the rule of the specification's Late change section; the frozen check and
  the late change's function hold.
- `make gating-proof` and `make recode-proof` prove the RTL equal to
  releases 1.0 and 1.1, which the mends change on purpose; they hold at
  85c2da5 and were not run on 1.3. The ECO and metal-change scripts of the
  earlier releases are all in use on the new base, so none is left behind.

### Release 1.2.1

Closed:

- The hand-off views. In 1.2 the view check failed in both revisions on
  one arc: the slow model's hold arc of `ahb_htrans[1]` gave 0.9845 ns of
  slack against the routed block's 1.0139 ns, 29.4 ps pessimistic against
  the 20 ps bound. The layout tool's timer, which writes the models, counts
  the inputs of a gate that carry one signal as switching together, which
  the static timer does not; the AHB decoder takes that input into one
  AND-OR gate on two pins (r27, design review P13). The models are now
  written with the inputs timed one by one: the check passes 115 of 115
  items in each revision, every arc within 7.7 ps at ss, and its six
  bad-view cases fail as they must (r28 on 1.2's layouts, r29 in `make
  signoff`).
- The late change's ECO takes the nearest spare flop of another drive when
  none of the scan twin's own is left, since repair resizes spares (P6).
  `make eco-spare-drive`, among the late change's own checks, runs the
  patch stage on the base with all 53 sdfrtp_1 spares hidden and sees two
  sdfrtp_2 spares taken, where the stage of 1.2 stops.
- `make signoff SIGNOFF_FLAGS=--record` of 85c2da5 from a clean clone (r29)
  and `make release` on its build (r30) gave SIGNOFF PASS for both
  revisions, the release bars included, with every own check passing but
  the three goals below. The layouts equal 1.2's byte for byte.
- `make spare-leaves` and `make views-hold-spread` report the clock leaves
  that hold spare flops and the model's hold arcs against the routed block.

Open:

- Congestion (14,737 edges), met4 (105.2%) and wire (7.242 m) miss their
  goals after three attempts (signoff/pending, design review P3). The
  busiest bin lies between dispatch and the walker.
- The clock tree meets its limit on the chosen placement draw: small
  changes before the tree moved it by 0.3 to 1.0 ns in the trials (runs/r23,
  P1, P2).
- Spare flops on leaves of spares only: `make spare-leaves` counts 12 of
  the 38 leaves with spare flops in the base that clock spare flops and
  nothing else (runs/spare_leaves_r26.txt, P5). The ECO counts the renamed
  spare as a register of its unit, so the late change's `small_epoch`
  stays on such a leaf, against the rule of the specification's Late change
  section; the leaf is free-running and the frozen check passes (P12).

### Release 1.2

Release 1.2 is declared at 36123a1 (r26 and r27).

Closed:

- The data flow of the synthesized netlist (`make data-flow`,
  runs/data_flow_r20.txt) and the plan drawn from it in the specification's
  Floorplan and Clocking sections: a region for each unit, port registers
  fixed at their pins before global placement, scan chains that start and
  end at their pins, pin buffers for `scan_en` and `test_mode`, 27 spare
  groups of 22 cells over the regions (1% of the unit cells), and a tree
  over all sinks from the pin. Its design review (P1 to P11 in
  doc/design_review.rst) and the trials with their figures are in runs/r23.
- Every port register lies within 100 um of its pin in both revisions
  (at most 74 um), and every unit has at least 94.7% of its cell area in
  its region, by `make port-registers` and `make unit-regions`, which run in
  `make signoff` with their bad-input cases.
- Insertion at ss is 3.219 ns against the goal of 3.35 ns and the limit of
  3.5 ns, with 0.465 ns of skew against 1.1's 0.631 ns (`make goals`).
- A last flow stage repairs the routed layout of both revisions on the kit's
  extraction rules and cut resistances (`flow/route_repair.tcl`): limits
  with a 15% margin, and setup where it fails. It took the base from six
  pins over the slew limit to none, and the late change's setup from
  -0.239 ns to +0.215 ns in that extraction (runs/r23, trial t22).
- The walker's last-major registers are recoded (`last_valid` a packed
  vector, `last_node0` and `last_node1` one register a row), the
  `[[retimed]]` entry is gone from both configurations, and the rtl check
  passes in both revisions. `make recode-proof` proves the work tree equal
  to 866ae76 register by register in both revisions, and `make
  recode-proof-fails` fails on swapped entry enables (runs/r22).
- The late change is rebuilt on the 1.2 base: 74 cells added, taken over
  and moved against the limit of 300 (72 by the sign-off's count), both new
  flops on free-running leaves of the base and in existing chains, the
  frozen check clean, setup +0.485 ns and hold +0.095 ns in the sign-off,
  and a load-select control reserve of 1.300 ns against 1.0 ns.
- `make signoff SIGNOFF_FLAGS=--record` of 36123a1 from a clean clone (r26)
  and `make release` on its build (r27) gave SIGNOFF PASS for both
  revisions, the release bars included.
- `make unit-distances` tabulates the distance from each unit's cells to
  what they read; runs/r26 compares 1.1 and 1.2 with it.

Open in 1.2, and closed in 1.2.1 (above): the hand-off view check, on one
model arc, and the ECO's search for sdfrtp_1 spares only. Open in 1.2 and
still open in 1.2.1 (above): the congestion, met4 and wire goals, the clock
tree's margin on the placement draw, and the leaves of spare flops only.

### Release 1.1

Release 1.1 is **declared** at 866ae76. One `make signoff
SIGNOFF_FLAGS=--record` of 866ae76 in a clean clone (r20) gave SIGNOFF PASS
for `mie` (29 checks) and for `mie_eco` (30 checks), and every own check of
both layouts passed. The hand-off view check of both passed too (115 of 115
items each, every port's model arc within 11 ps of the routed block), and
so did its six spoiled-view cases. The whole run took 3 hours 1 minute.
`make release` then ran on the same build (r21) and gave SIGNOFF PASS with
the release bars for `mie` (30 checks) and `mie_eco` (31 checks), with
every recorded figure equal to r20's, in 2 hours 22 minutes. The commits
after it and before the work of 1.2 changed the documents, the layout
pictures, the run records and an analysis script only, apart from 8ba135b,
which makes scripts/eco_netlist.py check a base driver in one method and
writes r20's patch byte for byte as before. Main now carries the 1.2
flow, so 1.1 builds only from 866ae76.
Release 1.0.1 still builds from 114f7bf and release 1.0 from 5c79db5.

Landed for 1.1:

- `power_mw` is 92.57 mW in the base and 92.59 mW in the late change,
  against 108 mW (estimates on the typical-only SRAM model), from 120.11 and
  120.12 mW. 124 new clock gates (183 in all) hold 7,457 flops on their
  exact 1.0 load conditions, behind `mie_clock_gate` with the test enable on
  `scan_en`. The flops draw 11.05 mW instead of 35.57, and the clock network
  25.02 mW instead of 27.29 (runs/r17, r20).
- The plan is in the specification's Clocking section (Clock gating of held
  registers), with the groups as built. Its one-reviewer design review and
  the faults found while gating, laying out and signing off (G1 to G12 in
  doc/design_review.rst) give the test or run that covers each. The
  directed tests of the review stand outside the locked bench: the error
  count's saturation (G3) in the register-path unit bench, two blocks on
  their last majors and a write under the first (G2) in `tests/bench/run.sh`,
  and a node job written to an idle engine as `hold_nodes` rises (G4) on the
  routed ECO netlist (`make eco-epoch-hold`). Each fails on its mutant or
  moved clock.
- `make gating-proof` proves the 1.1 RTL equal to the 1.0 RTL register by
  register, each gate taken as the enable of its flops, in both revisions
  with `scan_en` low and free. `make gating-proof-fails` shows it failing on
  three bad enables. The locked bench passes unchanged, the sustained run's
  port trace equals the unrestructured RTL's for the base (CI) and the late
  change (`make eco-trace-compare`), and every proof under tests/equiv takes
  the gates as enables. The last-major proof now passes by k-induction (it
  was undecided with pdr).
- `make gating-checks` times the enable of every one of the 2,853 gate cells
  at ss and ff in both modes on the routed layouts (with a bad-input case):
  worst setup +1.789 ns at ss and worst hold +0.426 ns at ff in the base,
  +1.778 ns and +0.423 ns in the late change. The test enables are held by case
  analysis in both modes and are not timed.
- Each gate copy clocks at most 16 registers within 120 um. With copies of 32
  over 200 um the tree was 15 levels deep and 4.1 ns long with only the
  master gated (runs/r17). Insertion is 3.446 ns at ss (own clock report)
  against 3.5 ns.
- Every data input drives one buffer at its pin. Timing-driven placement had
  left 24 inputs driving up to 0.18 pF of wire to a buffer beside their far
  flops, which the hand-off timing model lumps into the pin (G11, runs/r19).
  The view check now compares the model with the routed block at every port
  and passes on both revisions in r20, within 11.0 ps at ss, 6.4 ps at tt and 2.6 ps at ff.
- The late change's patch is rebased on the gated RTL. The patch generator
  takes a base net only where the routed base's driver of that name has the
  same function by simulation, since repair on the rebuilt base had kept an
  inverter's name while inverting its input (G12, runs/r19). The ECO adds,
  takes over and moves 54 cells. Its new flops take only
  free-running leaves, and `make eco-gated-leaf-fails` shows the flow
  stopping when a new flop would have only gated ones.
- Two registers that reset to a value other than zero (`next_value_q`,
  `flash_timeout`) stay free-running, because the bench starts in reset and a
  closed gate never applies an asynchronous reset in simulation (G7).
- The two new mutant survivors of the gated RTL are answered outside tb/:
  the counter unit bench now checks every LRU bit and catches the node
  cache's lost touch (`tests/unit/core/mutants.sh`, 9 of 9), and the SBY
  proof `flush_cursor` shows that the walker never reads `flush_cursor`
  before its first load, so its reset is never seen (it fails on a walker
  that starts a flush without loading it).

Open:

- (Removed on main for 1.2, see above.) The `[[retimed]]` entry lists the walker's `last_node` beside
  `last_valid`. Both stand in for faults of the sign-off command's register
  comparison, which pairs an ascending unpacked array's elements crosswise
  (`last_valid`, runs/r11) and reads the gated `last_node` as a flat 40-bit
  vector (runs/r17). The gating proof compares all 40 `last_node` flops with
  release 1.0, and our own proof and one-clock run (runs/r11) stand in for
  the two `last_valid` flops. Tried again after the release on r20's build
  with the entry taken out, the rtl check fails on the same registers
  (runs/r21).
- The insertion delay is 3.446 ns at ss against 3.5 ns, and the port skew
  0.216 ns against 0.256 ns: balancing the gated branches costs 0.44 ns of
  insertion over release 1.0. The gate copies draw 6.1 mW.
- Many port registers are not next to their pins, against the floorplan's
  rule. `scripts/port_reach.py` follows each input of r20's final DEF
  through buffers, inverters and delay cells to its first register: 212 of
  the 430 inputs that meet one there reach it more than 100 um from the pin
  (Manhattan distance), among them 112 DRAM read data bits (median 182 um,
  most 400), 47 crossbar write data bits (median 784 um, most 1,501), all
  32 flash response data bits (median 763 um, whose registers sit in the
  sealer by the macros) and eight scan inputs. The port budgets and the
  port skew pass all the same. The registers are as far at global placement
  (5_global_place.def: write data median 786 um, flash responses 762, read
  data 181), and each far flop sits by its loads (for the farthest bit
  of each bus, one to five loads whose centroid is within 61 um of the flop,
  72 um for the brownout synchronizer). The global placer draws
  a port flop to its loads, since its pin side is one two-pin net, and the
  flow fixes no port register at its pin and fences none. Holding port
  registers at their pins before global placement is a layout change for a
  later release.
- `scan_en` still meets two inverters 288 um from its pin (46 fF), which the
  input-buffer rule leaves because they are not buffers.
- In the sign-off draw four mutants over all modules and one in control
  logic survive (bars met). Two are release 1.0's survivors, which the
  dispatch and walker proofs cover; the counter's `r_dirtied` term, the node
  cache's lost LRU touch and `flush_cursor` without reset are answered by
  the counter unit bench and the SBY proof `flush_cursor`, outside the
  locked bench.
- The seal proof finds no case for the wait on an empty log FIFO in the core
  (it fails without that wait only through a write that the crossbar slave
  never passes after writes close), and it cuts the log counts, so the
  flushed banks at the commit rest on the sealer's own compare and the bench.
  The seal-eviction bench run still passes on the RTL before the fix.
- The master proof covers safety only (an early RLAST on a re-sign read would
  leave the walker waiting), and its two AXI rules and the start in reset are
  assumptions about the chip.
- The specification's open items: an unsealed reset loses the blocks written
  back since the last record, and the 32-bit monotonic value space.
- The placement packs the logic west of the macros at a target density of
  0.60; the counter unit and walker are not beside the data macros as
  planned (runs/r09). DRC density is the chip's check after its own fill.
- The G2 test finds both blocks by installs and does not reach the third
  block's arm, and the G4 test forces engine 0's job and hold inputs, so
  dispatch's issue of that write and the sealer's commit are cut away there.

The design is one flat level, so there is no hierarchy to time flat.

## Building and testing

The test command is

    make ci

It runs the lock, design, bench, mutants and coverage checks of the sign-off
command, the directed tests of tests/bench on the base, the late change and
the late change at three engines (`make directed`), each mend's test failing
on the RTL of 1.2.1 (`make directed-fails`) and killing the sign-off's
surviving mutant (`make directed-mutants`), the reference model's tests, the flow through global placement
and scan stitching with its floorplan check and the early sign-off run, the
equivalence of the stitched netlist with the RTL, the port-trace comparison
and the four-state reset check, and ends with a line `N passed, N failed`.
`.ci/run` installs what these use and calls it.

Other targets:

- `make signoff` builds the base from synthesis to GDS and runs its whole
  sign-off, then its own checks (scan shift through all eight chains,
  four-state reset check, clock report, floorplan check, hold paths, the
  clock gate enables at ss and ff in both modes with their bad-input case,
  power by unit, unit sizes, port registers and unit regions, and the
  insertion, congestion and track-use goals), then builds the late change as an ECO on the
  base's routed database (`make eco-final`) and does the same for it (with
  the ECO cell count and netlist check, the gate enables, power by unit and
  the loop slacks), and last builds and checks the hand-off views of both,
  with the check's spoiled-view cases. The two sign-off runs go one after
  the other on four jobs (`SIGNOFF_JOBS`), since one peaks at up to 32 GiB.
  It ends with a summary of every step's result and time, each run's verdict
  line and peak memory, and fails if any is not a pass. In r33 the base's part took 87 minutes on this machine (15 cores, 47 GB), with CI running beside it for a while; in r29 it took 52, the late change's run and checks 46 and the hand-off views with their spoiled cases 16.
  `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make release` runs the sign-off of both revisions with the release bars,
  one after the other, on the build of `make signoff` (111 minutes for
  release 1.0.1 in r12, 142 minutes for 1.1 in r21, 89 for 1.2 in r27).
- `make views check-views` (and with `VIEWS_REV=eco
  VIEWS_DB=build/mie_eco/eco_5_route_repair.odb` for the ECO) write and read
  back the GDS, LEF, Liberty at three corners, netlists, SPEF and
  standalone SDC, and compare the timing model with the routed block at
  every port; `make check-views-fails` shows the check failing on six
  spoiled views.
- `make eco-bench-patched`, `make eco-bench-fails-on-base` and `make
  eco-trace-compare` run the ECO's bench, show its commit-hold check failing
  on the base RTL, and compare the ECO's port trace with the unrestructured
  RTL carrying the same change and with the base.
- `make data-flow` counts the bits between units, macros and port groups
  and the clock sinks of each unit; `make port-registers`, `make
  unit-regions`, `make goals` and their `-fails` targets run the placement
  and goal checks; `make unit-picture` draws the layout with each unit in
  its own colour, and `make unit-distances` tabulates the distance from
  each unit's cells to what they read; `make recode-proof` and `make
  recode-proof-fails` prove the recoded walker equal to 866ae76. `make
  spare-leaves` counts the clock leaves that hold spare flops, and those
  that hold spare flops only, in both revisions, and `make
  views-hold-spread` tabulates the inputs whose model hold arc departs most
  from the routed block, with the registers each reaches.
- `tests/equiv/run.sh` runs the SBY proofs, outside CI, with every clock
  gate taken as an enable: the surviving mutants and the rules they rest on,
  the master's re-sign bursts, the seal record on the released RTL and,
  failing as it must, on d2052c7, and the flush cursor's first load.
  `tests/equiv/retimed_last_valid.sh` and `tools/retimed_step.sh` show the
  cause of the `[[retimed]]` entry for `last_valid`, and
  `tests/equiv/last_major_found.sh` runs the last-major tasks
  (tests/equiv/README.rst).
- `make gating-proof` and `make gating-proof-fails` prove the gated RTL equal
  to release 1.0 register by register and show the proof failing on bad
  enables (at 85c2da5; the mends of 1.3 change the RTL on purpose, as they do
  for `make recode-proof`); `make gating-checks`, `make gating-screen` and `make
  power-by-unit` (with their `-fails` cases) time the enables and split the
  power by unit.
- `tests/unit/core/mutants.sh`, `tests/unit/sealer/mutants.sh` and
  `tests/unit/*/run.sh` run the unit benches and their mutants.
  `tests/bench/run.sh [TEST ...]` builds the locked bench once with the
  directed tests of tests/bench added at build time (two blocks on their
  last majors, the six mends' tests of r32 and `slow_commit_log`), on
  another tree's RTL with `RTL_ROOT` or at three engines with `ENGINES=3`,
  and `tests/bench/mutants.sh [TEST MUTANTS]` runs one of them on a list of
  walker mutants (last_majors on two entry-enable mutants by default).
- `make reference-trace` writes tests/cases/workload_trace.txt, the
  workload's port trace of the unrestructured RTL of add9dea with the mends
  of tests/cases/reference_mends.txt, which CI compares with the work tree.
- `make eco-epoch-hold` simulates the routed ECO netlist with a node job
  written to an idle engine as `hold_nodes` rises, `make
  eco-epoch-hold-fails` shows it failing with `nb_epoch_q` on the engine's
  gated clock, `make eco-gated-leaf-fails` shows the ECO flow stopping
  when a new flop would have only gated leaves, and `make eco-spare-drive`
  shows it taking spare flops of another drive when none of the scan twin's
  own drive is left. The four run among the late change's own checks in
  `make signoff`.
- `make data-flow` counts from the synthesized netlist the bits between every
  pair of units (with the eight macros as rows of their own), between units
  and port groups, and the clock sinks of each unit, beside the unit sizes,
  as text and as list-tables (r20's in `runs/data_flow_r20.txt`). `make
  data-flow-test` checks it on a small netlist with hand-counted figures, and
  `make data-flow-fails` shows that test failing on a script that counts
  reading pins instead of reading units, and the script stopping on an
  undriven net.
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
