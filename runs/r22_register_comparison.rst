r22: the last-major registers recoded for the register comparison
=================================================================

The walker keeps two last-major entries. Until this run both configurations
listed ``u_walker.last_valid*`` and ``u_walker.last_node*`` under
``[[retimed]]``, because the sign-off rtl check read them wrongly from the
RTL. It pairs the two flops of the unpacked array ``logic last_valid [2]``
crosswise with the netlist's (r11), and it reads the gated
``logic [19:0] last_node [2]``, written one row at a time in a generate loop
and read through a copy of the whole array, as a flat vector
``last_node[0]`` to ``[39]`` that pairs with none of the netlist's
``last_node[e][k]`` (r17, r21). Synthesis moved none of these registers.

The change
----------

We declared the registers so that the check reads them under the netlist's
names (c107335):

- ``last_valid`` is a packed vector, ``logic [1:0]``, written as before.
- The entries are two 20-bit registers, ``last_node0`` and ``last_node1``.
  Each has its own ``mie_clock_gate`` (``u_last_node0_gate``,
  ``u_last_node1_gate``) with the enable of release 1.1, ``last_load[0]`` or
  ``last_load[1]``, and its own ``always_ff``, without a generate loop. The
  whole-array copy ``last_node_copy`` is gone, and the refusal tests the two
  entries in two statements.

Synthesis gives the walker 13,200 cells, as before, and names the flops
``u_walker.last_node0[k]`` and ``u_walker.last_node1[k]``. The late change's
patch applies unchanged, since its walker hunks end near line 820 and the
entries start below line 2420, so the ECO flow's netlist patch needs no change.
This first form paired, so no second form was tried.

Register comparison
-------------------

Each run is ``signoff run CONFIG --only rtl -j 4`` in a scratch copy of the
work tree, on the DEF of ``make global_place`` (the flow run with four
threads) and a copy of the revision's configuration without the
``[[retimed]]`` entry, with ``[files]`` pointing at that DEF and synthesis.
The late change's DEF is the patched copy of ``make eco-rtl`` taken through
global placement in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - RTL
     - revision
     - verdict
     - registers
     - seconds
   * - bc5642b (release 1.1)
     - base
     - FAIL
     - 5 of 18,127 differ, 40 and 40 without partner
     - 603
   * - bc5642b (release 1.1)
     - late change
     - FAIL
     - 5 of 18,129 differ, 40 and 40 without partner
     - 672
   * - c107335 (recoded)
     - base
     - PASS, 7 of 7 items
     - 17,902 of 18,167 proved, 265 on random cycles
     - 599
   * - c107335 (recoded)
     - late change
     - PASS, 7 of 7 items
     - 17,904 of 18,169 proved, 265 on random cycles
     - 597

Before the change the base run printed::

   FAIL  rtl          5 of 6 items passed, 603 s
         fail registers: 5 of 18127 registers' next states differ from the RTL: u_reg_cdc.c_ack_rdata[7],
         u_walker.last_valid[0], u_walker.last_valid[1], u_counter.s1_kind[1], u_walker.last_all
         note: 40 registers of the RTL have no partner: u_walker.last_node[0], u_walker.last_node[38], ...
         note: 40 registers of the final netlist have no partner: u_walker.last_node[0][0], ...

and after it::

   PASS  rtl          7 of 7 items passed, 599 s
         note: compared only with scan_en = 0
         note: not a full proof: 265 of 54320 compare points rest on 20000 random cycles
         (u_axi_master.write_data[0][192], u_axi_master.write_data[0][193], ... and 262 more)

The late change's runs gave the same lines with its own counts. The 265
points that rest on random cycles are 256 bits of the DRAM master's
``write_data`` and 9 of dispatch's ``stage_ctr_q``, the same count as in
r20 and r21. No walker register is among them, and the clocks item pairs
17,611 flops where it paired 17,571 before, the 40 entry flops among them.
The ``[[retimed]]`` entry is taken out of ``signoff/mie.toml`` and
``signoff/mie_eco.toml``.

Proof against release 1.1
-------------------------

