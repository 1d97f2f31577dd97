r21: make release of release 1.1 on r20's build
===============================================

``make release`` ran in the clone of r20 (866ae76, built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record``, with the lock folder beside
it), on the same build: nothing was rebuilt, since every stage's inputs had
the content of r20. The clone's only change from 866ae76 was the
runs/signoff.csv that r20's record check had written, which equals the one
committed after r20. The sign-off command was 1.6d, as in r20.

The run
-------

``make release`` runs the whole sign-off of each revision with the release
bars, one after the other at four jobs, and compares the main figures with
runs/signoff.csv. Its summary::

   PASS signoff-run-mie                   72 min
   PASS signoff-run-mie_eco               70 min
   SIGNOFF PASS mie: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak 28.4 GiB at 50 min, largest process 14.5 GiB (openroad.bin), wall 71.7 min, exit 0
   SIGNOFF PASS mie_eco: 31 passed; not applicable: rebuilt, levels, faults
   peak 29.6 GiB at 28 min, largest process 14.5 GiB (openroad.bin), wall 69.8 min, exit 0
   steps and verdicts failed: 0, 142 min in all

The record check passed 18 of 18 figures for the base and 19 of 19 for the
late change; the late change's frozen table passed 6 of 6 (no change to
ports, pins, pin order, outline or clock tree) and its goals 5 of 5. Both
reports give ``release: true``. The figures are r20's:

::

   mie      power_mw=92.572 setup_slack_ns=1.4612 hold_slack_ns=0.083101 cell_area_um2=9.1728e+05 wire_length_um=5.8049e+06
   mie_eco  power_mw=92.586 setup_slack_ns=1.2557 hold_slack_ns=0.071968 cell_area_um2=9.1764e+05 wire_length_um=5.812e+06 eco_cells=54

The same five mutants survive in each revision as in r20 (the node cache's
LRU touch, dispatch's ``desc_count`` compare, the walker's beat compare, the
walker's ``flush_cursor`` reset and the counter's ``r_dirtied`` term; the
bars of 85% over all and 70% in control logic are met). The rtl check rests 268
of the base's 54,513 compare points on 20,000 random cycles (265 of 54,320
in r20's run) and 265 of the late change's 54,326, as in r20.

Time and memory
---------------

The release took 2 hours 22 minutes (142 minutes of make; 111 for release
1.0.1 in r12). The largest single process was 14.5 GiB, and the summed peak
of a run's process tree 29.6 GiB, an upper bound since shared pages count
once for each process.

The register comparison tried again
-----------------------------------

The ``[[retimed]]`` entry stands in for a fault of the sign-off command's
register comparison (runs/r11, r17). After the release, the rtl check alone
ran again on the same build with the entry taken out of a copy of the base's
configuration::

   sed '/^# The register comparison pairs/,/^reason = /d' signoff/mie.toml > /tmp/mie_noretimed.toml
   signoff run /tmp/mie_noretimed.toml --only rtl -j 4 --out build/signoff-retimed

It failed as before, in 10.5 minutes at 2.0 GiB::

   FAIL  rtl          5 of 6 items passed, 618 s
         fail registers: 6 of 18127 registers' next states differ from the RTL: u_reg_cdc.c_ack_rdata[7],
         u_walker.last_valid[0], u_walker.last_valid[1], u_counter.s1_kind[0], u_counter.s1_kind[1] and 1 more
         note: 40 registers of the RTL have no partner: u_walker.last_node[0], u_walker.last_node[38], ...
         note: 40 registers of the final netlist have no partner: u_walker.last_node[0][0], ...

Its ``points.txt`` lists ``last_valid[0]``, ``last_valid[1]`` and
``c_ack_rdata[7]`` as differing and ``s1_kind[0]``, ``s1_kind[1]`` and
``last_all`` as unmatched: the crosswise pairing of ``last_valid`` and its
readers (r11), and the gated ``last_node`` read as a flat vector on the RTL
side with no partner among the netlist's ``last_node[e][k]`` (r17). The
entry stays, and the item stays open.

What it decided
---------------

With r20's ``make signoff`` and this ``make release`` on one build, release
1.1 is declared at 866ae76. Release 1.0.1 still builds from 114f7bf.
