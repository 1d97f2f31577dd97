r30: make release of release 1.2.1 on r29's build
=================================================

``make release`` ran in the clone of r29 (85c2da5, built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record``, with the lock folder beside
it), on the same build, right after r29: nothing was rebuilt. The clone had
no change from 85c2da5, since r29's record check wrote runs/signoff.csv as
committed. The sign-off command was 1.6d.

The run
-------

::

   PASS  signoff-run-mie                   43 min
   PASS  signoff-run-mie_eco               45 min
   SIGNOFF PASS mie: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak 29.3 GiB at 28 min, largest process 14.6 GiB (openroad.bin), wall 43.0 min, exit 0
   SIGNOFF PASS mie_eco: 31 passed; not applicable: rebuilt, levels, faults
   peak 28.6 GiB at 19 min, largest process 14.6 GiB (openroad.bin), wall 44.9 min, exit 0
   steps and verdicts failed: 0, 88 min in all

The record check passed 18 of 18 figures for the base and 19 of 19 for the
late change, the late change's frozen table 6 of 6, and the goals 4 of 4 and
5 of 5. Both reports give ``release: true``. The figures are r26's and
r29's:

::

   mie      power_mw=91.391 setup_slack_ns=0.52356 hold_slack_ns=0.095469
   mie_eco  power_mw=91.414 setup_slack_ns=0.48454 hold_slack_ns=0.095434 eco_cells=72

The same five mutants survive in each revision as in r26 and r27, and the
rtl check rests 265 of the base's 54,320 and 265 of the late change's
54,326 compare points on 20,000 random cycles, as there.

What it decided
---------------

With r29's ``make signoff`` and this ``make release`` on one build, release
1.2.1 is declared at 85c2da5: the layouts of 1.2, the hand-off models
written with the inputs timed one by one, and the ECO's wider search for
spare flops, with every own check passing but the congestion, met4 and wire
goals. Release 1.2 still builds from 36123a1.