``make recode-proof`` proves the work tree equal to 866ae76 register by
register, with each clock gate taken as the enable of its flops. The
reference is the RTL of 866ae76 and the candidate the synthesis of the work
tree, with the late change's patch applied to each side for the ECO runs.
The two renamed entries are paired through ``scripts/renamed_registers.txt``
(``u_walker.last_node[0]`` to ``u_walker.last_node0``, and the same for
entry 1), and each old name must be found in the reference.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en
     - result
     - seconds
   * - ``recode_base``
     - low
     - pass
     - 69
   * - ``recode_base_scan_free``
     - free, gate test enables tied low
     - pass
     - 72
   * - ``recode_eco``
     - low
     - pass
     - 66
   * - ``recode_eco_scan_free``
     - free, gate test enables tied low
     - pass
     - 72

The whole target took 5 minutes 12 seconds. ``make recode-proof-fails``
swaps the two entry gates' enables (``tests/cases/last_node_rows_swapped.patch``)
and must fail. The proof found a differing point and stopped without
pairing every register, and the script printed::

   gating reference registers that differ: u_counter.s1_kind[0]
   gating last_node_rows_swapped: FAIL (exit 2 after 591 s, ...)

``s1_kind`` is the kind of the access that the counter unit issues, which
reads the walker's refusal, so a write under a held block is taken where
release 1.1 refuses it. The report gives that point only by the reference's
cell name. In the first run of the target the proof failed in 576 s at the
same point, but the script named no register and the target's own test
failed, so the script now looks the cell up in the reference netlist. The
target then passed in 9 minutes 55 seconds. ``make gating-proof`` (against
release 1.0, through the same list) passed its four runs in 34, 36, 35 and
20 s, and ``make gating-proof-fails`` failed on all its bad inputs as before,
the walker case now at ``last_node0`` and ``last_node1``.

Bench, traces and proofs
------------------------

- ``make ci`` runs the sign-off bench step with eight jobs, so that step ran
  alone with four (``signoff run signoff/mie.toml --only
  lock,design,bench,mutants,coverage -j 4``, 13 minutes). The locked bench
  passed 15 of 15 runs (54.65 cycles a line, 56-cycle verdicts), mutants
  26 of 30 and 19 of 20 with the five survivors of r21, and coverage 97.8% of
  lines (3,222 of 3,294) and 96.1% of branches. The lock check was not
  applicable, since this work tree has no lock folder beside it.
- The other CI steps ran as ``make ci CI_STEPS="ci-model ci-flow equiv xcheck
  trace-check" PNR_THREADS=4``: 5 passed, 0 failed. The stitched netlist is
  proved equal to the RTL in 25 s, and the port trace equals the
  unrestructured RTL's.
- ``make eco-trace-compare``: the late change's trace matches the same
  change on the unrestructured RTL and the base, 5,897 handshakes each, and
  its two committed outputs are unchanged.
- The directed test of two blocks on their last majors (``tests/bench/run.sh``)
  reads the new registers and passes, and ``tests/bench/mutants.sh`` kills
  both its mutants (2 passed, 0 failed). Its first mutant now opens the
  gate of entry 0 alone on ``found``.
- ``tests/equiv/retimed_last_valid.sh``: ``prove`` passed in 6 s, ``cover``
  reached both states (steps 2 and 3), ``noreset`` failed as required.
  ``tools/retimed_step.sh`` on the synthesized netlist found the RTL and the
  netlist equal from all four start states.
- ``tests/equiv/last_major_found.sh``: ``prove`` passed in 3 s,
  ``found_again`` in 6 s, ``cover`` reached both cases, and ``mutant`` and
  ``gate`` failed at their named assertions at step 3.
- The proofs of ``tests/equiv/run.sh`` that read the walker: ``walker``
  passed in 8 s, ``flush_cursor`` in 5 s and ``seal`` in 411 s, and
  ``flush_cursor_unloaded`` failed as required at step 259.

Not run
-------

- The rtl check ran on global placement, not on a routed layout. No layout
  of the recoded RTL was routed, and no whole ``signoff run``, ``make
  signoff`` or ``make release`` ran, so the signed-off figures of release
  1.1 (r20, r21) are of 866ae76, not of this RTL.
- The ECO layout flow (netlist patch on the routed base, ECO route, ECO
  checks) did not run, since it needs a routed base.
- The proofs of ``tests/equiv/run.sh`` that read no walker (dispatch, the
  master and the counter unit) and ``seal_d2052c7``, which reads an older
  revision, did not run.
- ``scripts/gating_groups.txt`` still names ``u_walker.last_node``, because
  the enable screen times the hold multiplexers of a release 1.0 netlist,
  which has that register. It was not run.
