r24: first sign-off of release 1.2, stopped after the base
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 478f4f6 with
an empty build folder and the lock folder beside the clone. The commit holds
the repair of the routed layout (flow/route_repair.tcl), which trial t22
showed clean of slew misses (runs/r23). The run was stopped at the
start of the late change's sign-off run, 92 minutes in, because one own check
of the base had failed on a fault of the check itself, which the late
change's copy of the check would meet again; r25 is the whole run after the
fix.

The base
--------

The flow rebuilt trial t22's layout: the final DEF equals t22's byte for
byte. The sign-off run of the base::

   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 29.7 GiB at 36 min, largest process 14.6 GiB (openroad.bin), wall 63.2 min, exit 0

   figures: cell_area_um2=9.5821e+05 wire_length_um=7.2419e+06 power_mw=91.391
            setup_slack_ns=0.52356 hold_slack_ns=0.095469 timed_endpoints=85650

The own checks of the base, as ``make signoff`` listed them::

   PASS  signoff-run-mie                   68 min
   PASS  scan-sim-final                     0 min
   PASS  clock-report                       3 min
   PASS  xcheck-final                       0 min
   FAIL  check-floorplan-final              0 min
   PASS  hold-report                        7 min
   PASS  gating-checks                      4 min
   PASS  gating-checks-fails                1 min
   PASS  power-by-unit                      0 min
   PASS  unit-sizes                         0 min
   PASS  port-registers                     0 min
   PASS  port-registers-fails               0 min
   PASS  unit-regions                       0 min
   PASS  unit-regions-fails                 0 min
   PASS  goal-insertion                     3 min
   PASS  goal-insertion-fails               1 min
   OPEN  goal-congestion                    0 min
   PASS  goal-congestion-fails              0 min
   OPEN  goal-route-use                     0 min
   PASS  goal-route-use-fails               0 min

The failure
-----------

The floorplan check walks each scan chain from its scan input through the
buffers and inverters between registers. It stopped chain 0 at
``u_axi_slave.ar_addr_in[1]``, 2,541 registers in, one short of the stitch
summary's 2,542: that register's output reaches ``scan_out[0]`` through a
``buf_4`` and a ``bufbuf_8``, and the walk did not take the bufbuf family
(two buffer stages in one cell) for a buffer. The layout is not at fault: the
stitching stage counts 2,542 registers, the scan shift simulation of the same
routed netlist passed (2,615 shift edges, 0 chains wrong), and the same walk
fails on the detailed route stage's DEF, before the routed repair, so the
cell came from the repair at global route. c129500 adds the family to the
walk; both revisions' chains then walk whole on this build (0 failed).

The views of the same layout
----------------------------

The hand-off views did not run in r24. ``make handoff-base`` and ``make
handoff-eco`` ran after it on a build of the same commit in the work tree,
whose base DEF equals r24's. That build's late change meets the met4 and
wire goals no better than the base (105.2% and 7.252 m).
Each views check passed 114 of 116 items and failed on one arc of the slow
corner's Liberty model::

   FAIL liberty ss_100C_1v60 ahb_htrans[1] hold slack routed 1.0139 model 0.9845 ns (-29.4 ps, within 20)
   FAIL liberty ss_100C_1v60 all_arcs 1886 arcs compared, 30 inputs that load nothing and have no arc, worst passing 14.8 ps (ahb_hready hold), 1 ports failing ['ahb_htrans[1]']

``ahb_htrans[1]`` reaches eleven AHB registers through two to four gates.
Timed on the routed block, its falling edge has the least hold slack at
``h_write`` (required 0.5024 ns, arrival 1.5163 ns), and the earliest arrival
of all is at ``ahb_hreadyout`` (1.4905 ns), a set flop with a smaller hold
time. The model's one hold arc for the input gives 0.9845 ns, close to
1.4905 - 0.5024 = 0.9881 ns: the model writer pairs the latest required time
of one register with the earliest arrival of another, where the block's own
slack pairs them register by register. The model is the pessimistic one, by
29.4 ps, and the same arc fails in the detailed route stage's views, before
the routed repair, so the repair does not cause it. The other 1,885 arcs of
the slow corner lie within 14.8 ps, and every arc at tt and ff within
3.2 ps. In 1.1, whose AHB input registers sat 91 um from their pins at the
median, every arc lay within 11 ps (runs/r20).

The four view steps of ``make signoff`` are listed in signoff/pending, so
they count as open, and the good case of the spoiled-view checks now runs
after the six spoiled cases, so that those still run when it fails.

Not done
--------

- The late change's sign-off run, its own checks and the hand-off views did
  not run here; they ran in r25.
