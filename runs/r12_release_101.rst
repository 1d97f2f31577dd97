r12: release 1.0.1 from one clean make signoff
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 43f3818 with
an empty build folder, with the lock folder beside the clone so that the lock
check compared it, and ``make release`` followed on the same build. The RTL,
the flow and the layout are those of release 1.0; what changed is the order
of the runs, the summary and the ``[[retimed]]`` entry (runs/r11).

In r09 the two revisions' whole runs went side by side at four jobs each, and
the kernel killed the ECO's routing rules check for memory. The runs now go
one after the other, each at four jobs, and each run's process tree is
sampled every two seconds for its resident memory (``scripts/peak_memory.py``,
which sums the tree, so pages that two processes share count twice and the
figure is an upper bound).

Result
------

Both revisions gave SIGNOFF PASS, and every own check passed. The summary
that ``make signoff`` printed:

::

   PASS signoff-run-mie                   46 min
   PASS scan-sim-final                     0 min
   PASS clock-report                       2 min
   PASS xcheck-final                       0 min
   PASS check-floorplan-final              0 min
   PASS hold-report                        5 min
   PASS unit-sizes                         0 min
   PASS signoff-run-mie_eco               46 min
   PASS eco-count                          0 min
   PASS eco-count-fails                    0 min
   PASS eco-netlist-check                  0 min
   PASS eco-netlist-check-fails            0 min
   PASS eco-netlist-check-copy-fails       0 min
   PASS eco-scan-sim                       0 min
   PASS eco-clock-report                   2 min
   PASS eco-xcheck                         0 min
   PASS eco-check-floorplan                0 min
   PASS eco-loops                          0 min
   PASS handoff-base                       6 min
   PASS views-fails-base                   3 min
   PASS handoff-eco                        6 min
   PASS views-fails-eco                    4 min
   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 26.3 GiB at 26 min, largest process 14.9 GiB (openroad.bin), wall 43.7 min, exit 0
   SIGNOFF PASS mie_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   peak 31.6 GiB at 20 min, largest process 14.9 GiB (openroad.bin), wall 45.0 min, exit 0
   steps and verdicts failed: 0, 121 min in all

The layout build (synthesis to GDS for the base, the ECO on its routed
database) took about four minutes of the 121. The record check wrote the
figures to runs/signoff.csv, which came out unchanged: the flow repeats
release 1.0 exactly, and every figure of r09 recurs.

``make release`` on the same build then ran both revisions' whole sign-off
again with the release bars, one after the other, and compared the main
figures with runs/signoff.csv:

::

   PASS signoff-run-mie                   54 min
   PASS signoff-run-mie_eco               57 min
   SIGNOFF PASS mie: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak 29.0 GiB at 26 min, largest process 14.9 GiB (openroad.bin), wall 54.0 min, exit 0
   SIGNOFF PASS mie_eco: 31 passed; not applicable: rebuilt, levels, faults
   peak 30.3 GiB at 40 min, largest process 14.9 GiB (openroad.bin), wall 56.9 min, exit 0
   steps and verdicts failed: 0, 111 min in all

The record check passed 18 of 18 figures for the base and 19 of 19 for the
ECO, the ECO's frozen table 6 of 6 and its goals 4 of 4 (eco_cells 40 of
300). ``make signoff`` took 121 minutes and ``make release`` 111.

Memory and jobs
---------------

One whole run peaks at 26.3 GiB (base) and 31.6 GiB (ECO) of the machine's
47 GB, summed over its process tree, in both cases while the routing rules
check's openroad holds 14.9 GiB beside the DRC deck and the timing sessions.
Two runs side by side need about 58 GiB, which is why r09's ECO run was
killed. One run at a time at four jobs leaves about 15 GiB free for the
machine. More jobs would shorten little: the DRC check alone took 2,609 s of the
base's 44-minute run, so we keep four.

Own checks
----------

::

   base  scan shift    8 chains, 17,905 flops, 2,607 shift edges, 0 wrong       PASS
         xcheck        10,639 output samples, 0 unknown                          PASS
         floorplan     layers, macros, keep-outs, pins and chains, 0 failed      PASS
         clock report  clk at ss: 2.874 mean, 3.004 most, 0.374 skew (ns)        PASS
         hold report   worst +0.080 ns at ff, +0.172 at tt, +0.401 at ss
         views         109 passed, 0 failed; five spoiled views fail as they must
   ECO   count         37 added, 2 spares taken over, 1 moved, 3 resized,
                       2 removed: 40 of 300                                      PASS
         netlist check 22,760 endpoints and 1,022 gate copies, 8,192 cycles       PASS
         bad inputs    count over its limit, base netlist, tied gate copy fail   PASS
         scan shift    8 chains, 0 wrong                                         PASS
         xcheck        10,639 output samples, 0 unknown                          PASS
         floorplan     0 failed                                                  PASS
         clock report  clk at ss: 2.875 mean, 3.005 most, 0.375 skew (ns)        PASS
         views         109 passed, 0 failed; five spoiled views fail as they must

The five spoiled-view cases (a late setup arc, a changed output budget, a
missing LEF pin, missing slow-corner parasitics and an SDC line naming no
port) now run on the views of this build for both revisions, not on a
preliminary layout as before.

Loops of the routed layouts, setup slack at ss (``make eco-loops``):

::

   loop                    base     ECO
   engine_state            1.289    1.288
   engine_load_control     2.825    2.334
   counter_increment       3.497    3.500

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack at ss (ns)
     - +1.076
     - +1.077
   * - hold slack at ff (ns)
     - +0.080
     - +0.080
   * - port skew at the registers (ns)
     - 0.105
     - 0.105
   * - power (mW, estimate)
     - 120.11
     - 120.12
   * - IR drop (estimate)
     - 0.05%
     - 0.05%
   * - cells placed (sign-off)
     - 83,785
     - 83,820
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.58%, 95.98%
     - 97.59%, 95.99%
   * - ``[[retimed]]`` registers
     - 2 (``u_walker.last_valid``)
     - 2

With only the two ``last_valid`` flops listed, the rtl check compared the
other 43 registers of the old entry and passed on both revisions.

``make eco-trace-compare`` on the same RTL and patches gave equal traces,
5,897 handshakes, against both the unrestructured RTL with the same change
and the base. The base's own trace comparison runs in CI.

Both runs list the same four surviving mutants as release 1.0: 20 and 21
of the whole draw, which tests/equiv proves unobservable, and 101 (the
counter unit's dirtied result with ``s4_apply & !s4_root`` stuck at 1) and
103 (the walker's ``found_known`` stuck at 0) of the control draw, which no
test of this build catches. The bars (26 of 30, 14 of 20) are met.

Not run here: the Murphi models and the formal proofs of tests/equiv (r11,
r13 and r14 ran them on the same RTL).
