r15: enable screen of the release 1.1 gate groups
=================================================

Release 1.1 gates the held registers of the walker, master, dispatch, sealer,
counter unit, node cache and core registers. A gate's latch closes at the
rising edge of its own clock pin, which is ahead of its flops' clock, so an
enable must have more setup slack than the hold multiplexer select it
replaces. Before the RTL changes, we screened every planned gate on the
release 1.0 layout by the rule of the specification (section Clock gating of
held registers, Enable timing): an enable keeps its gate only with the
longest gate-to-flop delay of the 1.0 gated branches plus 0.3 ns of slack at
its select, and 0.2 ns more above 24 copies.

``make gating-screen`` ran on the routed netlist of run r09 (6406567, the
release build) with its ss_100C_1v60 sign-off parasitics, the functional
constraints and propagated clocks. The timer took one session on one thread,
about a minute, and peaked at 0.9 GB. Its worst setup slack, 1.076 ns, is the
sign-off figure of r09. The output is ``runs/gating_screen_r09.txt``.

Gate-to-flop delay
------------------

The 1,081 gate copies of release 1.0 (line buffers, dispatch staging beats,
key store, engine state and log interface) clock 7,475 flops. We took the
late clock arrival at each copy's CLK pin and at every flop behind it::

   delay copies 1081 flops 7475 mean 0.602 longest 0.716 early_longest 0.647 at u_axi_slave.g_buffer[7].u_read_gate.u_cell_14 -> u_axi_slave.g_buffer[7].read_beat_data[3]$_DFF_P_
   rule longest 0.716 plus 0.3, plus 0.2 above 24 copies

.. list-table:: Largest gate-to-flop delay of each copy, ss, late
   :header-rows: 1

   * - ns
     - copies
   * - 0.2 to 0.3
     - 33
   * - 0.3 to 0.4
     - 150
   * - 0.4 to 0.5
     - 129
   * - 0.5 to 0.6
     - 75
   * - 0.6 to 0.7
     - 685
   * - 0.7 to 0.8
     - 9

