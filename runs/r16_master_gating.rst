r16: clock gates of the DRAM master and the gating proof
========================================================

The DRAM master is the first unit gated for release 1.1. Its slot, write data
and port registers move behind 16 instances of ``mie_clock_gate``, each with
``test_en`` on ``scan_en`` and the register's load condition of release 1.0
as its enable. Every register keeps its name and encoding, and the master's
other registers stay on the free-running clock. With this unit the proof that
the plan asks of every gated unit was built and run on the whole design, so
that the next units only add their gates and run it again.

.. list-table:: Gates of the DRAM master
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Flops
   * - ``g_read_slot[i].u_gate`` (4)
     - ``read_address[i]``, ``read_kind[i]``, ``read_tag[i]``
     - ``read_alloc[i]``
     - 33 each
   * - ``g_write_slot[i].u_gate`` (4)
     - ``write_address[i]``, ``write_kind[i]``, ``write_tag[i]``,
       ``write_buffer[i]``
     - ``write_alloc[i]``
     - 35 each
   * - ``g_write_slot[i].u_data_gate`` (4)
     - ``write_data[i]``
     - ``write_alloc[i] & (wr_kind != KIND_LINE)``
     - 256 each
   * - ``u_new_write_gate``
     - ``new_write_address``, ``new_write_kind``
     - ``write_accept``
     - 30
   * - ``u_ar_gate``, ``u_aw_gate``
     - ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen`` and the same for AW
     - ``ar_load``, ``aw_load``
     - 44 each
   * - ``u_w_gate``
     - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - ``w_load``
     - 145

The proof
---------

We prove release 1.1 equal to release 1.0 (5c79db5) register by register with
the equivalence checker. The reference is the 1.0 RTL, and the candidate is a
synthesis of the 1.1 RTL. Every register pairs by name, and a clock gate cell
counts as the enable of the flops behind it, so each gated flop compares as a
flop on ``clk`` that loads on ``en | test_en``. ``make gating-proof`` runs four
passes: the base and the late change (both releases patched), each with
``scan_en`` tied low and with ``scan_en`` free and the test enable of every
gate tied low in both designs.

The first run left the values that the language leaves open free on the 1.0
side. Reads past the end of an array in dispatch and the walker then gave 432
points that could differ, and the run ended undecided after 274 s. Both sides
now fix those values by the same rule (``SYNTH_PROOF`` for the candidate's
synthesis). Each pass then ends equivalent, register by register, with the
clock gates taken as enables and the eight SRAM macros compared at their
pins, in 16 to 30 s::

   gating base: PASS (16 s, ...)
   gating base_scan_free: PASS (18 s, ...)
   gating eco: PASS (17 s, ...)
   gating eco_scan_free: PASS (30 s, ...)

``make gating-proof-fails`` applies two wrong enables to copies of the work
tree and runs the same proof. With ``last_node[e]`` gated on ``found`` alone
(``tests/cases/last_node_found_enable.patch``) both entries always hold the
same block, the checker takes them as one register, and neither pairs with a
1.0 register. With each write slot gated on ``write_accept``
(``tests/cases/master_write_slot_enable.patch``) the next states of
``write_kind`` and ``write_tag`` differ. Both end undecided (exit 2) rather
than different (exit 1), because the checker finds no trace from reset within
its search, and the script fails them with the registers that the report
names::

   gating registers that differ: ... u_axi_master.write_kind[0][0] ... u_axi_master.write_tag[3][1]
   gating master_write_slot: FAIL (exit 2 after 336 s, ...)

The list of differing registers also names a few bits of other units
(``h_wdata`` and ``ahb_hrdata`` of the AHB registers, and in the scan case
below ``r_new`` of the counter unit), which the checker pairs by behaviour
once the pairing by name has failed. They pass in the proof of the correct
design.

