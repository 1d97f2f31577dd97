r20: one sign-off of both gated revisions
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 866ae76 with
an empty build folder, with the lock folder beside the clone so that the lock
check compared it. The commit holds the input buffers at the pins and the
view check over every port (r19), and the patch generator that takes a base
net only where the routed base gives it the same function (G12). The base's
final DEF equals r19's.

The run
-------

Every step passed::

   PASS signoff-run-mie                   68 min
   PASS scan-sim-final                     0 min
   PASS clock-report                       2 min
   PASS xcheck-final                       0 min
   PASS check-floorplan-final              0 min
   PASS hold-report                        7 min
   PASS gating-checks                      4 min
   PASS gating-checks-fails                1 min
   PASS power-by-unit                      0 min
   PASS unit-sizes                         0 min
   PASS signoff-run-mie_eco               66 min
   PASS eco-count                          0 min
   PASS eco-count-fails                    0 min
   PASS eco-gated-leaf-fails               0 min
   PASS eco-netlist-check                  0 min
   PASS eco-netlist-check-fails            0 min
   PASS eco-netlist-check-copy-fails       0 min
   PASS eco-epoch-hold                     0 min
   PASS eco-epoch-hold-fails               0 min
   PASS eco-scan-sim                       0 min
   PASS eco-clock-report                   3 min
   PASS eco-gating-checks                  4 min
   PASS eco-power-by-unit                  0 min
   PASS eco-xcheck                         0 min
   PASS eco-check-floorplan                0 min
   PASS eco-loops                          0 min
   PASS handoff-base                       8 min
   PASS views-fails-base                   5 min
   PASS handoff-eco                        7 min
   PASS views-fails-eco                    5 min

   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 24.7 GiB at 20 min, largest process 14.5 GiB (openroad.bin), wall 65.7 min, exit 0
   SIGNOFF PASS mie_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   peak 25.9 GiB at 34 min, largest process 14.5 GiB (openroad.bin), wall 63.7 min, exit 0

The sign-off figures of the two revisions::

   mie      power_mw=92.572 setup_slack_ns=1.4612 hold_slack_ns=0.083101 cell_area_um2=9.1728e+05 wire_length_um=5.8049e+06
   mie_eco  power_mw=92.586 setup_slack_ns=1.2557 hold_slack_ns=0.071968 cell_area_um2=9.1764e+05 wire_length_um=5.812e+06 eco_cells=54

The own checks gave, for the base and the late change alike unless named:

::

   scan shift    8 chains, 2,607 shift edges, 0 chains wrong                  PASS
   xcheck        10,639 output samples, 0 unknown                            PASS
   clock report  clk at ss: 3.215 mean (3.216 late change), 3.446 most,
                 0.631 skew (ns)                                             PASS
   hold report   worst +0.083 ns at ff, +0.173 at tt, +0.397 at ss (base)
   gating        2,853 gate cells; enable setup +1.789 ns at ss, hold
                 +0.426 ns at ff (late change +1.778 and +0.423)             PASS
   ECO count     51 added, 2 spares taken over, 1 moved, 12 resized: 54      PASS
   ECO netlist   22,884 endpoints and 2,670 gate copies against the revised
                 synthesis, 8,192 random cycles                              PASS
   epoch hold    a node job written to idle engine 0 as hold_nodes rises
                 waits 16 cycles; fails with nb_epoch_q on the state gate    PASS

The worst paths:

- setup, +1.461 ns at ss in the base: ``u_walker.r_tag_issued[0]`` to
  ``u_axi_master.read_address[1][14]``; +1.256 ns in the late change:
  ``g_engine[0].u_engine.nb_valid`` to ``round_key[47]`` of engine 0,
  through the late change's load select;
- hold, +0.083 ns at ff in the base: the port ``s_axi_wdata[69]`` into
  ``u_axi_slave.w_data_in[69]``; +0.072 ns in the late change:
  ``m_axi_rdata[114]`` into ``u_axi_master.r_data_in[114]``. The late
  change's +0.015 ns on ``m_axi_rlast`` in r18 is gone with the rebuilt
  base, which holds that input by +0.382 ns at ff (flat timing of the
  views);
- enable setup, +1.789 ns at ss: ``u_walker.x_line_slot[1]`` to the GATE pin
  of ``u_dispatch.g_stage_counter[2].u_gate`` (copy 21);
- enable hold, +0.426 ns at ff: ``u_sealer.learnt_valid_q`` to the GATE pin
  of ``u_sealer.u_monotonic_gate`` (copy 4).

The loops of the routed layouts, setup slack at ss:

::

   loop                         base        eco
   engine_state                1.599      1.599
   engine_load_control         2.942      2.525
   counter_increment           3.361      3.362

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base
     - 1.1 ECO
     - 1.0.1 base (r12)
     - 1.0.1 ECO (r12)
   * - ``power_mw`` (mW, estimate)
     - 92.57
     - 92.59
     - 120.11
     - 120.12
   * - flop power (mW, power by unit)
     - 11.05
     - 11.05
     - 35.57
     -
   * - clock network power (mW)
     - 25.02
     - 25.02
     - 27.29
     -
   * - setup slack at ss (ns)
     - +1.461
     - +1.256
     - +1.076
     - +1.077
   * - hold slack at ff (ns)
     - +0.083
     - +0.072
     - +0.080
     - +0.080
   * - insertion at ss, most and mean (ns)
     - 3.446, 3.215
     - 3.446, 3.216
     - 3.004
     - 3.005
   * - clock skew at ss, own clock report (ns)
     - 0.631
     - 0.631
     -
     -
   * - port skew at ss (ns)
     - 0.216
     - 0.216
     - 0.105
     - 0.105
   * - cells placed
     - 77,931
     - 77,982
     - 83,785
     - 83,820
   * - cells at synthesis
     - 56,635
     - 56,445
     - 63,449
     - 64,294
   * - cell area (um2)
     - 917,277
     - 917,640
     - 945,755
     - 946,034
   * - wire length (m)
     - 5.805
     - 5.812
     - 5.985
     - 5.992
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - lines and branches covered (%)
     - 97.9, 96.1
     - 97.9, 96.1
     - 97.6, 96.0
     - 97.6, 96.0

Power by unit is in the README. Congestion at global route: 15,131 gcell
edges over the adjusted capacity by 19,707 tracks, all with free tracks,
against 11,824 edges by 17,240 tracks in r18 and 11,053 edges by 13,363
tracks in release 1.0.1. The clock tree is that of r18 (2,670 gate copies,
9 to 13 levels), since the input buffers go in after it. The layout pictures
in doc/ are of this run.

Hand-off views
--------------

The views of both revisions pass 115 of 115 items each. The timing model
agrees with the routed block at every compared port::

   PASS liberty ss_100C_1v60 all_arcs 1886 arcs compared, 30 inputs that load nothing and have no arc,
        worst passing 11.0 ps (flash_req_data[5] output_late), 0 ports failing []
   PASS liberty tt_025C_1v80 all_arcs ... worst passing 6.4 ps (m_axi_wdata[12] output_late)
   PASS liberty ff_n40C_1v95 all_arcs ... worst passing 2.6 ps (flash_req_data[27] output_late)

``flash_rsp_data[0]``, which failed in r18, reads +1.5 ps at ss. The six
spoiled-view cases fail on their items for both revisions, and the same
items pass on the views as built. The whole ``make signoff`` took 3 hours
1 minute.

``make release`` did not run in this run; it ran afterwards on this build as
r21 and passed for both revisions.
