r09: both revisions from one clean make signoff
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 6406567 with
an empty build folder. It built the base from synthesis to GDS, built the
late change as an ECO on the base's routed database, ran the whole sign-off
of both side by side (four cores each), then the own checks on both layouts
and the hand-off views of both. The base layout is the same as r08's: every
figure of the two runs agrees, so the flow repeats exactly.

Sign-off
--------

::

   mie      PASS  lock, design, bench (15/15), coverage, mutants (28 of 30, 18 of 20),
                  gatesim, size, equiv, rtl, structure, crossings, placement, macros,
                  grid, routing, antenna, power, ir, drc (3/3), lvs (11/11), corners,
                  parasitics, slack (45/45), clocks, electrical, sdc, constrained,
                  exceptions, goals
            SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   mie_eco  PASS  the same 28 checks and frozen (6/6), goals (4/4, eco_cells 40 of 300)
            ERROR routing  rules: openroad exited with -9 (tile 46), the other 5 items pass
            SIGNOFF FAIL mie_eco (not signed off): 29 passed; failed: routing

The ECO's routing rules check was killed by the kernel for memory (exit -9)
while both revisions' runs shared the machine; it is a crash, not a finding,
and counts as a failure. The base's same check passed on a layout that
differs from the ECO's in 126 rerouted nets. The ECO's whole run was taken
again with the release bars (r10).

Figures, functional mode:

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
   * - synthesis cells
     - 63,449
     - 64,294 (the patched RTL)
   * - wire length (m)
     - 5.985
     - 5.992
   * - coverage, lines and branches
     - 97.58%, 95.98%
     - 97.59%, 95.99%

Worst paths
-----------

From the sign-off slack check; the ECO's paths are the same with slacks
within 1 ps.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - slack (ns)
     - from
     - to
   * - setup
     - ss_100C_1v60
     - +1.076
     - ``u_walker.w_tag_issued[0]``
     - ``u_axi_master.read_address[1][17]``
   * - setup
     - ff_n40C_1v95
     - +4.684
     - ``u_sealer.u_log1.u_macro/dout0[1]``
     - ``u_sealer.flush_node_q[1]``
   * - hold
     - ss_100C_1v60
     - +0.401
     - ``s_axi_wdata[114]``
     - ``u_axi_slave.w_data_in[114]``
   * - hold
     - ff_n40C_1v95
     - +0.080
     - ``s_axi_wdata[8]``
     - ``u_axi_slave.w_data_in[8]``

Own checks
----------

::

   base  scan shift    8 chains, 17,905 flops, 2,607 shift edges, 0 wrong     PASS
         xcheck        10,639 output samples, 0 unknown                        PASS
         floorplan     0 failed                                                PASS
         clock report  see below                                               PASS
   ECO   count         37 added, 2 spares taken over, 1 moved, 3 resized,
                       2 removed: 40 of 300                                    PASS
         netlist check 22,760 endpoints and 1,022 gate copies against the
                       patched synthesis, 8,192 random cycles                  PASS
         scan shift    8 chains, 17,905 flops, 0 wrong                         PASS
         xcheck        10,639 output samples, 0 unknown                        PASS
         floorplan     0 failed                                                PASS
         clock report  see below                                               PASS

The three bad-input cases of the ECO's own checks (a count over its limit,
the base netlist against the patched synthesis, a gate copy with its enable
tied) failed as they must.

::

   clock  corner        base mean / max / skew (ns)   ECO mean / max / skew (ns)
   clk    ss_100C_1v60  2.874 / 3.004 / 0.374         2.875 / 3.005 / 0.375
   clk    tt_025C_1v80  1.602 / 1.681 / 0.200         1.603 / 1.682 / 0.201
   clk    ff_n40C_1v95  1.076 / 1.130 / 0.135         1.076 / 1.131 / 0.135
   hclk   ss_100C_1v60  0.755 / 0.758 / 0.006         0.755 / 0.758 / 0.006

