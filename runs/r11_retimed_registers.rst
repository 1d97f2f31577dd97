r11: the registers listed under retimed
=======================================

The walker keeps two last-major entries (``last_valid[0:1]``,
``last_node[0:1]``). A line write is refused while a block above its leaf
matches one of them, and STATUS bit 7 shows the refusal flag
(``counter_limit``, which reads ``last_valid[0]``). Since r08 the sign-off RTL
check has found 45 registers in this cone different from the RTL, and they
were listed under ``[[retimed]]`` without a cause. This run finds the cause.
All runs are on the release build of 5c79db5 (r09, r10), in a scratch clone
whose ``build/mie`` points at that build.

Result
------

The netlist is equal to the RTL. The register comparison pairs the netlist's
``u_walker.last_valid[0]`` with the RTL's ``last_valid[1]`` and the reverse.
Its RTL reader packs ``logic last_valid [2]`` into a two-bit word with element
0 in bit 1 (the cone of ``c_ack_rdata[7]`` reads bit 1), and the netlist's
``last_valid[0]`` is paired with bit 0. Synthesis is not involved: its
register record keeps all 45 registers under their names with the same
polarity, and the miter below finds no difference from any start state, the
unreachable ones included.

.. list-table::
   :header-rows: 1

   * - RTL check (``--only rtl -j 4``)
     - verdict
     - registers
     - seconds
   * - ``[[retimed]]`` as released (r10, whole run)
     - PASS
     - 17902 of 17902, 45 listed
     - 2445
   * - no ``[[retimed]]``
     - FAIL
     - 45 of 17902 differ
     - 411
   * - no ``[[retimed]]``, the two ``last_valid`` flops renamed crosswise in a
       copy of ``final.def``
     - PASS
     - 17902 of 17902
     - 111
   * - ``[[retimed]]`` with ``u_walker.last_valid*`` only
     - PASS
     - 17902 of 17902
     - 132

The failing run printed:

::

   FAIL  rtl          5 of 6 items passed, 411 s
         fail registers: 45 of 17902 registers' next states differ from the RTL:
         u_counter.s1_kind[0], u_counter.s1_kind[1], u_reg_cdc.c_ack_rdata[7],
         u_walker.last_node[0][0], u_walker.last_node[0][10] and 40 more

Its ``points.txt`` lists the 45 as ``differs`` and 63 more as ``undecided``
(engine state, AXI master addresses, ``rdone_pending_ok``). The 63 are proved
in both passing runs. ``abc.cases`` holds the cases of the last ABC round as
bit vectors over the inputs of the check's AIG (17,863 in the first round),
which carries no names, so the start state could not be read from it.

Start state
-----------

We rebuilt the comparison for the 45 registers alone: the cones of their
inputs in the synthesis netlist, against the RTL as the check reads it, with
every register output a free input (scratch scripts, not committed). With
``last_valid`` paired element by element, ABC's ``dsat`` proves all 45 next
states equal in 270 s. With only the pairing of ``last_valid[0]`` and
``last_valid[1]`` swapped, all 45 differ at once. This pattern is the check's
list exactly.

One differing register is ``u_reg_cdc.c_ack_rdata[7]``. In the check's start
state the netlist holds ``last_valid[1:0] = 01`` and the RTL, paired
crosswise, holds ``10``. A STATUS read in that cycle captures the refusal
flag, which is 1 in the netlist and 0 in the RTL. ``tools/retimed_step.sh``
on ``final.v`` runs one clock from each state after a reset:

.. list-table::
   :header-rows: 1

   * - start ``last_valid[1:0]``
     - RTL next (``last_valid``, ``c_ack_rdata[7]``)
     - netlist next
   * - 00
     - 00, 0
     - 00, 0
   * - 01
     - 01, 1
     - 01, 1
   * - 10
     - 10, 0
     - 10, 0
   * - 11
     - 11, 1
     - 11, 1

::

   crosswise  netlist start 01 '01 1' against RTL start 10 '10 0'
   crosswise  netlist start 10 '10 0' against RTL start 01 '01 1'

From the same state the RTL and the netlist agree. Only the crosswise pair,
as the check forms it, differs. On a copy of ``final.v`` with the two flops'
names swapped, the script reports starts 01 and 10 as different and fails.

Reachability
------------

``tests/equiv/retimed_last_valid.sh`` runs SBY on the walker RTL:

::

   PASS  prove    abc pdr: last_valid[1] implies last_valid[0] after reset, 6 s
   PASS  cover    smtbmc z3: 01 reached at step 2, 11 at step 3, 87 s
   PASS  noreset  without the reset assumption the assertion fails at step 0

The RTL never holds ``last_valid[1:0] = 10``, so every start state in which
the crosswise pairing differs is unreachable on one side. The cover runs on
the walker alone with its inputs free. It shows the other two states are
reachable by the walker's own logic, not by a trace of the whole design.

Not checked
-----------

- The late change's revision has the same ``[[retimed]]`` table. Its RTL
  check was not run without it.
- Why ``u_walker.queue_valid``, declared the same way, is paired correctly
  was not found.
- The miter took the synthesis netlist. The final netlist was compared with
  it only by the sign-off equivalence check, and the one-clock runs used the
  final netlist.
