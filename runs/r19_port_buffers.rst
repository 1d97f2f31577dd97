r19: input buffers at the pins, and the late change's patch
============================================================

r18 signed off both revisions, but the hand-off view check failed on one
input: the Liberty model of ``flash_rsp_data[0]`` read 36 ps off the routed
setup slack at ss, against 20 ps.

Cause
-----

The model writer lumps the wire behind an input pin into the pin's
capacitance. ``flash_rsp_data[0]`` drove 0.11 pF straight from its pin: its
first cell was a ``buf_2`` 623 um away, beside ``u_sealer.response_data_q``.
Timing-driven global placement had put that buffer there, and the port
buffering (``buffer_ports``) leaves an input whose only load is a buffer as
it is. 24 inputs were laid out that way (20 flash response data bits,
``flash_rsp_error``, two crossbar write data bits and ``rst_n``), up to
0.18 pF at ``flash_rsp_data[14]``.

The view check compared one bit of each interface only. Run over every port
on the r18 views at ss, 13 ports failed, up to 91 ps at
``flash_rsp_data[14]``::

   FAIL liberty ss_100C_1v60 flash_rsp_data[14] setup slack routed ... (-90.8 ps, within 20)
   FAIL liberty ss_100C_1v60 s_axi_wdata[101] setup slack routed 5.4955 model 5.4332 ns (-62.3 ps, within 20)
   FAIL liberty ss_100C_1v60 all_arcs 1886 arcs compared, 30 inputs that load nothing and have no arc,
        worst passing 19.0 ps (flash_rsp_data[22] setup), 13 ports failing [...]

Release 1.0.1's views pass the same all-port check at ss (worst 8.0 ps),
although nine of its inputs also drove a far buffer (up to 453 um).

Fix
---

- After the clock tree is built, a buffer that an input drives alone more
  than 50 um from its pin is removed and ``buffer_ports -inputs`` puts the
  input's buffer at its pin (``flow/cts.tcl``, f25f08c). Done before the
  tree, the same change moved the tree's latest leaf 0.14 ns later (3.33 ns
  against 3.25 ns on the flow's estimate), so it runs after it.
- The view check compares every port, with the five that start no data arc
  or are bounded by ``set_max_delay -ignore_clock_latency`` named with their
  reason, and inputs that load nothing must have no arc (17a538b). A case of
  ``make check-views-fails`` spoils an arc of a port without a line of its
  own.

On the rebuilt layout no data input's first cell is farther than 47 um from
its pin, and no data input's net holds more than 8 fF at ss. ``scan_en``
still meets two inverters 288 um in (46 fF), which the rule leaves since
they are not buffers, and its model arc agrees with the routed block. The
views of both revisions, built by hand on that layout (the working tree of
17a538b), pass 115 of 115 items, with the worst model difference 11.0 ps at
ss, 6.4 ps at tt and 2.6 ps at ff. Every spoiled-view case failed on its
item on the base views (the late change's were not spoiled).

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 17a538b. The
base gave SIGNOFF PASS in 60 minutes, and every own check of the base
passed::

   PASS signoff-run-mie                   62 min
   PASS scan-sim-final                     0 min
   PASS clock-report                       2 min
   PASS xcheck-final                       0 min
   PASS check-floorplan-final              0 min
   PASS hold-report                        6 min
   PASS gating-checks                      3 min
   PASS gating-checks-fails                1 min
   PASS power-by-unit                      0 min
   PASS unit-sizes                         0 min

   figures: power_mw=92.572 setup_slack_ns=1.4612 hold_slack_ns=0.083101
   SIGNOFF PASS mie: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   peak 28.1 GiB at 46 min, largest process 14.5 GiB (openroad.bin), wall 59.6 min, exit 0

The late change's run failed its equivalence check::

   FAIL  equiv        5 of 6 items passed, 795 s
         fail registers: 1 of 17903 registers' next states differ from the synthesised netlist: u_dispatch.small_epoch

``make eco-netlist-check`` finds the same register on the same netlist. The
patch names base nets by their driver, and the patch generator took a base
net wherever the routed base still had a driver of that name and cell
family. On the new base, repair had kept the inverter ``u_walker._10536_``
and its output net ``u_walker._02084_`` but fed it the inverted copy of its
input, so the net carried the complement of its synthesis function. The
patch's new inverter ``eco_26`` took that net and gave ``small_epoch`` the
wrong next state. The r18 base had left that inverter as synthesized.

The run was stopped during the late change's sign-off. The generator now
takes a base net only where the routed base's driver of that name gives the
same function, by simulation of the routed netlist with the same random
register and port values (4e14b6c). On the same base the patch rebuilds that
cone from other nets (29 new gates instead of 27), the ECO adds, takes over
and moves 54 cells, and ``make eco-netlist-check`` passes on 22,884
endpoints and 2,670 gate copies. On the r18 base the new generator writes
the same patch as before, byte for byte.

Not run from 17a538b: the late change's sign-off and own checks, the views
of both revisions within ``make signoff``, and ``make release``. The next
run (r20) is the whole ``make signoff`` of the mended commit.