Shift mode gives the same figures. The two new flops sit on existing clock
leaves (they take over spare scan flops, so the tree is unchanged), in
chains 2 and 4.

Loops of the routed layouts, setup slack at ss with extracted parasitics
(``make eco-loops``):

::

   loop                    base     ECO
   engine_state            1.289    1.288
   engine_load_control     2.825    2.334
   counter_increment       3.497    3.500

The late change adds the epoch select to the load-select control, which
loses 0.49 ns and keeps 2.33 ns against the 1.0 ns reserve. The engine's
state loop does not move.

Hold at ff
----------

``make hold-report`` on the base's final netlist with the run's parasitics
gives the worst hold slack +0.080 ns at ff, +0.172 at tt and +0.401 at ss,
the same in both modes. Its ten worst paths at ff all run from an input port
to the port register behind it, through one or two buffers:

::

   slack  start               end                                launch  capture  data
   0.080  s_axi_wdata[8]      u_axi_slave.w_data_in[8]            0.973   1.073    0.182
   0.087  m_axi_rdata[64]     u_axi_master.r_data_in[64]          0.973   1.070    0.196
   0.092  s_axi_wdata[82]     u_axi_slave.w_data_in[82]           0.973   1.064    0.194
   0.097  flash_rsp_data[12]  u_sealer.response_data_q[12]        0.973   1.069    0.174

Between registers the worst are scan hops (Q to SCD with no cell between,
+0.101 ns), then functional paths from the core key register into RK0
(+0.128 ns). Into a macro the worst is the log write data, +0.222 ns; out of
a macro the read data leaves after the falling edge, so the slack is 6.7 ns.
15 endpoints are under 0.10 ns and none under 0.05 ns.

The margin is enough across the corners:

- Hold is worst at ff, and the same path gains 0.09 ns at tt and 0.32 ns at
  ss, so ff bounds the others.
- The slack is after 0.05 ns of hold uncertainty and the 5% early and late
  derates: launch 0.973 ns early against capture 1.073 ns late, about
  0.10 ns of which is derate rather than tree.
- A port path's launch is the budget's 0 ns minimum from the mean clock
  arrival. A real launching register adds its clock-to-output delay (about
  0.2 ns at ff in this layout), provided the peers' insertion matches ours,
  which the integration notes require.
- The SRAM view is typical only, so the figures into and out of the macros
  are estimates; into a macro the typical hold requirement is covered four
  times over.

Placement density, congestion and unit adjacency
------------------------------------------------

Figures are from the closure layout (r08, 14ccd91) unless a trial is named:
cells from 8_place.def, congestion from the global route log and report, and
track use from the routed DEF.

Target density
~~~~~~~~~~~~~~

Global placement runs timing-driven at a target density of 0.60 with one site
of padding. The value came with the first flow scripts (1b1090a) without a
reason. We keep it for its clock insertion margin. Trial layouts of the same
RTL were routed at 0.45 and 0.60 with the earlier clock gate copies, and then
again from the same placements with the copy span bound of 8563222:

.. list-table::
   :header-rows: 1

   * - trial
     - gcell edges over (report)
     - setup at detailed route (ns)
     - slowest clk arrival, ss (ns)
   * - 0.60, earlier copies
     - 10,306
     - +1.355
     - 3.449
   * - 0.45, earlier copies
     - 5,977
     - +1.421
     - 3.506
   * - 0.60, span bound
     - 9,894
     - +1.098
     - 2.979
   * - 0.45, span bound
     - 5,719
     - +1.315
     - 3.429

At 0.45 congestion falls by 42% and setup gains 0.07 to 0.22 ns, but the
tree exceeds the 3.5 ns insertion limit with the earlier copies and keeps
0.071 ns with the span bound, against 0.521 ns at 0.60. The 0.60 trial with
the span bound gives the same global route and routed summary as the closure
layout. Its arrival is from the trial's own extraction, and the closure
layout's clock report gives 3.004 ns.

