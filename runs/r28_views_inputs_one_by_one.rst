r28: hand-off views of r26's layouts with the inputs timed one by one
=====================================================================

The hand-off view check of r24 and r26 failed in both revisions on one arc:
the slow model's hold arc of ``ahb_htrans[1]`` gave 0.9845 ns of slack
against the routed block's 1.0139 ns, 29.4 ps pessimistic against the views'
20 ps bound. r27 found the cause: the layout tool's timer, which writes the
models, counts the inputs of a gate that carry one signal as switching
together. This run writes the models of r26's layouts with that timing off
and runs the view check and its bad-view cases on them. The layouts, the
netlists, the parasitics and the standalone SDCs are r26's; only the three
Liberty models of each revision are new.

How it ran
----------

The work tree on 5ffb86e (``flow/views_liberty.tcl`` calling
``timing_model_setup`` of the layout tool's hook in tools/), with ``BUILD``
at r26's build and each revision's views copied from r26's build with
``cp -a`` into a folder of its own, without their check and bad-view
folders. make was given ``-o`` for
both revisions' routed databases and GDS and for the SRAM views, so that
nothing of the layouts was rebuilt::

   make check-views check-views-fails BUILD=<r26>/build/mie VIEWS_OUT=<v28>/base
   make check-views check-views-fails BUILD=<r26>/build/mie VIEWS_OUT=<v28>/eco VIEWS_REV=eco \
       VIEWS_DB=<r26>/build/mie_eco/eco_5_route_repair.odb

make wrote the view SDC (the same content as r26's) and the three models of
each revision, and reused the SPEF, the netlists, the LEF, the GDS and the
standalone SDCs. The base's models were written with the setting inline in
``flow/views_liberty.tcl``, the late change's through the hook; the slow
model of the base written both ways is the same file byte for byte. With no
hook the script stops (``no timing_model_setup in the layout tool's hook``).
Both makes took 12 minutes in all, beside r27's release run.

Results
-------

Both revisions pass every item of the view check, 115 of 115 each, and every
bad-view case fails on its item and passes on the views as built (exit 0 for
both makes). Worst departure of any model arc from the routed block:

.. list-table::
   :header-rows: 1

   * - corner
     - r26 (joint inputs)
     - r28 (one by one)
   * - ss_100C_1v60
     - 29.4 ps (``ahb_htrans[1]`` hold, failing); 14.8 ps (``ahb_hready`` hold) among the passing
     - 7.7 ps (``m_axi_arvalid`` output)
   * - tt_025C_1v80
     - 3.2 ps (``m_axi_wvalid`` output)
     - 3.2 ps (``m_axi_wvalid`` output)
   * - ff_n40C_1v95
     - 1.6 ps (``m_axi_arready`` hold)
     - 1.6 ps (``s_axi_rdata[48]`` output)

The figures are the same in both revisions. ``make views-hold-spread`` on
the new views (runs/view_hold_spread_r28.txt) puts every input's hold arc
within 3.8 ps of the routed block at ss, the three AHB inputs that reach
eleven registers included; on r26's views they were 29.4, 14.8 and 6.5 ps
off (runs/view_hold_spread_r26.txt).

What it decided
---------------

The four view steps of ``make signoff`` (``handoff-base``,
``views-fails-base``, ``handoff-eco``, ``views-fails-eco``) leave
signoff/pending, since they pass on the layouts that main builds. Release
1.2 as declared at 36123a1 keeps its failing views; the models of this run
are not part of it. This run is not a whole ``make signoff``: the layouts
were not rebuilt from main, and the sign-off runs and the other own checks
are r26's.
