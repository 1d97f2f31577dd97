r23: floorplan trials for release 1.2
=====================================

The floorplan of release 1.2 holds each unit's cells to a region, fixes the
port registers at their pins before global placement and spreads spare
groups over every region (the specification's Floorplan section). These
trials took the synthesized netlist of 866ae76 (the RTL of release 1.1)
through the flow of the commits named below, eight threads, in one build
folder. Each was judged at the clock tree stage and at global route before
it was routed. Nothing was signed off: the figures are the flow's own
estimates (placement or global-route parasitics, and the router's
extraction after detailed route), not the sign-off command's, and SRAM paths
rest on the typical-only model. The whole flow from the floorplan to the
routed layout takes about five minutes.

Placement
---------

A first trial held the units to their regions with the placer's timing
repair on. The placer keeps cells of no region out of every region, so the
buffers that its repair added went outside the regions, and the wire
estimate rose to 23.9 m with setup at -43.7 ns. Since then the placer leaves
the netlist alone while the regions stand (the repair after it adds the same
buffers), the top level's 192 cells join the region of the unit that they
connect to most, and the regions are taken off after global placement.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup at the tree (ns)
     - worst paths
   * - t2
     - regions from the first plan: dispatch west of the sealer, sealer by L0 and L1
     - +0.493
     - walker to the master's read addresses
   * - t3
     - master strip above L1, sealer under L0 and D0, walker beside dispatch
     - +1.500
     - none under +1.5 ns

At the routed layout of t10 every port register lies within 72 um of its pin
and every unit has at least 94.7% of its cell area in its region
(``make port-registers``, ``make unit-regions`` on its final DEF)::

   group              direction ports measured median um  most um  over no register
   s_axi              input       248      246        38       72     0           2
   s_axi              output      146      146        41       68     0           0
   m_axi              input       146      138        42       65     0           8
   m_axi              output      248      235        34       66     0          13
   flash              input        36       35        35       51     0           1
   flash              output       34       33        25       40     0           1
   ahb                input        72       39        32       45     0          33
   scan               input        10       10        34       90     0           0
   scan               output        8        8        23       53     0           0
   unit regions: PASS (slave 99.9%, walker 99.8%, sealer 94.7%, node cache 95.7%)

In t7 and t8 the scan stitch had taken two AHB write data registers as chain
ends and moved them 380 um off their pins to the scan pins; chain ends are
now taken among registers that are no port's own (f497d40).

Clock tree
----------

Built over every sink from the pin in the middle of the west edge, the tree
spent eight levels of inverters on its trunk, each driving 0.2 to 0.33 pF of
wire at 0.3 to 0.4 ns, and reached 4.24 ns at global route (v0). Hanging each
region box's sinks from a clkbuf_16 at their centre cut that to 3.79 ns in
t7, and the sign of every other change below was judged against it. The
v trials rebuild only the tree and global route on t7's placement (v0 to v11)
or t10's (v12, v13).

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - insertion at the tree (ns)
     - at global route (ns)
     - edges over capacity
   * - v0
     - no drivers, as in release 1.1
     - 3.568
     - 4.235
     - 19,583
   * - A
     - one driver a unit, spare flops left on the root
     - 3.220
     - 4.076
     - 19,053
   * - t7
     - one driver a region box, spares included
     - 3.264
     - 3.793
     - 12,551
   * - t5
     - one driver a 350 um tile (34)
     - 4.035
     - 4.941
     - 18,914
   * - t6
     - region boxes split to 400 sinks within 600 um (57 drivers)
     - 3.434
     - 4.102
     - 19,536
   * - v1, v3
     - sink clusters of 30 within 150 um, of 16 within 80 um
     - 3.728, 3.804
     - 4.492, 4.520
     - 18,172, 13,564
   * - v12, v13
     - on t10: drivers of at most 600 sinks, and with sdlclkp_4 gates
     - 3.356, 3.561
     - 3.900, 4.105
     - 12,827, 13,716
   * - v2
     - every gate and gate copy sdlclkp_4
     - 3.215
     - 3.747
     - 14,522
   * - v6, v7
     - v2 with a leaf slew of 0.30, 0.45 ns
     - 4.087, 3.932
     - 4.766, 4.781
     - 14,327, 14,064
   * - v9, v10, v11
     - at most 400, 250, 600 um between tree cells
     - 3.855, 5.729, 4.286
     - 4.504, 6.740, 5.148
     - 18,050, 18,258, 18,946
   * - q8, q12
     - on t12: gate copies of 8 registers within 60 um (5,085 copies), of 12
       within 90 um (3,496), against 16 within 120 um (2,557)
     - 3.996, 3.549
     - 4.627, 4.114
     - 13,609, 12,963
   * - g
     - on t10: every gate sdlclkp_4 and no tree behind the gates, so that a
       gate copy drives its registers itself
     - 3.797
     - 4.579
     - 13,620
   * - t8
     - t7 with the counter unit's box 50 um shorter
     - not read
     - 4.125
     - 17,211
   * - t10
     - sealer in one strip and a thin box at the flash pins, macro clocks on their own unit's drivers
     - 3.624
     - 4.219
     - 13,797

Three placement draws (``MIE_PLACE_SEED`` 1 to 3 on the flow of t10) with one
driver a region box and with each box's sinks split over drivers of at most
600 sinks:

.. list-table::
   :header-rows: 1

   * - drivers
     - insertion at global route, seeds 1, 2, 3 (ns)
     - mean
     - edges over capacity, seeds 1, 2, 3
   * - one a region box
     - 4.219, 4.211, 3.823
     - 4.08
     - 13,797, 16,859, 16,549
   * - at most 600 sinks each
     - 3.900, 4.968, 3.989
     - 4.29
     - 12,827, 18,847, 18,767

The split is left off. Seed 1 with the split (v12) reached 3.506 ns routed.

t7 and t8 differ only by the counter unit's box and two more port registers
found, and their trees differ by 0.33 ns at global route and their
congestion by 4,660 edges. One draw decides nothing at this size, so the
driver structure is kept because no tree without drivers came under 4.0 ns
at global route, and the options of the tree builder are left as they were
because every one of them made the tree longer. Smaller driver groups made
the tree above the drivers deeper and its wire longer.

A trunk built by the flow was tried once on t10's placement (trial k): the
tree builder worked only under the 13 drivers and behind the gates, a root
clkbuf_16 at the pin fed one chain of clkbuf_16 a driver with a stage at most
every 400 um, and clkbuf_4 stages before each driver delayed it to end with
the latest branch. Four rounds brought the branches within 0.11 ns of each
other, but at 5.13 ns. The chains ran at 1.07 ns a millimetre (0.36 ns a
stage at ss), slower than the tree builder's own trunk of 1 to 1.5 mm stages
at about 0.87 ns a millimetre, and the trees under the drivers, each with its
driver, gate copies and the trees behind them, took 1.5 to 2.6 ns (walker
2.55 ns, node cache 2.34 ns, slave 2.22 ns). The plan's estimate of 0.2 ns for
a 400 um stage and 1.2 ns for a tree under a driver is off by about two at
ss, and the trees under the drivers, not the trunk, set the insertion.

In t7 the tree under the crossbar slave's driver, over 1,691 sinks, took
1.89 ns and the trunk to that driver 1.14 ns over 1,309 um, and the tree
builder padded every other driver up to that branch with buf_2 and buf_4
stages. The tree in the plan (about 2.7 ns) needs the trunk at half that
rate and the slave's tree split. Routed, t7 reached 3.467 ns, t8 3.700 ns,
t9 4.186 ns and t10 3.766 ns in the router's extraction, where release 1.1
read 3.265 ns against 3.446 ns in the own clock report. Every trial after t7
is over the 3.5 ns limit.

Routing
-------

.. list-table:: Routed trials (router's extraction, ss)
   :header-rows: 1

   * - trial
     - setup (ns)
     - hold (ns)
     - insertion (ns)
     - wire (m)
     - busiest met4 bin
     - DRC
   * - release 1.1 (r20)
     - +1.409
     - +0.093
     - 3.265
     - 5.805
     - 70.2%
     - 0
   * - t7
     - +0.698
     - +0.095
     - 3.467
     - 7.419
     - 107.0% at (1310, 1311)
     - 0
   * - t10
     - +0.850
     - +0.076
     - 3.766
     - 7.354
     - 98.9% at (1310, 1311)
     - 0

The wire grows by 1.5 m against release 1.1. Most of it was the sealer's two
boxes 1,290 um apart in t7 (292 loads crossing between them at about 1.8 mm),
then the master's traffic with the walker and dispatch, the walker's own
nets and the slave's write data to the master and dispatch. The busiest met4
bin lies on the boundary of dispatch and the walker, which exchange 1,080
bits. t10 gave the sealer one strip and a thin box at the flash pins.

Sign-off checks on the last trials
----------------------------------

t11 is the flow of 1d4f1fb on the recoded RTL (r22) and t12 that of 16d1d1d.
``signoff run signoff/mie.toml --only slack,clocks,electrical -j 4`` ran on
their final layouts (build/so-t11, build/so-t12):

.. list-table::
   :header-rows: 1

   * - check
     - t11
     - t12
     - release 1.1 (r20)
   * - slack, setup and hold at ss and ff
     - PASS, +1.048 / +0.098 ns
     - PASS
     - PASS, +1.461 / +0.083 ns
   * - clocks (propagated, port skew)
     - PASS, port skew 0.185 ns, clock arrival 3.827 ns at ss
     - see below
     - PASS, port skew 0.216 ns, clock arrival 3.062 ns at ss
   * - electrical
     - FAIL: 106 pins over the 1 ns slew at ss, rst_n and hresetn on logic
       without a buffer
     - FAIL: 18 pins over the 1 ns slew at ss (worst 1.326 ns)
     - PASS

On t11 the pin buffer of ``rst_n`` and ``hresetn`` had been put in front of
the buffer that buffer_ports had placed, and repair folded the two away; those
ports now keep the first buffer (bc589b3). The slew faults came from the last
global route and the antenna buffers, after the last repair; the flow now
repairs once more after them (16d1d1d). The clock arrival that the sign-off
command reports is 0.77 ns later than release 1.1's on t11 and 0.47 ns later
on t12 (3.531 ns, port skew 0.165 ns). ``make clock-report`` with t12's
sign-off parasitics reads 3.969 ns most and 3.707 ns mean at ss, skew
0.568 ns, in both modes, against the 3.5 ns limit (release 1.1: 3.446 and
3.215 ns); tt and ff pass at 2.158 and 1.436 ns.

At the routed layout of t12 every port register lies within 77 um of its pin
and every unit has at least 93.7% of its cell area in its region; the wire is
7.459 m and the busiest met4 bin 103.8% at (710, 1011).

Two placement densities inside the regions on the flow of 16d1d1d, to global
route: 0.75 gave 3.824 / 4.575 ns (tree, global route) and 30,578 edges over
capacity, 0.45 gave 3.938 / 4.497 ns and 20,089 edges, both worse than 0.60
(t12: 3.505 / 4.096 ns, 18,566 edges). The density stays 0.60.

The late change on the new base
-------------------------------

``make eco-final`` ran on t12's routed base (eco/late_change.patch applies
to the recoded RTL unchanged). It added,
took over and moved 52 cells (limit 300; ``make eco-count``), and its layout
passes the port register and unit region checks. The new flops took
``spare_engine_2_21`` (a spare group's flop, not the engine 0 island's) and
``spare_dispatch_29``. Setup fails in the router's extraction at -0.575 ns:

::

   Startpoint: u_sealer.epoch_q$_DFFE_PN0P_
   Endpoint: g_engine[0].u_engine.round_next[2]$_DFF_PN0_
                                       -0.575   slack (VIOLATED)

The sealer's epoch bit now sits in the sealer's strip under L0, about
1,000 um from dispatch, where the late change's gates read it, and from the
engine's load select. Release 1.1 met this path with +1.256 ns. Placing
``epoch_q`` in the engine's region instead (trial t13, not kept) left it at
the region's corner toward the sealer, still driving the sealer's loads,
and the path failed by 1.046 ns. Shortening the sealer's strip to
x = 950 to 1,400 um, above dispatch, with the walker taking the rest (trial
t14, not kept) gave -1.112 ns and 22,361 edges over capacity. The path runs
12 ns of logic from the epoch bit through the late change's four gates, which
each drive a long wire at 0.6 to 0.8 ns, and dispatch's issue logic to the
engine, so the late change's cone (the sealer's epoch bit, dispatch's issue
logic and the engine's load select) has to be planned together in the
floorplan (design review P10).

The tree without drivers, over three draws
------------------------------------------

On the flow of 337a94e (the pin buffer and slew fixes in), three placement
draws with and without the region drivers, to global route:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at global route, seeds 1, 2, 3 (ns)
     - mean
     - edges over capacity, seeds 1, 2, 3
   * - one driver a region box
     - 4.096, 4.494, 3.723
     - 4.10
     - 18,566, 19,505, 15,493
   * - no drivers, over all sinks from the pin
     - 3.945, 3.851, 3.388
     - 3.73
     - 18,746, 20,462, 14,709

Without drivers the tree is shorter in every draw, so the drivers went
(e3c1009) and the flow takes the third draw. Routed (t15), that layout reads
3.016 ns in the router's extraction, and with the sign-off parasitics the own
clock report reads 3.237 ns most and 3.006 ns mean at ss, skew 0.485 ns, in
both modes; tt and ff pass. The sign-off slack check passes (+0.484 ns setup,
+0.101 ns hold) and its clocks check gives a port skew of 0.151 ns. Its
electrical check found 22 pins over the 1 ns slew limit at ss (worst
1.199 ns), so the last repair after global route keeps a 25% margin (t16):
2 pins stay over, ``m_axi_awburst[1]`` at 1.025 ns and its buffer. The ten
buffers that drive the constant DRAM burst and size outputs from tie cells
stood 820 um from their pins. Moved to their pins before the tree (in the
placement stage), they gave another tree, 4.03 ns routed; moved after it, at
the start of global route (t17), the tree stays as t16's.

On t17 the sign-off electrical check still finds 6 pins over the slew
limit (worst ``antbuf87962/A`` at 1.107 ns), which the flow's own extraction
reads under it. A second repair after the antenna buffers (t18) left 13 pins
over, and a margin of 40% (t19) 14; the worst net there is a clkbuf_16 with
0.42 pF over 800 um that the flow reads within the limit and the sign-off
extraction at 1.05 ns, so the flow's parasitics are optimistic on long nets.
A longest wire of 600 um in the last repair (t20) added 3,483 buffers and
broke setup by 1.3 ns. Scaling the wire capacitance by 1.6 for the last
repair (t21) added 4,153 buffers, cut the sign-off setup slack to +0.095 ns
and left 9 pins over, now behind the antenna repair's own load cells
(``antload221/A`` at 1.141 ns). None of t18 to t21 is kept. The faults sit
on nets that the antenna repair changes after the last repair of the
limits.

Repair on the routed layout (t22)
---------------------------------

The flow's repairs all read the platform's estimates, and the sign-off reads
the routed layout with the kit's OpenRCX rules and cut resistances. A new
stage after detailed routing (flow/route_repair.tcl, t22 on t17's routed
database) extracts the layout in the same way, the worst-case rules at ss and
the best-case ones at ff, with the cut resistances of the kit's nominal
technology LEF, repairs the limits with a 15% margin, legalizes only the new
and resized cells and routes only their nets again, then checks the antennas
and extracts once more, for at most two rounds. The platform's own estimate
table gives via3 the resistance of via4 (0.38 ohm for 3.41) and via4 that of
the redistribution contact.

.. list-table::
   :header-rows: 1

   * - round
     - slew misses read by the stage's extraction
     - cells changed
     - nets routed again
   * - 1
     - 13
     - 116 (68 added)
     - 175
   * - 2
     - 6
     - 4 (1 added)
     - 10
   * - 3
     - 0
     - none
     - none

The stage took 90 s on eight threads. DRC markers and antenna nets stay at
zero, and the clock tree is t17's. ``signoff run --only electrical,slack`` on
t22 passes both checks: no pin over the slew limit, setup +0.524 ns, hold
+0.095 ns (t17: 6 pins over, worst 1.107 ns). The late change gets the same
stage after its own detailed route.

The late change on t15 failed setup by 0.304 ns on the path from the
sealer's epoch bit through its new gates in dispatch to ``desc``. Its setup
repair met the path on the placement estimate and left it to the routes;
with a margin of 0.6 ns it met by 0.010 ns routed, and with 1.0 ns by
0.233 ns, with 67 cells added, taken over and moved (t16: +0.353 ns,
71 cells).

Whole sign-off of the base on t16
---------------------------------

``make signoff-run-mie`` (the sign-off command on all checks, four jobs) ran
on t16's layout, the flow of cd2a7ee on the RTL of main, in 64 minutes with
a peak of 30.2 GiB at 48 minutes (largest process 14.6 GiB)::

   FAIL  electrical   17 of 19 items passed, 2242 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst m_axi_awburst[1] 1.025 ns (at most 1), _4781_/X 1.024 ns (at most 1)
   PASS  rtl          7 of 7 items passed, 3531 s
   FAIL  record       14 of 18 items passed, 0 s
         fail setup_slack_ns: 0.51824, recorded as 1.4611 (within 0.256)
         fail wire_length_um: 7.2713e+06, recorded as 5.8049e+06 (within 1.16e+05)
   SIGNOFF FAIL mie (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.518 ns, hold +0.100 ns, port skew 0.145 ns, power
91.39 mW (estimate), wire 7.271 m, cell area 956,053 um2. Every other check
passed: DRC, LVS, antennas, the grid and IR drop, power,
slack (+0.518 ns setup), clocks, equivalence, the gate-level bench, coverage,
mutants and the rtl check, which now compares every register of the recoded
walker without a ``[[retimed]]`` entry on a routed layout. The two slew pins
are the constant output buffer that t17 moves to its pin. The record check
compares with release 1.1's figures in runs/signoff.csv and fails on the new
layout's cell area, setup slack, wire and one more excepted endpoint, as it
must until a recorded run of 1.2 renews the file.

Not done
--------

- No trial had a whole sign-off run, and the own clock report was not run;
  t11 and t12 had the slack, clocks and electrical checks only. The insertion limit of 3.5 ns, the goal of
  3.35 ns, the congestion goal of 11,053 edges, the met4 goal of 85% and the
  wire goal of 5.805 m are all missed by the routed trials.
- The late change was not rebuilt on any trial. The design review (R1.2-5)
  found that it would move a spare flop off its leaf in t7.
- Placement densities were tried once each (0.45 and 0.75), not over
  several draws.
- The trunk built by the flow was tried once, with 400 um stages; longer
  stages were not tried.
