r14: proof of the DRAM master's re-sign line bursts
====================================================

The walker proof of the surviving ``rdata_beat`` mutant rested on a rule of
the DRAM master that no proof covered: beats of a re-sign line read (kind
line, tag 2) come only while that read is owed beats, numbered 0 to 3 after
each accepted read. Only the master's unit bench exercised it. Release 1.0.1
adds ``master_bursts`` in tests/equiv, which proves the rule on
``mie_axi_master`` with the walker proof's own monitor, and three walker
assertions that close the chain. The RTL is that of release 1.0 (5c79db5)
and does not change.

What the master relies on
-------------------------

The R channel is free except for two AXI rules, each taken only for beats
that the master takes: a beat belongs to an accepted AR whose ``RLAST`` has
not come (``axi_r_outstanding``), and the beat numbered ARLEN carries
``RLAST`` (``axi_r_last_at_length``). Of the requester the proof takes only
that a re-sign line read is accepted after every beat of the last one
(``resign_read_after_last_beat``), which the walker proof now asserts. Short
bursts, interleaving across IDs, order within one ID and a held payload are
not needed. The master proves for itself that it never reuses an ID with a
burst outstanding (``ar_id_not_outstanding``). tests/equiv/README.rst gives
the rules with their sections of the AXI specification and the argument that
closes the chain.

Runs
----

Each proof was run by ``tests/equiv/run.sh NAME`` on abc pdr, one thread,
with the machine shared with a sign-off. The check files are those of
1b6fc8a. Both assertions of the master proof converged at frame 2:

::

   engine_0: Proved output 0 in frame 2 (converged).
   engine_0: Proved output 1 in frame 2 (converged).
   engine_0: Property proved.  Time =    10.41 sec
   PASS  master_bursts: SBY  9:01:54 [master_bursts] DONE (PASS, rc=0)
   PASS  master_bursts_mutant: failed assertion mie_axi_master.resign_beats_in_order at master_bursts.svh:33.5-33.96 step 18

.. list-table::
   :header-rows: 1

   * - Proof
     - Before (recorded on 862b3f3)
     - After
   * - ``master_bursts``
     - absent, the rule was assumed
     - pass, 12 s
   * - ``master_bursts_mutant``
     - absent
     - ``resign_beats_in_order`` fails as required, 5 s
   * - ``walker``
     - pass, 7 s
     - pass with three more assertions, 7 s
   * - ``dispatch``
     - pass, 2 s
     - pass, 3 s (unchanged files)
   * - ``resign_order``
     - pass, 563 s
     - pass, 850 s (unchanged files, shared machine)

The mutant run's failing step moved between 14 and 20 across runs. abc pdr
gives no shortest trace, so only the failing assertion is checked.

Bad inputs
----------

Besides the committed mutant, the proof was run once without each of its
three assumptions in a scratch copy, and each run failed at
``resign_beats_in_order`` (without ``axi_r_outstanding`` the model's own
``ar_id_not_outstanding`` fails first). The new walker assertions failed on
scratch copies too: ``resign_read_after_last_beat`` without the walker
proof's beat rule, and ``resign_read_is_tag_2`` on a walker whose access line
reads took tags 2 and 3. A cover run (smtbmc z3, depth 24, scratch) reached
beat 3 of a re-sign line at step 9, beat 0 of a second one at step 14, and a
re-sign beat between two beats of another ID's line burst at step 8, so the
assumptions leave those cases open to the proof.

Not run or not covered
----------------------

- The scratch runs above are not repeatable from the repository, only the
  mutant is.
- The proof is of safety only. A burst that ends before its last beat is
  allowed by the proof and would leave the walker's re-sign waiting.
- The AXI rules, the DRAM controller's reset with the core and the start in
  reset remain assumptions about the chip, not proven here.
- ``run.sh`` with no names still runs the three earlier proofs only.
- No bench, synthesis or sign-off run was made, since no RTL changed.
