r10: release runs of both revisions
===================================

After r09 recorded both revisions' figures, the sign-off of each ran again
with the release bars on the same build (the clean clone of 6406567), side by
side: ``signoff run signoff/mie.toml --release -j 4`` and
``signoff run signoff/mie_eco.toml --release -j 3``, each with its own
``--out`` under ``build/signoff-release`` (``make release`` gives both four
cores). A release run is a whole run that also compares the main figures
with runs/signoff.csv and fails on any open item.

Result
------

The base passed every check and the record comparison:

::

   PASS  lock, design, size, structure, equiv, bench (15/15), crossings,
         placement, antenna, coverage, grid, parasitics, electrical (19/19),
         slack (45/45), lvs (11/11), corners, power, routing, macros, ir, rtl,
         exceptions, clocks, constrained, sdc, gatesim, drc (3/3), mutants,
         goals, record (18/18)
   figures: setup_slack_ns=1.0762 hold_slack_ns=0.080106 power_mw=120.11
            synth_cells=63449 cell_area_um2=9.4575e+05 wire_length_um=5.9852e+06
   SIGNOFF PASS mie: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO passed every check, the frozen table and the record comparison:

::

   PASS  lock, design, size, structure, frozen (6/6), equiv, crossings,
         placement, antenna, lvs (11/11), grid, parasitics, electrical (19/19),
         slack (45/45), corners, bench (15/15), power, ir, drc (3/3), coverage,
         routing (6/6), macros, exceptions, clocks, constrained, sdc, gatesim,
         rtl, mutants, goals (4/4, eco_cells 40 of 300), record (19/19)
   SIGNOFF PASS mie_eco: 31 passed; not applicable: rebuilt, levels, faults

For the ECO this is also its whole sign-off, taken again because r09's
routing rules check was killed for memory. Its figures are those of r09
(setup +1.077 ns at ss, hold +0.080 ns at ff, 40 cells added or moved, the
clock tree, ports, pins and outline frozen).

The base release run took 69 minutes and the ECO's 88 (three cores, and the
two shared the machine). ``make ci`` from a clean clone of the commit before
this record passed, 6 of 6 steps.