The 312 copies that drive their flops directly give 0.25 to 0.48 ns. The
rest drive them through one buffer (311 copies) or a pair of inverters (458)
and give 0.56 to 0.72 ns. Within a copy the flops differ by a few
picoseconds. The specification had estimated 0.8 to 1.5 ns from the Liberty
figures. On the longest copy the gate takes 0.318 ns and its two inverters
0.334 ns, as a second session showed when it traced that copy's capture
clock with ``report_checks -format full_clock_expanded``::

   0.318   15.126 ^ u_axi_slave.g_buffer[7].u_read_gate.u_cell_14/GCLK (sky130_fd_sc_hd__sdlclkp_1)
   0.165   15.291 v clkbuf_0_u_axi_slave__00008__14/Y (sky130_fd_sc_hd__inv_2)
   0.165   15.456 ^ clkbuf_leaf_0_u_axi_slave__00008__14/Y (sky130_fd_sc_hd__inv_16)
   0.004   15.460 ^ u_axi_slave.g_buffer[7].read_beat_data[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

The same session gave the enables of the 1.0 gates at least 2.536 ns at
their GATE pins (``u_axi_slave.g_buffer[13].u_read_gate.u_cell_3``), with a
library setup of 0.315 ns against 0.327 ns at a scan flop.

Enable slack
------------

An enable therefore needs 1.016 ns, or 1.216 ns for the re-sign queue and
the dispatch stage counters, whose gates get 28 copies. ``zero_chain``, at
24 copies, is not above the limit. The 126 gates are screened in 70 lines of
``scripts/gating_groups.txt``, one for each form of enable. For each line,
``scripts/gating_pins.py`` finds the flops by their RTL names,
the cell in the D cone that takes the flop's own Q, and the pins in the same
term as Q. The screen takes the setup slack at those select pins or, where
buffers stand between the select and its driver, the worst slack of the
driver's net. That net also feeds other loads, so the figure can be much
lower than at the select itself (``first_tag[0]``: 8.414 ns at its selects,
1.659 ns on ``out_valid``).

Every enable passes, so no group moves to the free-running list. Each of the
7,521 flops has a hold multiplexer. None of them is already gated or loads
in every cycle. The table gives the worst line of each group of the
specification's table (all 70 are in the output file):

.. list-table:: Enable slack at ss, r09 layout
   :header-rows: 1

   * - unit
     - registers
     - gates
     - worst select (ns)
     - worst enable net (ns)
     - needed (ns)
     - verdict
   * - walker
     - ``w_count[b]``
     - 4
     - 4.456
     - 3.811
     - 1.016
     - PASS
   * - walker
     - ``w_tag[b]``
     - 4
     - 6.419
     - 2.347
     - 1.016
     - PASS
   * - walker
     - ``r_count[r]``
     - 4
     - 3.402
     - 2.957
     - 1.016
     - PASS
   * - walker
     - ``r_dram_tag[r]``
     - 4
     - 3.165
     - 3.165
     - 1.016
     - PASS
   * - walker
     - ``r_mac[r]``
     - 4
     - 3.881
     - 3.881
     - 1.016
     - PASS
   * - walker
     - re-sign queue entry q
     - 2
     - 2.784
     - 2.716
     - 1.216
     - PASS
   * - walker
     - ``log_fifo[k]``
     - 4
     - 6.636
     - 6.636
     - 1.016
     - PASS
   * - walker
     - ``entry_line[i]``
     - 9
     - 3.006
     - 1.356
     - 1.016
     - PASS
   * - walker
     - ``entry_dep``
     - 1
     - 3.614
     - 1.356
     - 1.016
     - PASS
   * - walker
     - ``x_tag``, ``x_dram_tag``, ``x_line``
     - 3
     - 4.734
     - 2.821 (``x_line``)
     - 1.016
     - PASS
   * - walker
     - ``fill_block``, ``fill_tag``, ``sibling_block``, ``sibling_tag``
     - 4
     - 1.551
     - 1.551 (``fill_block``)
     - 1.016
     - PASS
   * - walker
     - ``parent_block``
     - 1
     - 3.819
     - 3.013
     - 1.016
     - PASS
   * - walker
     - ``evict_block``
     - 1
     - 5.120
     - 5.003
     - 1.016
     - PASS
   * - walker
     - ``wb_block`` with ``wb_node``
     - 1
     - 2.468
     - 2.468
     - 1.016
     - PASS
   * - walker
     - ``wb_old_parent`` with ``wb_new_parent``
     - 1
     - 4.316
     - 4.316
     - 1.016
     - PASS
   * - walker
     - ``wb_tag``
     - 1
     - 4.679
     - 2.332
     - 1.016
     - PASS
   * - walker
     - ``target`` to ``last_node[e]``
     - 11
     - 1.804
     - 1.715 (``event_walk_index``)
     - 1.016
     - PASS
   * - walker
     - ``parent_set``, ``place_set``, ``evict_set``, ``evict_parent_set``
     - 4
     - 6.097
     - 3.050 (``place_set``, estimate)
     - 1.016
     - PASS
   * - master
     - ``write_data[i]``
     - 4
     - 2.145
     - 2.129
     - 1.016
     - PASS
   * - master
     - read slot i
     - 4
     - 2.569
     - 2.367
     - 1.016
     - PASS
   * - master
     - write slot i
     - 4
     - 2.802
     - 2.129
     - 1.016
     - PASS
   * - master
     - ``new_write_address`` with ``new_write_kind``
     - 1
     - 4.712
     - 2.348
     - 1.016
     - PASS
   * - master
     - AR, AW and W port registers
     - 3
     - 2.511
     - 1.674 (W)
     - 1.016
     - PASS
   * - dispatch
     - ``stage_ctr_q[s]`` with ``stage_id_q[s]``, ``stage_new_q``
     - 4
     - 2.924
     - 2.243
     - 1.216
     - PASS
   * - dispatch
     - ``zero_chain``, ``chain_value[0]``, ``first_tag[0]``
     - 3
     - 4.852
     - 1.659 (``first_tag[0]``)
     - 1.016
     - PASS
   * - sealer
     - ``root_q``
     - 1
     - 2.630
     - 2.630
     - 1.016
     - PASS
   * - sealer
     - ``record_root_q``, ``record_tag_q`` by word
     - 6
     - 3.590
     - 3.327 (``record_root_q``)
     - 1.016
     - PASS
   * - sealer
     - ``record_generation_q`` to ``flush_index_q``
     - 10
     - 2.170
     - 1.906 (``flash_req_data_q``)
     - 1.016
     - PASS
   * - counter unit
     - queue entry k, stage 1
     - 5
     - 3.005
     - 3.005 (stage 1)
     - 1.016
     - PASS
   * - node cache
     - ``lru``, by 32 sets
     - 8
     - 2.280
     - 2.280
     - 1.016
     - PASS
   * - core registers
     - ``key`` by word to ``error_count`` with ``error_index``
     - 10
     - 1.910
     - 1.910 (``error_count``)
     - 1.016
     - PASS

The closest enables are those of the walker's entry table and of
``fill_block``::

   group entry_line gates 9 flops 180 copies 3 selects 180 unmuxed 0 select_worst 3.006 enable_worst 1.356 needed 1.016 verdict PASS through u_walker._21868_/X start u_walker.x_line_slot[1]$_DFFE_PN0P_/Q end u_walker.entry_dep[8][1]$_DFFE_PN0P_/D sram_estimate no
   group fill_block gates 1 flops 128 copies 6 selects 128 unmuxed 0 select_worst 1.551 enable_worst 1.551 needed 1.016 verdict PASS through u_walker._22984_/X start u_walker.level[0]$_DFFE_PN0P_/Q end u_walker.fill_block[66]$_DFFE_PP_/D sram_estimate no
   group stage_ctr gates 3 flops 390 copies 28 selects 390 unmuxed 0 select_worst 2.924 enable_worst 2.243 needed 1.216 verdict PASS through remap26026/Y start u_walker.x_line_slot[1]$_DFFE_PN0P_/Q end u_dispatch.take_stage[0][2][3]$_DFF_PN0_/D sram_estimate no

No deciding path starts at an SRAM macro. The worst path on ``place_set``'s
enable net ends at the address pin ``addr0[0]`` of the tag macro
``u_node_cache.u_tag1``, so its 3.050 ns rests on the typical-only macro
view and is an estimate. Its own select pins have 7.952 ns.

Failures
--------

The first full run stopped with ``ERROR: pin
u_node_cache.u_tag1.u_macro/addr0[0] not found``. The screen looked up the
end of that path by its name, and a bus pin of a macro is not found that way
with its brackets escaped. The screen now keeps the pin objects of each path,
and the next run completed. ``make gating-screen-fails`` runs the screen on
``tests/cases/gating_groups_wrong_register.txt``, in which ``w_count`` is
misnamed, and it stops before the timer::

   ERROR: w_count: no flop of register u_walker.write_count
   ERROR: w_count: 0 flops found, 4 x 72 expected
   gating pins: 2 errors

What was not measured
---------------------

- The screen times the 1.0 select logic. The 1.1 enables are the exact load
  conditions of the RTL and will be synthesized and placed anew, with their
  own buffers and copies. The gating checks of the first 1.1 layout's
  sign-off remain the real test.
- The copies of each gate are taken from the specification's table, at the
  top of each range, and were not counted again. The 0.2 ns for a repair
  buffer above 24 copies is the specification's allowance and was not
  measured.
- Only ss in the functional mode was run. Hold on the gate enables at ff,
  shift mode and the ``scan_en`` path to the test enables were not timed.
- For ``lru`` and ``error_count`` the selects are per-bit logic (257 and 33
  drivers). The figure is the worst over all bits and does not separate the
  common enable from the bits' own terms.
- The delay uses late arrivals at both pins. The early figure (0.647 ns
  longest) is what the latch check will see, so the rule holds about 0.07 ns
  more than it needs.