Cell density
~~~~~~~~~~~~

Cell and tap area over the area outside the macros and their 10 um halos, in
100 um bins that are at least half free:

.. list-table::
   :header-rows: 1

   * - region
     - bins
     - free area (mm2)
     - utilization
   * - whole core
     - 451
     - 4.29
     - 22.3% mean
   * - packed (40% or more)
     - 147
     - 1.46
     - 47.1% mean, 54.0% highest
   * - under 5% cells
     - 214
     - 1.96
     - 2.1% mean

The packed region holds 75% of the cell area, from x = 110 to 2,010 um. The
north-west and south-west corners of the west band, the strip under the north
macro row and the middle band east of x = 2,010 um are nearly empty. That last
part holds 1,403 cells (1,154 in the node cache), 181 of them in the tag
channel.

Routing congestion
~~~~~~~~~~~~~~~~~~

Global route (6.9 um gcells, 60%, 45%, 20% and 15% held back on met1 to met4)
reported after the antenna repair::

   [INFO GRT-9010] 11053 gcell edges exceed the adjusted capacity by 13363 tracks; all have free tracks.

The report lists 9,894 edges whose overflow adds up to the same 13,363 tracks.
The packed region has 8,412 of them and 86% of the overflow. The worst edge is
six tracks over. The busiest bins are in the DRAM master (x = 810 to 910 um,
y = 611 to 911 um), with up to 64% of their gcell edges over.

Track use is the routed length per bin (NETS wires only) times the pitch over
the free area. The layers add up to 5.985 m, the sign-off wire length.

.. list-table::
   :header-rows: 1

   * - layer
     - packed mean
     - highest bin
     - whole core mean
     - packed mean, adjusted capacity
   * - met1
     - 25.7%
     - 37.0%
     - 12.1%
     - 64%
   * - met2
     - 40.4%
     - 57.8%
     - 18.6%
     - 74%
   * - met3
     - 45.6%
     - 69.0%
     - 21.4%
     - 57%
   * - met4
     - 49.2%
     - 99.8%
     - 24.6%
     - 58%

The met4 peak is the DRAM master bin at x = 810 um, y = 611 um. The router may
lay upper layers off the track grid (GRT-9013).

Units and what they read
~~~~~~~~~~~~~~~~~~~~~~~~

Inserted buffers are charged to units as in the unit sizes report. Distances
are Manhattan in um, median (90th percentile).

.. list-table::
   :header-rows: 1

   * - unit
     - centroid (x, y)
     - to what it reads
   * - CMAC engine
     - 558, 1,087
     - key store cells 207 (478)
   * - counter unit
     - 1,681, 1,036
     - cache registers 176 (649), data macros 428, tags 1,040
   * - tree walker
     - 1,420, 1,060
     - cache registers 630 (769), data macros 650, tags 1,252
   * - cache registers
     - 2,054, 907
     - own macros 132 (``data_q``), 233 and 454 (tags)

The engine sits beside the key store in the west band, as the specification's
Placement section plans. The counter unit and walker sit mid-band, 430 to
650 um from the data macros and over 1,000 um from the tags, not by the data
macros as planned. r08 still closes setup at ss with +1.076 ns.

.. image:: floorplan_density.png

Left: cell area over free area per 100 um bin. Right: met4 track use. Grey:
macros and halos.

Not done
~~~~~~~~

- The trials were not kept or signed off. Only their flow summaries, route
  reports and clock reports were read.
- No target between 0.45 and 0.60, and no routability-driven placement.
- No per-layer congestion from the global router, whose report gives
  directions only.
- The analysis scripts are not in the repository.

Not run or not met here: the ECO's routing rules check (rerun in r10), DRC
density (the chip's check after its own fill), and no hold check at a real ff
SRAM model, which the kit does not have.
