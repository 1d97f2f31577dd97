r18: sign-off of the gated design
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 01d3ac0 with
an empty build folder, with the lock folder beside the clone so that the lock
check compared it. The clone's RTL is that of r17 (17f815d) with the late
change's patch rebased and ``u_walker.last_node*`` added to ``[[retimed]]``.

The base
--------

The base gave SIGNOFF PASS in 59 minutes (29 checks passed, five not
applicable), and every own check of the base layout passed::

   PASS signoff-run-mie                   59 min
   PASS scan-sim-final                     0 min
   PASS clock-report                       2 min
   PASS xcheck-final                       0 min
   PASS check-floorplan-final              0 min
   PASS hold-report                        6 min
   PASS gating-checks                      3 min
   PASS gating-checks-fails                1 min
   PASS power-by-unit                      0 min
   PASS unit-sizes                         0 min

   figures: power_mw=92.647 period_ns=12.82 setup_slack_ns=1.4331 hold_slack_ns=0.090231
   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 27.6 GiB at 32 min, largest process 14.5 GiB (openroad.bin), wall 56.6 min, exit 0

The layout and every figure of it equal those of r17's last layout, built
from the same RTL and flow. The own checks gave:

::

   scan shift    8 chains, 17,905 flops, 2,607 shift edges, 0 wrong         PASS
   xcheck        10,639 output samples, 0 unknown                            PASS
   floorplan     layers, macros, keep-outs, pins and chains                  PASS
   clock report  clk at ss: 3.216 mean, 3.434 most, 0.630 skew (ns)          PASS
   hold report   worst +0.090 ns at ff, +0.190 at tt, +0.437 at ss
   gating        2,853 gate cells; enable setup +1.737 ns at ss, hold
                 +0.412 ns at ff, in both modes                              PASS

The worst paths:

- setup, +1.433 ns at ss (func): ``u_walker.w_tag_issued[2]`` to
  ``u_axi_master.read_address[1][14]``, the D pin of a gated read slot;
- hold, +0.090 ns at ff (func): ``u_key_store.g_round_key[6].value[55]`` to
  the scan input of ``g_round_key[5].value[106]``;
- enable setup, +1.737 ns at ss: ``u_counter.r_slot[1]`` to the GATE pin of
  ``u_walker.g_read_entry[3].u_count_gate`` (copy 1);
- enable hold, +0.412 ns at ff: the port ``m_axi_wready`` to the GATE pin of
  ``u_axi_master.u_w_gate`` (copy 14).

The late change
---------------

The late change's run in the same ``make signoff`` failed one check::

   FAIL  electrical   17 of 19 items passed, 905 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_dispatch.eco_21/B 1.025 ns (at most 1), u_walker.eco_22/Y 1.025 ns (at most 1)

The ECO's new NOR2 ``u_walker.eco_22`` drives 130 um to the XOR2
``u_dispatch.eco_21``. The ECO flow repaired the new cells on placement
estimates alone, which kept that net within the limit, and the flow's own
routed limit report showed it at 1.13 ns. The run was stopped, since its
verdict could no longer be a pass. The flow now repairs the new nets a second
time with a 30% margin on slew and capacitance, holding every base net as it
is (cfebfc9). On the same base database the flow's routed limit report is
empty and the ECO changes 50 (45 added, 2 spares taken over, 3 moved, 15 resized) cells.

The clone was brought to cfebfc9, in which only the ECO flow changed, so the
base layout was kept, and ``make eco-signoff SIGNOFF_FLAGS=--record`` ran the
late change's sign-off and own checks on it:

::

   PASS signoff-run-mie_eco               61 min
   PASS eco-count                          0 min
   PASS eco-count-fails                    0 min
   PASS eco-netlist-check                  0 min
   PASS eco-netlist-check-fails            0 min
   PASS eco-netlist-check-copy-fails       0 min
   PASS eco-scan-sim                       0 min
   PASS eco-clock-report                   2 min
   PASS eco-gating-checks                  3 min
   PASS eco-power-by-unit                  0 min
   PASS eco-xcheck                         0 min
   PASS eco-check-floorplan                0 min
   PASS eco-loops                          0 min

   figures: power_mw=92.663 period_ns=12.82 setup_slack_ns=1.3068 hold_slack_ns=0.014535 eco_cells=49
   SIGNOFF PASS mie_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   peak 27.9 GiB at 39 min, largest process 14.5 GiB (openroad.bin), wall 59.8 min, exit 0