A third copy lets ``new_read_slot`` load also while ``scan_en`` is high
(``tests/cases/master_scan_enable_path.patch``). It passes with ``scan_en``
low and fails with ``scan_en`` free, which is the case that the second pass
is there to find. The same target runs the reduced walker case, which fails
at step 3 as before.

Sign-off functions and the mutant draw
--------------------------------------

The first function run kept the sealer's log address mutant (28) as a
survivor, where release 1.0 had set it aside. Its analysis read
``write_data`` as a memory with a write clock for each row, which the memory
mapping refused::

   Not mapping memory \u_axi_master.write_data in module \proof (write clock 1 is incompatible with other clocks).

The master now reads the rows through a copy of the whole array, so they
stay flops in that reading, with the same netlist. The second run drew the
same mutants as release 1.0 and gave the same verdicts, because the draw
follows each expression's own text. Two of them (10 and 97) act on
``ar_load``, now also the enable of ``u_ar_gate``, and are caught as before.
No other drawn mutant lies on a new enable. Each unit that gates an array
without a reset by rows will need the same copy, or the check will lose its
analysis in the same way.

The DRAM master burst proof in tests/equiv read the master without its gates
and no longer elaborated. ``gate_enables.py`` now turns each gate into the
same enable on ``clk`` before the proof, and a copy with the read slots gated
on any accepted read makes the proof fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (release 1.0)
     - After
     - Time
   * - top-level bench, 11 runs of design.json
     - pass
     - pass
     - 55 s with the build
   * - port trace of the workload against the unrestructured RTL
     - 5,897 handshakes equal
     - 5,897 handshakes equal
     - 47 s
   * - unit benches of tests/unit/ports
     - 20 passed
     - 20 passed, the master with its gates
     - 11 s
   * - ``make gating-proof`` (4 passes)
     - none
     - EQUIVALENT in each pass
     - 106 s, two syntheses included
   * - ``make gating-proof-fails``
     - none
     - both bad enables fail (exit 2), the scan path passes with
       ``scan_en`` low and fails with it free, the reduced case fails at
       step 3
     - 15 min, three syntheses included
   * - sign-off lock, design, bench, coverage
     - pass
     - pass (3, 14, 15 and 3 items)
     - 127 s
   * - sign-off mutants
     - 28 of 30 and 18 of 20, 28 set aside
     - the same
     - 452 s
   * - master burst proofs (tests/equiv)
     - pass, mutant fails
     - pass, both mutants fail
     - 7, 5 and 3 s
   * - synthesis, cells (registers)
     - 63,457 (17,901)
     - 61,817 (17,901)
     - 10 s
   * - DRAM master cells, synthesis
     - 7,019
     - 5,164
     -
   * - clock gate cells (``sdlclkp_1``)
     - 59
     - 75
     -
   * - global placement, cells and placed area
     - 78,078, 1,074,090 um2
     - 76,203, 1,056,794 um2
     -
   * - global placement, worst setup slack (estimate)
     - 0.632 ns
     - 0.590 ns
     -
   * - ``make equiv`` at the scan stitch
     - pass
     - EQUIVALENT
     - 30 s for the flow and the proof

The release 1.0 figures are those of the release build under
/var/cache/mie-release (r09), placed on 8 threads. This run placed on 4.
The 17,901 flops are stitched into the same 8 chains of the same lengths as
in release 1.0, with the gated flops among them.

Not run
-------

- The enable screen on the r09 layout, which the plan puts before the RTL
  change, and the gating checks (GATE slack) of the new gates. Both need the
  clock tree, and this run stopped at the scan stitch.
- Placement past the scan stitch, the clock tree, routing, timing at the
  corners, power and the whole sign-off, including its gatesim, rtl and equiv
  checks on the gated netlist.
- The scan shift simulation through the chains, the four-state simulation
  and the directed tests of the plan's rare arms, none of which lie in the
  master.
- The ECO flow and its sign-off on the gated RTL. The gating proof covers the
  late change's RTL only.
- The dispatch, walker and re-sign order proofs of tests/equiv, whose units
  did not change.
