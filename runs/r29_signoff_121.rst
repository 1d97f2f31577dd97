r29: sign-off of main after release 1.2, both revisions
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 85c2da5 with
an empty build folder and the lock folder beside the clone. The commit is
release 1.2 (36123a1, r26 and r27) with the hand-off models written with the
inputs of a gate timed one by one (r27, r28), the late change's ECO taking
spare flops of another drive where none of the twin's own drive is left,
with its new case ``eco-spare-drive`` among the late change's own checks,
the four view rows out of signoff/pending, two reports (``make
spare-leaves``, ``make views-hold-spread``) and documents.

The run
-------

Every step passed, but the three goals that signoff/pending lists, in 116
minutes in all (152 in r26). Its summary, with each run's command line cut::

   PASS  signoff-run-mie                   42 min
   PASS  scan-sim-final                     0 min
   PASS  clock-report                       1 min
   PASS  xcheck-final                       0 min
   PASS  check-floorplan-final              0 min
   PASS  hold-report                        4 min
   PASS  gating-checks                      2 min
   PASS  gating-checks-fails                1 min
   PASS  power-by-unit                      0 min
   PASS  unit-sizes                         0 min
   PASS  port-registers                     0 min
   PASS  port-registers-fails               0 min
   PASS  unit-regions                       0 min
   PASS  unit-regions-fails                 0 min
   PASS  goal-insertion                     1 min
   PASS  goal-insertion-fails               1 min
   OPEN  goal-congestion                    0 min
   PASS  goal-congestion-fails              0 min
   OPEN  goal-route-use                     0 min
   PASS  goal-route-use-fails               0 min
   PASS  signoff-run-mie_eco               40 min
   PASS  eco-count                          0 min
   PASS  eco-count-fails                    0 min
   PASS  eco-gated-leaf-fails               0 min
   PASS  eco-spare-drive                    0 min
   PASS  eco-netlist-check                  0 min
   PASS  eco-netlist-check-fails            0 min
   PASS  eco-netlist-check-copy-fails       0 min
   PASS  eco-epoch-hold                     0 min
   PASS  eco-epoch-hold-fails               0 min
   PASS  eco-scan-sim                       0 min
   PASS  eco-clock-report                   1 min
   PASS  eco-gating-checks                  2 min
   PASS  eco-power-by-unit                  0 min
   PASS  eco-xcheck                         0 min
   PASS  eco-check-floorplan                0 min
   PASS  eco-loops                          0 min
   PASS  eco-port-registers                 0 min
   PASS  eco-unit-regions                   0 min
   PASS  eco-goal-insertion                 2 min
   PASS  eco-goal-insertion-fails           1 min
   OPEN  eco-goal-route-use                 0 min
   PASS  eco-goal-route-use-fails           0 min
   PASS  handoff-base                       5 min
   PASS  views-fails-base                   3 min
   PASS  handoff-eco                        5 min
   PASS  views-fails-eco                    3 min
   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 28.7 GiB at 17 min, largest process 14.6 GiB (openroad.bin), wall 38.7 min, exit 0
   SIGNOFF PASS mie_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   peak 29.3 GiB at 28 min, largest process 14.6 GiB (openroad.bin), wall 39.0 min, exit 0
   steps and verdicts failed: 0, 116 min in all

Results
-------

The final DEFs of both revisions equal r26's byte for byte, and the record
left runs/signoff.csv as committed, so every figure of r26 holds: setup
+0.524 and +0.485 ns, hold +0.095 ns in both, power 91.391 and 91.414 mW,
cell area 958,210 and 958,770 um2, wire 7.242 and 7.252 m, 72 ECO cells by
the sign-off's count. The goals stand as in r26: congestion 14,737 gcell
edges, busiest met4 bin 105.2%, wire 7.242 m (open); insertion 3.219 ns
and skew 0.465 ns at ss (met).

The hand-off views of both revisions pass 115 of 115 items, every model arc
within 7.7 ps of the routed block at ss, 3.2 ps at tt and 1.6 ps at ff, as
in r28, and the six bad-view cases of each fail as they must.
``eco-spare-drive`` took ``spare_dispatch_0_20`` and ``spare_engine_0_21``
(sdfrtp_2) with every sdfrtp_1 spare hidden, while the late change itself
took the sdfrtp_1 spares of r26 (``spare_engine0_29``, ``spare_dispatch_28``).
In that case too ``small_epoch`` stays on its spare's leaf, which clocks the
other spare flop and one register of engine 0, because the ECO counts the
renamed spare as a dispatch register (design review P12).

What it decided
---------------

Main passes ``make signoff`` with every own check but the three goals.
``make release`` followed on the same build (r30), and 1.2.1 is declared at
85c2da5.