The ECO's clock report gives 3.217 ns mean and 3.434 ns most at ss, and its
gate enables the same worst slacks as the base. The netlist check compared
22,884 endpoints and 2,670 gate copies over 8,192 random cycles. Both new
flops are on free-running leaves. The loops of the routed layouts, setup
slack at ss:

::

   loop                         base        eco
   engine_state                1.672      1.667
   engine_load_control         2.980      2.596
   counter_increment           3.574      3.576

The late change's worst hold path is the input ``m_axi_rlast`` into
``u_axi_master.r_last_in``, +0.015 ns at ff, where the flow's own report read
+0.052 ns. Both port traces of the late change still match over 5,897
handshakes (``make eco-trace-compare``): against the same change on the
unrestructured RTL, and against the base.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base
     - 1.1 ECO
     - 1.0.1 base (r12)
     - 1.0.1 ECO (r12)
   * - ``power_mw`` (mW, estimate)
     - 92.65
     - 92.66
     - 120.11
     - 120.12
   * - clock power (mW)
     - 25.04
     - 25.04
     - 27.29
     - 27.30
   * - sequential power (mW)
     - 11.06
     - 11.06
     - 35.57
     - 35.57
   * - combinational power (mW)
     - 8.51
     - 8.52
     - 9.20
     - 9.21
   * - setup slack at ss (ns)
     - +1.433
     - +1.307
     - +1.076
     - +1.077
   * - hold slack at ff (ns)
     - +0.090
     - +0.015
     - +0.080
     - +0.080
   * - clock latency, sign-off (ns)
     - 3.063
     - 3.064
     - 2.737
     - 2.738
   * - clock skew, sign-off (ns)
     - 0.471
     - 0.471
     - 0.306
     - 0.307
   * - port skew (ns)
     - 0.207
     - 0.207
     - 0.105
     - 0.105
   * - cells placed
     - 78,008
     - 78,053
     - 83,785
     - 83,820
   * - cells at synthesis
     - 56,635
     - 56,445
     - 63,449
     - 64,294
   * - cell area (um2)
     - 918,639
     - 918,929
     - 945,755
     - 946,034
   * - wire length (m)
     - 5.815
     - 5.822
     - 5.985
     - 5.992
   * - utilization (%)
     - 47.7
     - 47.7
     - 47.2
     - 47.2
   * - IR drop (%, estimate)
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - mutants, all (%)
     - 86.7
     - 86.7
     - 93.3
     - 93.3
   * - mutants, control (%)
     - 95.0
     - 95.0
     - 90.0
     - 90.0
   * - lines covered (%)
     - 97.9
     - 97.9
     - 97.6
     - 97.6
   * - branches covered (%)
     - 96.1
     - 96.1
     - 96.0
     - 96.0

Congestion at global route: 11,824 gcell edges over the adjusted capacity by
17,240 tracks in the base, all with free tracks, against 11,053 edges by
13,363 tracks in release 1.0.1. The clock tree has 3,244 buffers, 2,670 gate
copies and 9 to 13 levels, against 2,735 buffers, 1,022 copies and 9 to 10
levels.

Hand-off views
--------------

The views of both revisions were then built and checked
(``make handoff-base``, ``views-fails-base``, ``handoff-eco``,
``views-fails-eco``). Each check failed on the same three of its 109 items::

   FAIL liberty ss_100C_1v60 flash_rsp_data[0] setup slack routed 4.2162 model 4.1801 ns (-36.1 ps, within 20)
   FAIL liberty ss_100C_1v60 flash_rsp_data[0] hold slack routed 0.7714 model 0.8036 ns (+32.2 ps, within 20)
   FAIL liberty tt_025C_1v80 flash_rsp_data[0] setup slack routed 5.1316 model 5.1099 ns (-21.7 ps, within 20)
   VIEWS CHECK FAIL: 106 passed, 3 failed

The input goes to ``u_sealer.response_data_q``, which is free-running. The
other ports agree within 13 ps, and all 109 items passed in release 1.0.1.
The spoiled-view cases first check a good copy of the views, which fails the
same items, so they did not run. The cause has not been traced.

``make release`` was not run: with the late change's first run stopped and
the view check failing, there was no single passing ``make signoff`` to
follow.

Not run: one ``make signoff`` of both revisions from one commit, which the
declaration of release 1.1 needs, and ``make release``.
