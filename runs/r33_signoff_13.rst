r33: sign-off of release 1.3, base revision
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ddd3cd1 with
an empty build folder and the lock folder beside the clone, eight layout
threads and four sign-off jobs. The commit carries the six mends of r32, the
frozen outline in the flow, the clock tree's draws over leaf slew aims with
the wider rule (r31), the rebased late change and the regenerated reference
trace. While the base's sign-off ran, its own clock report was read on the
run's parasitics (3.456 ns), and signoff/pending took the two insertion rows
of 16680d4 before the goal steps ran. No other file that the run reads
changed.

The base
--------

The base's sign-off gave SIGNOFF PASS, and every own check of the base
passed but the four goals that signoff/pending lists::

   PASS  signoff-run-mie                   70 min
   PASS  scan-sim-final                     0 min
   PASS  clock-report                       3 min
   PASS  xcheck-final                       0 min
   PASS  check-floorplan-final              0 min
   PASS  hold-report                        6 min
   PASS  gating-checks                      3 min
   PASS  gating-checks-fails                1 min
   PASS  power-by-unit                      0 min
   PASS  unit-sizes                         0 min
   PASS  port-registers                     0 min
   PASS  port-registers-fails               0 min
   PASS  unit-regions                       0 min
   PASS  unit-regions-fails                 0 min
   OPEN  goal-insertion                     2 min
   PASS  goal-insertion-fails               1 min
   OPEN  goal-congestion                    0 min
   PASS  goal-congestion-fails              0 min
   OPEN  goal-route-use                     0 min
   PASS  goal-route-use-fails               0 min

   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 29.0 GiB at 43 min, largest process 15.4 GiB (openroad.bin), wall 62.5 min

The first step's 70 minutes include synthesis and the layout (about 8
minutes, with 15 tree trials of 10 s each) and CI in a second clone during
part of the run. From the report::

   figures: bench_cycles_per_line=54.66 bench_verdict_cycles=56 synth_cells=56489
     die_area_um2=6.692e+06 cell_area_um2=9.6051e+05 wire_length_um=7.6735e+06
     power_mw=92.449 setup_slack_ns=0.79979 hold_slack_ns=0.084821
   mutants: 26 of 30 caught (86.7%), control 18 of 20 (90%)
   coverage: lines 97.535%, branches 95.775%
   clocks: port skew 0.240 ns at ss (at most 0.5); clock pin slew 133.69 ps at tt (at most 150)
   ir: vccd1 0.803 mV, vssd1 0.889 mV

The tree kept the aim of 0.165 ns (3.055 ns at the tree stage, the next
3.111 ns), and the flow read 3.400 ns after the route repair. The own clock
report reads 3.456 ns most, 3.227 ns mean and 0.480 ns skew at ss, 1.908 ns
at tt and 1.267 ns at ff, in both modes. Global routing left 23,758 gcell
edges over the adjusted capacity by 32,377 tracks, the busiest met4 bin is
112.8% at (1410, 811), the wire 7.674 m, and the routed layout has no DRC
marker. Every port register lies within 77 um of its pin and every unit has
at least 94.4% (sealer) of its cell area in its region.

The mutant draw's survivors are 1.2.1's five and one new one in control
logic (106, the walker's dependence cleared on ``entry_take[3]`` inverted),
which ``tag_issue`` kills outside the locked bench (r32).

The late change
---------------

The late change's sign-off failed its frozen check::

   FAIL  frozen       4 of 6 items passed, 740 s
           fail clock_tree: 2 changes: spare_engine_2_20 (removed), spare_engine_2_21 (removed)
           fail listed: 2 frozen.except names that match no change: spare_dispatch_*, spare_engine0_*

The frozen table named the spares that the late change took on 1.2.1's base.
On this base the ECO takes spare_engine_2_20 for ``nb_epoch_q`` and
spare_engine_2_21 for ``small_epoch``, both on ``clknet_leaf_802_clk``.
The run was stopped there, before the late change's own checks and the
hand-off views, and the table was given those two names (01b1be6). r34 ran
the rest on this build.
