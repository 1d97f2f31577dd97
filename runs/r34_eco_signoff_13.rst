r34: sign-off of release 1.3, late change and hand-off views
============================================================

On r33's build, after ``git pull`` to 01b1be6 (the late change's frozen table
naming spare_engine_2_20 and spare_engine_2_21; no file of the flow
changed, so nothing was rebuilt), the late change's sign-off run with
``--record``, its own checks, its placement and goal checks and the hand-off
views of both revisions ran through the project's ``run_steps`` from a
sequencing makefile outside the repository that includes the Makefile and
lists those committed steps::

   PASS  signoff-run-mie_eco               67 min
   PASS  eco-count                          0 min
   PASS  eco-count-fails                    0 min
   PASS  eco-gated-leaf-fails               0 min
   PASS  eco-spare-drive                    0 min
   PASS  eco-netlist-check                  0 min
   PASS  eco-netlist-check-fails            0 min
   PASS  eco-netlist-check-copy-fails       0 min
   FAIL  eco-epoch-hold                     0 min
   FAIL  eco-epoch-hold-fails               0 min
   PASS  eco-scan-sim                       0 min
   PASS  eco-clock-report                   3 min
   PASS  eco-gating-checks                  3 min
   PASS  eco-power-by-unit                  0 min
   PASS  eco-xcheck                         0 min
   PASS  eco-check-floorplan                0 min
   PASS  eco-loops                          0 min
   PASS  eco-port-registers                 0 min
   PASS  eco-unit-regions                   0 min
   OPEN  eco-goal-insertion                 3 min
   PASS  eco-goal-insertion-fails           1 min
   OPEN  eco-goal-route-use                 0 min
   PASS  eco-goal-route-use-fails           0 min
   PASS  handoff-base                       9 min
   PASS  views-fails-base                   6 min
   PASS  handoff-eco                        9 min
   PASS  views-fails-eco                    5 min
   SIGNOFF PASS mie_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   peak 28.8 GiB at 34 min, largest process 15.4 GiB (openroad.bin), wall 67.4 min

From the report: setup +0.834 ns, hold +0.085 ns, power 92.468 mW
(estimate), cell area 960,840 um2, wire 7.683 m, ``eco_cells`` 55; the
project's count gives 54 cells added, 2 spares taken over and 3 moved (59
against 300) and 12 resized. Mutants 26 of 30 and 18 of 20, coverage 97.5%
of lines and 95.8% of branches. The loops read: engine state +1.145 ns
(base) and +1.137 ns (late change), load-select control reserve 2.146 and
1.860 ns, counter increment +4.082 ns in both. The own clock report reads
3.457 ns most and 3.228 ns mean at ss. Both revisions' views pass 115 of 115
items, every model arc within 6.1 ps.

The two epoch-hold steps failed before their simulation: the net finder of
tests/eco_epoch found neither the engine's hold nor its job nets in the new
routed netlist ("nets not found"). They are listed in signoff/pending and
stand open. ``make eco-trace-compare`` ran on 01b1be6 in the work tree: the
late change's port trace equals the same change on add9dea with the six
mends, and the base's, 5,903 handshakes.
