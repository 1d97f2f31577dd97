Runs
====

Every run that decided something, newest last. Timing is at ss_100C_1v60 in
the functional mode with 5% OCV and the setup uncertainty, with estimated
wire parasitics before routing. SRAM paths rest on the typical-only macro
model, so their slacks are estimates. Hold, overflow and DRC are given once
the flow reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells placed
     - core (um)
     - utilization
   * - :doc:`r01_first_placement`
     - f27f8f3
     - detailed placement
     - +0.054
     - 0
     - not run
     - not run
     - not run
     - 97,336
     - 3215.4 x 2146.1
     - 46.4%
   * - :doc:`r02_engine_count`
     - fef9730, ENGINES = 1
     - detailed placement
     - +0.240
     - 0
     - not run
     - not run
     - not run
     - 78,414
     - 3140.4 x 2094.4
     - 46.3%
   * - :doc:`r03_restructured_placement`
     - 99d7b42, ENGINES = 1
     - detailed placement
     - +0.998
     - 0
     - not run
     - not run
     - not run
     - 78,575
     - 3140.4 x 2094.4
     - 46.2%
   * - :doc:`r04_first_signoff`
     - c31caf5, ENGINES = 1
     - whole sign-off
     - +0.518
     - 0
     - +0.031
     - none
     - 27 (npc.2)
     - not read
     - 3140.4 x 2094.4
     - not read
   * - :doc:`r05_second_signoff`
     - 7d128ab, ENGINES = 1
     - whole sign-off
     - +1.575
     - 0
     - +0.024
     - none
     - 19 (npc.2)
     - 79,628
     - 3140.9 x 2094.4
     - 46.3%
   * - :doc:`r06_third_signoff`
     - be94446, ENGINES = 1
     - whole sign-off
     - +1.393
     - 0
     - +0.036
     - none
     - 0
     - 79,502
     - 3140.4 x 2094.4
     - 46.3%
   * - :doc:`r07_base_fixes`
     - d2052c7 and cfb591c, ENGINES = 1
     - bench runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r08_closure_base`
     - 14ccd91, ENGINES = 1
     - whole sign-off, base
     - +1.076
     - 0
     - +0.080
     - none
     - 0
     - 83,785
     - 3143.6 x 2094.4
     - 47.2%
   * - :doc:`r09_release_build`
     - 6406567, base and ECO
     - whole sign-off of both, own checks, views
     - +1.076 / +1.077
     - 0
     - +0.080 / +0.080
     - none
     - 0
     - 83,785 / 83,820
     - 3143.6 x 2094.4
     - 47.2%
   * - :doc:`r10_release`
     - 6406567, base and ECO
     - release runs of both, SIGNOFF PASS
     - +1.076 / +1.077
     - 0
     - +0.080 / +0.080
     - none
     - 0
     - 83,785 / 83,820
     - 3143.6 x 2094.4
     - 47.2%
   * - :doc:`r11_retimed_registers`
     - 5c79db5 (r09 build)
     - rtl check without and with the listed registers, proofs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r12_release_101`
     - 43f3818, base and ECO
     - make signoff and make release of both, SIGNOFF PASS
     - +1.076 / +1.077
     - 0
     - +0.080 / +0.080
     - none
     - 0
     - 83,785 / 83,820
     - 3143.6 x 2094.4
     - 47.2%
   * - :doc:`r13_seal_property`
     - 5c79db5 and d2052c7
     - formal proofs of the seal record
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r14_master_bursts`
     - 5c79db5
     - formal proof of the master's re-sign bursts
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r15_gating_screen`
     - 5c79db5 (r09 layout)
     - enable screen of the release 1.1 gating plan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r16_master_gating`
     - DRAM master gated for release 1.1
     - bench, trace, proof against release 1.0, function checks, flow to scan stitch
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r17_gated_layouts`
     - every unit gated for release 1.1 (17f815d)
     - layouts to GDS; power, slack, clocks and rtl checks
     - +1.433
     - 0
     - +0.090
     - none
     - 0
     - 78,008
     - 3109.6 x 2075.4
     - 47.7%
   * - :doc:`r18_signoff_11`
     - 01d3ac0 base, cfebfc9 ECO
     - make signoff of the base, make eco-signoff of the late change, SIGNOFF PASS
     - +1.433 / +1.307
     - 0
     - +0.090 / +0.015
     - none
     - 0
     - 78,008 / 78,053
     - 3109.6 x 2075.4
     - 47.7%
   * - :doc:`r19_port_buffers`
     - 17a538b
     - make signoff: base SIGNOFF PASS, late change stopped after its equiv check failed
     - +1.461
     - 0
     - +0.083
     - none
     - 0
     - 77,931
     - 3109.6 x 2075.4
     - 47.7%
   * - :doc:`r20_signoff_11`
     - 866ae76
     - make signoff of both revisions, SIGNOFF PASS for each
     - +1.461 / +1.256
     - 0
     - +0.083 / +0.072
     - none
     - 0
     - 77,931 / 77,982
     - 3109.6 x 2075.4
     - 47.7%
   * - :doc:`r21_release_11`
     - 866ae76
     - make release on r20's build, SIGNOFF PASS for each with the release bars
     - +1.461 / +1.256
     - 0
     - +0.083 / +0.072
     - none
     - 0
     - 77,931 / 77,982
     - 3109.6 x 2075.4
     - 47.7%
   * - :doc:`r22_register_comparison`
     - bc5642b and c107335, base and ECO
     - rtl check of both revisions at global placement without ``[[retimed]]``, proof against release 1.1, CI steps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r23_floorplan_trials`
     - cd2a7ee (t16)
     - trials of the 1.2 floorplan to the routed layout; a whole sign-off run of the base on t16, FAIL on electrical (two slew pins) and record, 28 checks passed
     - +0.518 (t16, sign-off)
     - 0
     - +0.100
     - none; 14,852 gcell edges over the adjusted capacity
     - 0
     - 66,789
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r24_signoff_12_first`
     - 478f4f6
     - make signoff of 1.2, stopped after the base: SIGNOFF PASS (29 checks), own checks pass but the floorplan check's chain walk (a fault of the check); the views of the same layout fail one model arc
     - +0.524
     - 0
     - +0.095
     - none; 14,737 gcell edges over the adjusted capacity
     - 0
     - 76,355
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r26_signoff_12`
     - 36123a1
     - make signoff of 1.2, both revisions: SIGNOFF PASS (29 and 30 checks), every own check passes but the hand-off views (open, one pessimistic model arc) and the congestion, met4 and wire goals (open)
     - +0.524 / +0.485
     - 0
     - +0.095 / +0.095
     - none; 14,737 gcell edges over the adjusted capacity
     - 0
     - 76,355 / 76,403
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r27_release_12`
     - 36123a1
     - make release of 1.2 on r26's build: SIGNOFF PASS with the release bars for both revisions (30 and 31 checks), figures equal to r26's; 1.2 declared. The failing view arc traced to the layout tool's timing of inputs that switch together
     - +0.524 / +0.485
     - 0
     - +0.095 / +0.095
     - none; 14,737 gcell edges over the adjusted capacity
     - 0
     - 76,355 / 76,403
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r28_views_inputs_one_by_one`
     - 36123a1 (layouts); 5ffb86e (views)
     - the view check and its bad-view cases on r26's layouts with the models written with the inputs timed one by one: 115 of 115 items in each revision, every arc within 7.7 ps at ss
     - r26's
     - r26's
     - r26's
     - r26's
     - r26's
     - r26's
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r29_signoff_121`
     - 85c2da5
     - make signoff of main after 1.2, both revisions: SIGNOFF PASS (29 and 30 checks), every own check passes, the hand-off views included, but the congestion, met4 and wire goals (open); layouts equal to r26's
     - +0.524 / +0.485
     - 0
     - +0.095 / +0.095
     - none; 14,737 gcell edges over the adjusted capacity
     - 0
     - 76,355 / 76,403
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r30_release_121`
     - 85c2da5
     - make release of 1.2.1 on r29's build: SIGNOFF PASS with the release bars for both revisions (30 and 31 checks), figures equal to r29's; 1.2.1 declared
     - +0.524 / +0.485
     - 0
     - +0.095 / +0.095
     - none; 14,737 gcell edges over the adjusted capacity
     - 0
     - 76,355 / 76,403
     - 3109.6 x 2075.4
     - 46.2%
   * - :doc:`r31_clock_tree_draws`
     - 85c2da5, 52c6ac4
     - clock tree trials on the frozen outline to the routed layout: 1.2.1's flow gives 3.929 ns of insertion, the tree's depth follows the leaf slew aim with no trend, the stage now keeps the earliest of several trees, with the wider rule above the leaf nets
     - +0.879 (t2), +0.777 (b4)
     - 0
     - +0.097 (t2), +0.085 (b4)
     - none; 13,419 (t2) to 25,304 (b4) gcell edges over the adjusted capacity
     - 0
     - 66,727 (t2) at placement
     - 3140.4 x 2094.4
     - 45.3%
   * - :doc:`r32_functional_mends`
     - ddd3cd1
     - the six functional mends with their directed tests, each failing on 85c2da5 and passing on both revisions and at three engines; the reference trace with the same mends
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r33_signoff_13`
     - ddd3cd1
     - make signoff of 1.3: SIGNOFF PASS for the base (29 checks), every own check passing but four goals; the late change stopped at its frozen table
     - +0.800
     - 0
     - +0.085
     - none; 23,758 gcell edges over the adjusted capacity
     - 0
     - 67,083 at placement
     - 3140.4 x 2094.4
     - 45.4%
   * - :doc:`r34_eco_signoff_13`
     - 01b1be6
     - the late change's sign-off of 1.3 on r33's build: SIGNOFF PASS (30 checks), 59 ECO cells, own checks passing but the goals and the epoch-hold case; views of both revisions pass; 1.3 declared
     - +0.834
     - 0
     - +0.085
     - the base's
     - 0
     - the base's
     - 3140.4 x 2094.4
     - 45.4%
