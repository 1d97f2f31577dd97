r27: make release of release 1.2 on r26's build
===============================================

``make release`` ran in the clone of r26 (36123a1, built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record``, with the lock folder beside
it), on the same build: nothing was rebuilt, since every stage's inputs had
the content of r26. The clone's only change from 36123a1 is the
runs/signoff.csv that r26's record check wrote, which equals the one
committed after r26. The sign-off command was 1.6d, as in r26. A first start
of the release right after r26 was cut off by the end of a session, before
its base run had finished; this run started again from the beginning.

The run
-------

``make release`` runs the whole sign-off of each revision with the release
bars, one after the other at four jobs, and compares the main figures with
runs/signoff.csv. Its summary::

   PASS  signoff-run-mie                   43 min
   PASS  signoff-run-mie_eco               46 min
   SIGNOFF PASS mie: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak 28.3 GiB at 32 min, largest process 14.6 GiB (openroad.bin), wall 42.8 min, exit 0
   SIGNOFF PASS mie_eco: 31 passed; not applicable: rebuilt, levels, faults
   peak 28.8 GiB at 18 min, largest process 14.6 GiB (openroad.bin), wall 46.4 min, exit 0
   steps and verdicts failed: 0, 89 min in all

The record check passed 18 of 18 figures for the base and 19 of 19 for the
late change; the late change's frozen table passed 6 of 6 and its goals 5 of
5, the base's goals 4 of 4. Both reports give ``release: true``. The
figures are r26's:

::

   mie      power_mw=91.391 setup_slack_ns=0.52356 hold_slack_ns=0.095469 cell_area_um2=9.5821e+05 wire_length_um=7.2419e+06
   mie_eco  power_mw=91.414 setup_slack_ns=0.48454 hold_slack_ns=0.095434 cell_area_um2=9.5877e+05 wire_length_um=7.2518e+06 eco_cells=72

The same five mutants survive in each revision as in r26 (the node cache's
LRU touch, dispatch's ``desc_count`` compare, the walker's beat compare, the
walker's ``flush_cursor`` reset and the counter's ``r_dirtied`` term; the
bars of 85% over all and 70% in control logic are met). The rtl check rests
265 of the base's 54,320 compare points and 265 of the late change's 54,326
on 20,000 random cycles, as in r26.

Time and memory
---------------

The release took 89 minutes of make (142 for release 1.1 in r21, 111 for
1.0.1 in r12). The largest single process was 14.6 GiB, and the summed peak
of a run's process tree 28.8 GiB, an upper bound since shared pages count
once for each process. The view runs of r28 (12 minutes, three timer
sessions at a time) ran beside it.

The view check's failing arc
----------------------------

While the release ran, the failing arc of the hand-off views (r24, r26:
the slow model's hold arc of ``ahb_htrans[1]``, 0.9845 ns against the
routed block's 1.0139 ns) was examined on r26's base layout, in sessions of
the static timer and of the layout tool that read r26's routed database,
views, parasitics and SDCs. None of this changed a file of r26's build.

- The model was written again in a session of the layout tool, as
  ``flow/views_liberty.tcl`` writes it (in seconds), and compared with the
  flat timing of the views check: the same 29.4 ps. It stayed 29.4 ps with
  the view SDC's four clock-to-clock exceptions left out.
- The model's departure grows with the registers that an input reaches:
  29.4, 14.8 and 6.5 ps on ``ahb_htrans[1]``, ``ahb_hready`` and
  ``ahb_hsel``, which reach eleven each, against 3.8 ps on inputs with one
  (``make views-hold-spread``, runs/view_hold_spread_r26.txt).
- A buffer inserted at the D input of ``ahb_hreadyout``, the register that
  ``ahb_htrans[1]`` reaches earliest, moved that arrival from 1.4905 to
  1.6196 ns and left every arc of the model as it was: the model was not
  pairing that register's arrival with another's required time, as the
  pending reason of r24 had supposed.
- A constant (``set_case_analysis 1``) on the output of each of the eight
  AND-OR gates that the AHB decoder's ``u_ahb_regs._094_`` drives, one at a
  time, left the arc within 1.5 ps, but one on its inverter
  ``u_ahb_regs._095_``, which feeds another pin of the same gates, moved the arc by 28 ps (its table's first entry
  from -0.4986 to -0.5265 ns).
- Timed flat in the layout tool's own session with the standalone SDC, the
  input gives 0.9856 ns, not the static timer's 1.0139 ns. The tool's
  ``report_dcalc`` of ``u_ahb_regs._099_`` (B1 to X, rising) gives the
  static timer's table delay of 0.3015 ns and then takes 30.2 ps off it
  for inputs that switch together (tools/logs/r27_joint_inputs.txt): its
  timer counts the two pins of the gate that carry ``ahb_htrans[1]`` as
  switching at once, which speeds the early edge. The static timer of the
  check, and of a chip that reads the model, has no such term.
- With that timing off in the model's session (the layout tool's hook
  ``timing_model_setup`` in tools/laypnr.tcl), the model's arc of
  ``ahb_htrans[1]`` agrees with the flat timing within 3.8 ps, and every
  arc at ss within 7.7 ps. r28 runs the whole view check on that.

The sessions were short scripts, not committed: the model written in the
layout tool from a copy of ``flow/views_liberty.tcl`` with the edit or
constraint added before ``write_timing_model``, and the model check's and
flat check's scripts of r26's check folder run again by the static timer on
the new model or netlist.

What it decided
---------------

With r26's ``make signoff`` and this ``make release`` on one build, release
1.2 is declared at 36123a1, with the hand-off view check and the congestion,
met4 and wire goals open there. Release 1.1 still builds from 866ae76. The
view check's fault lies in how the models are written, not in the layout:
main writes them with the inputs timed one by one, and r28 checks them on
r26's layouts.
