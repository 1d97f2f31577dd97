r26: sign-off of release 1.2, both revisions
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 36123a1 with
an empty build folder and the lock folder beside the clone, so that the lock
check compared it. The commit is r24's with the floorplan check's chain walk
taking bufbuf cells for buffers, the four hand-off view steps listed in
signoff/pending and the spoiled-view cases run before the views as built
(runs/r24). The base's final DEF equals r24's and trial t22's byte for
byte.

The run
-------

Every step passed or stood open as signoff/pending lists it, in 152
minutes in all::

   PASS  signoff-run-mie                   65 min
   PASS  scan-sim-final                     0 min
   PASS  clock-report                       2 min
   PASS  xcheck-final                       0 min
   PASS  check-floorplan-final              0 min
   PASS  hold-report                        6 min
   PASS  gating-checks                      3 min
   PASS  gating-checks-fails                1 min
   PASS  power-by-unit                      0 min
   PASS  unit-sizes                         0 min
   PASS  port-registers                     0 min
   PASS  port-registers-fails               0 min
   PASS  unit-regions                       0 min
   PASS  unit-regions-fails                 0 min
   PASS  goal-insertion                     2 min
   PASS  goal-insertion-fails               1 min
   OPEN  goal-congestion                    0 min
   PASS  goal-congestion-fails              0 min
   OPEN  goal-route-use                     0 min
   PASS  goal-route-use-fails               0 min
   PASS  signoff-run-mie_eco               45 min
   PASS  eco-count                          0 min
   PASS  eco-count-fails                    0 min
   PASS  eco-gated-leaf-fails               0 min
   PASS  eco-netlist-check                  0 min
   PASS  eco-netlist-check-fails            0 min
   PASS  eco-netlist-check-copy-fails       0 min
   PASS  eco-epoch-hold                     0 min
   PASS  eco-epoch-hold-fails               0 min
   PASS  eco-scan-sim                       0 min
   PASS  eco-clock-report                   2 min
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
   OPEN  handoff-base                       5 min
   OPEN  views-fails-base                   3 min
   OPEN  handoff-eco                        5 min
   OPEN  views-fails-eco                    3 min

   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 29.0 GiB at 44 min, largest process 14.6 GiB (openroad.bin), wall 60.7 min, exit 0: signoff run signoff/mie.toml -j 4 --out build/signoff/mie --record
   SIGNOFF PASS mie_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   peak 31.0 GiB at 26 min, largest process 14.6 GiB (openroad.bin), wall 43.3 min, exit 0: signoff run signoff/mie_eco.toml -j 4 --out build/signoff/mie_eco --record

   steps and verdicts failed: 0, 152 min in all

The sign-off figures of the two revisions::

   mie      power_mw=91.391 setup_slack_ns=0.52356 hold_slack_ns=0.095469 cell_area_um2=9.5821e+05 wire_length_um=7.2419e+06
   mie_eco  power_mw=91.414 setup_slack_ns=0.48454 hold_slack_ns=0.095434 cell_area_um2=9.5877e+05 wire_length_um=7.2518e+06 eco_cells=72

The base's figures, its own checks' reports and its final DEF equal r24's.
``make release`` started on this build when the run ended and was stopped
before it finished; it is to run again on the same build.

Before and after
----------------

Release 1.1 is r20's build of 866ae76; release 1.2 is this run. Distances
are Manhattan in um. Timing is sign-off's at ss for setup and ff for hold;
power, IR drop and the paths through the SRAMs rest on their typical-only
view, so they are estimates.

Port registers
~~~~~~~~~~~~~~

``make port-registers`` (``scripts/port_reach.py``) on each final DEF, from
each pin's centre to the first register of an input and the last register of
an output, median and most (um). The script ran on r20's DEF for the 1.1
column; 1.1 has no bound on it.

