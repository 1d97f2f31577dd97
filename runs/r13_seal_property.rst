r13: a formal check for the seal's last wait
=============================================

The seal fix of r07 made the last empty check wait for an idle walker, an
empty log FIFO and an answer to every node write, but test=seal_evictions
passes on the RTL of d2052c7 as well, so no run showed that the wait is
needed. We wrote the SBY proof ``seal`` instead. It joins the sealer and the
walker as in the core and follows every logged node update through the
ports: from the counter unit taking the parent increment to the DRAM master
taking the write-back, its record from the counter unit's result to the
sealer, and every node write until its response. The assertion
``seal_log_closed`` requires that none of these is open in the cycle in
which the seal record is copied. The equivalence folder notes give the cuts
and the rules it rests on.

Cause
-----

The first attempt kept the counter unit in the model. abc pdr did not
finish in 30 minutes, in two attempts with more control cut each time, and
stalled near frame 20. Runs with write accesses removed did not finish
either, so the counter unit's queue and pipeline were the weight. We then
made the counter unit a black box bound by three rules on its results, and
proved those rules on the counter unit alone (``counter_results``). The
rules in turn assume two walker rules, which the seal proof asserts.

On the sealer and walker of d2052c7 the proof fails after 27 cycles:

::

   [seal_d2052c7] engine_0: ##   0:00:05  Assert failed in sealer_walker: seal_log_closed
   [seal_d2052c7] summary:   failed assertion sealer_walker.seal_log_closed at seal_log_closed.svh:51.5-51.44 step 27
   [seal_d2052c7] DONE (FAIL, rc=2)

A miss makes the walker evict a dirty block. The counter unit takes the
logged increment of its parent in the cycle in which the sealer, in
``STATE_FLUSH_END`` with the active bank empty, passes its last check, and
``STATE_COMMIT`` copies the root in the next cycle. The increment's result,
its log record and the node write all come later. In the trace the miss
comes before the format has made the root valid, which the slave does not
allow. The old check never looks at the walker, so a miss after the format
with the warning timed to the increment gives the same overlap. The trace
also holds a record in the log FIFO, which needs a full bank and so rests
on the cut log counts.

On the released RTL the proof passes:

::

   [seal] summary: engine_0 (abc pdr) returned PASS
   [seal] DONE (PASS, rc=0)
   [counter_results] summary: engine_0 (abc pdr) returned PASS
   [counter_results] DONE (PASS, rc=0)

Results
-------

Times are wall times, one solver each.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of d2052c7
     - released RTL (5c79db5)
   * - ``seal``
     - fails, ``seal_log_closed`` at step 27 (18 s, 24 s from a clean
       clone)
     - passes (48 s, and 165 s and 253 s in two more runs of the same
       files, the last from a clean clone)
   * - ``counter_results``
     - passes (79 s)
     - passes (55 s)
   * - test=seal_evictions (r07)
     - passes
     - passes

We also ran the proof with one step of the fix removed at a time, on
scratch copies of the released sealer and walker:

.. list-table::
   :header-rows: 1

   * - step removed
     - ``seal``
     - what is left open when the record is copied
   * - walker idle (``flush_ready``)
     - fails at step 36
     - the walker waits for the result of a logged parent increment
   * - node writes answered (count in ``writes_idle``)
     - fails at step 72
     - the walker is idle again, and the write-back's node write has no
       response
   * - log FIFO empty (``log_valid``)
     - fails at step 29
     - a record from a write access whose result came after writes were
       closed

The first two are cases of the core. The third is not, because the slave
passes no write to the counter unit once writes are closed, and the model
leaves that rule out. A record of a logged increment is pushed at least four
cycles before the walker is idle again and leaves the FIFO at once unless the
active bank is full, and a full bank keeps the check from passing. So we
found no case in the core for the FIFO wait, by the proof or by reasoning,
and list it as a wait without a shown case.

Each check was also seen to fail on a bad input. ``counter_results`` fails
after 6 cycles without the rule that the walker offers only probes,
increments and cleans. The two walker assertions fail on walker copies that
offer an operation while waiting for a result, or offer a probe with the
read kind.

Not run or not shown
--------------------

- The rule that the DRAM master answers only node writes it has taken, and
  holds at most four, is read from its RTL and not proven.
- The proof cuts the sealer's log counts, so it says nothing about the log
  banks being flushed at the commit. That stays with the sealer's own
  compare and the bench.
- The FIFO wait has no case that the proof shows in the core (see above).
  The slave's rule that closes writes is not in the model.
- The proof reader flattens the design, so the cut selections of
  ``dispatch`` and ``resign_order`` (``mie_cmac_engine/w:state`` and
  ``mie_dispatch/w:*beat_data``) match no module and warn. Those two proofs
  keep the engine state and beat data exact, not free as the folder notes
  say. Their verdicts still hold for the RTL. The new proofs name their cuts
  by instance path (``sealer_walker/w:u_walker.clear_set``), and the logs
  show no such warning.
- ``dispatch`` and ``walker`` were run again with the new script and pass.
  ``resign_order`` passes with it in 386 s. The bench, synthesis and
  sign-off were not run, because no RTL changed.
