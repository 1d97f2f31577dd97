r17: first layouts of the gated design
=====================================

Release 1.1 gates the held registers of seven more units on top of the DRAM
master of r16. Each unit was gated in its own branch, with the exact load
condition of release 1.0 as each gate's enable, and merged after
``make gating-proof`` passed on it. On the merged RTL (17f815d, from which
the layouts below were built) the proof passes in all four passes, and the
locked bench passes 15 of 15::

   gating base: PASS (19 s)
   gating base_scan_free: PASS (20 s)
   gating eco: PASS (19 s)
   gating eco_scan_free: PASS (18 s)

.. list-table:: Clock gates by unit (synthesized netlist)
   :header-rows: 1

   * - Unit
     - Gates in 1.0
     - Gates in 1.1
     - Flops behind the new gates
   * - walker
     - 0
     - 63
     - 3,809
   * - DRAM master
     - 0
     - 16
     - 1,559
   * - dispatch and counter unit
     - 12
     - 24
     - 966
   * - sealer
     - 1
     - 17
     - 574
   * - node cache and core registers
     - 0
     - 17
     - 549
   * - crossbar slave, key store, engine
     - 46
     - 46
     -
   * - total
     - 59
     - 183
     - 7,457

Registers that reset to a value other than zero
-----------------------------------------------

With the sealer gated, 6 of the bench's 15 runs failed at cycle 522 ("format:
record holds generation 0 value 0"). The bench starts with ``rst_n`` low, and
a simulator applies an asynchronous reset only at a reset or clock edge,
which a closed gate never gives, so ``next_value_q`` kept the simulator's
zero where it resets to 1. ``flash_timeout`` (100000) showed the same in the
core registers. Both stay free-running, and the bench passes. Hardware
resets them through the reset pin in either form.

Depth of the clock tree
-----------------------

The first layout with the gated master (f29168e, copies of 32 registers over
200 um as in release 1.0) reached detailed routing with 4.14 ns of insertion delay in
the flow's report, against 2.85 ns for release 1.0. The tree had 12 to 15
levels where release 1.0 had 9 to 10, with chains of single-fanout buffers in
every branch. The tree builder reaches each gate early by the depth of the
subtree below it and pads the rest of the tree to the same arrival. We read the
tree and then built it again on the same placement, once per cause:

.. list-table:: Clock tree of the gated master on one placement (before routing, ss)
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Levels
     - Clock buffers
   * - copies of 32 over 200 um (release 1.0 rule)
     - 3,681 to 3,829
     - 12 to 15
     - 3,580
   * - the same, gates not balanced (``-no_insertion_delay``)
     - 2,451 to 3,143
     - 9 to 12
     -
   * - copies made by the tree builder (``-clone_clock_gates``)
     - 2,948 to 3,029
     - 10 to 13
     - 2,172
   * - copies of 16 over 120 um
     - 2,478 to 2,743
     - 8 to 10
     - 2,677

Without balance the gated flops come up to 0.69 ns late, which the port
registers of the master cannot take. The tree builder's own copies cost 454 mm
of clock wire. A copy of 16 registers within 120 um drives them with one
level or none, so that rule went into ``flow/config.tcl``. It gives more copies
(2,670 in the whole design), and their latches draw 6.1 mW.

Power and timing
----------------

.. list-table:: Layouts of the gated design (sign-off power, timing and clocks checks)
   :header-rows: 1

   * - Layout
     - ``power_mw``
     - Setup (ns)
     - Hold (ns)
     - Insertion at ss (ns)
   * - release 1.0.1 (r12)
     - 120.11
     - +1.076
     - +0.080
     - 3.004
   * - master gated, copies of 16 (0a9fb67)
     - 118.47
     - not run
     - not run
     - 2.93 (flow)
   * - master, walker, node cache and core registers gated (bc3e38f)
     - 101.58
     - not run
     - not run
     - 3.17 (flow)
   * - every unit gated (17f815d)
     - 92.65
     - +1.433
     - +0.090
     - 3.434

The power figures rest on the typical-only SRAM model and are estimates. In
the last layout the slack (45 items), clocks (16) and power checks passed. Our
clock report gives 3.434 ns at most and 3.216 ns on average at ss, with 0.630
ns of skew, against the limit of 3.5 ns. The gating checks pass in both modes
at ss and ff, 2,853 gate cells each: the worst enable setup is +1.737 ns at
ss (``g_read_entry[3].u_count_gate``, from the counter unit's ``r_slot``) and
the worst hold +0.412 ns at ff. The test enables are held by case analysis in
both modes and are not timed. The late change built on that layout with 50
cells added, taken over and moved, both new flops on free-running leaves.

.. list-table:: Power by unit, release 1.0.1 (r12) against the gated layout (typical, mW)
   :header-rows: 1

   * - Unit
     - Flops before
     - Flops after
     - Clock before
     - Clock after
     - Total before
     - Total after
   * - walker
     - 13.21
     - 0.73
     - 9.14
     - 3.71
     - 23.08
     - 4.92
   * - DRAM master
     - 5.95
     - 0.93
     - 4.17
     - 2.27
     - 10.51
     - 3.52
   * - dispatch
     - 3.04
     - 0.51
     - 2.45
     - 3.38
     - 6.15
     - 4.55
   * - sealer
     - 2.79
     - 0.68
     - 1.51
     - 0.95
     - 8.64
     - 5.98
   * - counter unit
     - 2.65
     - 2.26
     - 1.55
     - 2.26
     - 4.31
     - 4.63
   * - node cache
     - 1.55
     - 0.62
     - 1.03
     - 0.68
     - 14.46
     - 13.15
   * - core registers
     - 1.26
     - 0.18
     - 1.01
     - 0.35
     - 2.27
     - 0.54
   * - all units
     - 35.57
     - 11.06
     - 27.29
     - 25.04
     - 88.11
     - 60.65

The clock of the crossbar slave and the key store rose (4.31 to 7.65 and 0.81
to 2.10 mW), because their gates of release 1.0 now get copies of 16 too.

Register comparison
-------------------

The sign-off rtl check, run on the last layout without the ``[[retimed]]``
entry, left 40 registers without a partner: its RTL reader takes the gated
``last_node``, written by one ``always_ff`` a row, for a flat vector
``last_node[0]`` to ``[39]``, while the netlist holds ``last_node[e][k]``.
With ``u_walker.last_node*`` listed alone, six next states differed
(``last_valid[0]``, ``last_valid[1]`` and registers that read them), so the
crosswise reading of ``last_valid`` found in r11 is still there in this
version of the check. With both listed the check passed, 7 of 7 items. The
gating proof compares all 40 ``last_node`` flops with release 1.0.

Mutants
-------

The mutant check passes on the gated RTL. Four of the 30 mutants over all
modules and one of the 20 in control logic survive. Two are the survivors of
release 1.0 that the dispatch and walker proofs cover, and the counter's
``r_dirtied`` term is caught by its unit bench. The node cache's
``lru_touch`` stuck at 0 and ``flush_cursor`` without reset are new.

Not run here: gatesim, equiv, structure, crossings, DRC and LVS on these
layouts, which the whole sign-off of r18 runs, and the directed tests of G2
and G3.