.. list-table::
   :header-rows: 1

   * - port group
     - 1.1 base (r20)
     - 1.2 base
     - 1.2 late change
   * - crossbar slave inputs (248)
     - 46, 1,505
     - 36, 74
     - 36, 74
   * - crossbar slave outputs (146)
     - 409, 1,657
     - 42, 64
     - 42, 64
   * - DRAM master inputs (146)
     - 181, 988
     - 37, 59
     - 37, 59
   * - DRAM master outputs (248)
     - 585, 1,204
     - 35, 66
     - 35, 66
   * - flash inputs (36)
     - 755, 802
     - 34, 51
     - 34, 51
   * - flash outputs (34)
     - 1,300, 1,376
     - 31, 48
     - 31, 48
   * - AHB inputs (72)
     - 91, 141
     - 31, 51
     - 31, 51
   * - AHB outputs (35)
     - 38, 60
     - 27, 43
     - 27, 43
   * - scan inputs (10)
     - 1,669, 2,239
     - 24, 51
     - 24, 51
   * - scan outputs (8)
     - 1,609, 2,027
     - 25, 51
     - 25, 51
   * - clocks and resets (5)
     - 12, 176
     - 13, 18
     - 13, 18
   * - ports over 100 um
     - 590
     - 0
     - 0

Units and what they read
~~~~~~~~~~~~~~~~~~~~~~~~

``make unit-distances`` (``scripts/unit_distances.py``) on each base's final
DEF: from each reading pin to its driver behind buffers and inverters,
median and 90th percentile (um), the pairs that the plan places side by side
and the longest flows. The whole tables are ``unit_distances_r20.txt`` and
``unit_distances_r26.txt`` beside this record.

.. list-table::
   :header-rows: 1

   * - reader
     - source
     - pins
     - 1.1 (r20)
     - 1.2
   * - node cache registers
     - data macros
     - 128
     - 931 (1,719)
     - 701 (950)
   * - node cache registers
     - tag macros
     - 64
     - 359 (629)
     - 331 (706)
   * - data macros
     - node cache registers
     - 172
     - 918 (1,186)
     - 385 (1,233)
   * - counter unit
     - node cache registers
     - 252
     - 168 (864)
     - 393 (660)
   * - tree walker
     - node cache registers
     - 324
     - 706 (936)
     - 640 (865)
   * - tree walker
     - counter unit
     - 2,775
     - 191 (557)
     - 428 (692)
   * - root sealer
     - log macros
     - 40
     - 634 (856)
     - 625 (1,083)
   * - CMAC engines
     - key store
     - 252
     - 267 (564)
     - 122 (381)
   * - dispatch
     - tree walker
     - 1,077
     - 16 (125)
     - 145 (304)
   * - tree walker
     - dispatch
     - 341
     - 12 (42)
     - 226 (361)
   * - crossbar slave
     - DRAM master
     - 1,902
     - 1,137 (1,378)
     - 1,669 (1,852)
   * - dispatch
     - DRAM master
     - 1,530
     - 1,072 (1,633)
     - 1,535 (1,764)
   * - tree walker
     - DRAM master
     - 741
     - 1,210 (1,465)
     - 1,715 (1,946)

The node cache's registers sit closer to the data macros than in 1.1, and
the engine closer to the key store. The regions put the crossbar slave at
the north pins and the DRAM master at the south pins, so the flows from the
master to the slave, dispatch and the walker are 460 to 530 um longer at
the median than in 1.1, and dispatch and the walker, each in a region of
its own, no longer interleave (dispatch reads the walker at 145 um median
against 16). The busiest met4 bin lies between dispatch and the walker, and
these longer flows are where the added wire length lies (design review P3).
The counter unit reads the node cache's registers at 393 um median against
168, since the counter's region lies west of the node cache's.

Clock, timing and power
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base (r20)
     - 1.1 late change (r20)
     - 1.2 base
     - 1.2 late change
   * - insertion at ss, most and mean (own clock report)
     - 3.446, 3.215 ns
     - 3.446, 3.216 ns
     - 3.219, 2.999 ns
     - 3.220, 3.000 ns
   * - skew at ss (own clock report)
     - 0.631 ns
     - 0.631 ns
     - 0.465 ns
     - 0.465 ns
   * - setup at ss, sign-off
     - +1.461 ns
     - +1.256 ns
     - +0.524 ns
     - +0.485 ns
   * - hold at ff, sign-off
     - +0.083 ns
     - +0.072 ns
     - +0.095 ns
     - +0.095 ns
   * - clock gate enables, setup at ss and hold at ff
     - +1.789, +0.426 ns (2,853 gate cells)
     - +1.778, +0.423 ns
     - +1.296, +0.558 ns (2,606 gate cells)
     - +1.295, +0.558 ns
   * - power_mw (estimate)
     - 92.57 mW
     - 92.59 mW
     - 91.39 mW
     - 91.41 mW
   * - cells placed
     - 77,931
     - 77,982
     - 76,355
     - 76,403
   * - cell area
     - 917,277 um2
     - 917,640 um2
     - 958,210 um2
     - 958,770 um2 um2
   * - wire length
     - 5.805 m
     - 5.812 m
     - 7.242 m
     - 7.252 m
   * - gcell edges over the adjusted capacity at global route
     - 15,131 by 19,707 tracks
     - the base's
     - 14,737 by 17,831 tracks
     - the base's

The gate cells count the copies that the flow makes of each gate for groups
of at most 16 registers within 120 um, so their number follows the
placement; why 1.2 needs 247 fewer was not traced.

Busiest 100 um bin of each layer (``scripts/route_use.py``, track use):

.. list-table::
   :header-rows: 1

   * - layer
     - 1.1 base (r20)
     - 1.2 base
   * - met1
     - 39.5% at (1310, 1211)
     - 42.4% at (810, 1411)
   * - met2
     - 59.5% at (810, 811)
     - 60.6% at (910, 1011)
   * - met3
     - 67.8% at (810, 711)
     - 78.8% at (1310, 1211)
   * - met4
     - 70.2% at (810, 911)
     - 105.2% at (1310, 1311)

Power by unit at the typical corner (``make power-by-unit``, mW; the clock
network is traced from the clock ports):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 base (r20)
     - 1.2 base
   * - tree walker
     - 4.92
     - 4.67
   * - DRAM master
     - 3.51
     - 3.12
   * - dispatch
     - 4.55
     - 3.70
   * - root sealer
     - 5.98
     - 6.08
   * - counter unit
     - 4.63
     - 4.17
   * - node cache (macros 11.70)
     - 13.15
     - 13.18
   * - core registers
     - 0.53
     - 0.72
   * - engine
     - 8.45
     - 9.17
   * - crossbar slave
     - 10.46
     - 10.15
   * - key store
     - 3.25
     - 3.01
   * - all cells and macros
     - 60.57
     - 59.39

The worst paths
~~~~~~~~~~~~~~~

- Setup at ss, 1.1 base: +1.461 ns from ``u_walker.r_tag_issued[0]`` to
  ``u_axi_master.read_address[1][14]``. 1.2 base: +0.524 ns from
  ``u_walker.entry_active[4]`` to ``u_axi_master.new_write_address[27]``,
  from the walker's region to the master's at the south pins. Late change: +0.485 ns from ``g_engine[0].u_engine.nb_valid`` to ``round_key[6]`` of engine 0 (1.1: +1.256 ns, to ``round_key[47]``).
- Hold at ff, 1.1 base: +0.083 ns from the port ``s_axi_wdata[69]`` into
  ``u_axi_slave.w_data_in[69]``. 1.2 base: +0.095 ns on the scan shift path
  from ``u_dispatch.g_stage[2].g_beat[2].beat_data[115]`` to
  ``beat_data[122]``'s scan input. The late change: +0.095 ns on the same path.
- Clock gate enables, 1.1 base: setup +1.789 ns at
  ``u_dispatch.g_stage_counter[2].u_gate.u_cell_21`` from
  ``u_walker.x_line_slot[1]``, hold +0.426 ns at
  ``u_sealer.u_monotonic_gate.u_cell_4``. 1.2 base: setup +1.296 ns at
  ``u_sealer.u_flash_word_gate.u_cell_1`` from the port ``flash_req_ready``,
  hold +0.558 ns at ``u_sealer.u_log_gate.u_cell_6`` from
  ``u_sealer.log_write_q``.

Not done
--------

- ``make release`` did not run on this build, so release 1.2 is not
  declared.
- The four hand-off view steps stand open (signoff/pending): the slow
  Liberty model's hold arc of ``ahb_htrans[1]`` is 29.4 ps pessimistic in
  both revisions (runs/r24). The six spoiled-view cases ran and failed as
  they must in both revisions.
- The congestion, met4 and wire goals stand open after three attempts
  (runs/r23).
- The unit distances and the busiest bins were tabulated for the bases only;
  the late change keeps the base's placement but for its 74 cells.
- Why 1.2 has 247 fewer clock gate cells than 1.1 was not traced.
