r07: two base fixes after the freeze
=====================================

The RTL frozen at d2052c7 had two faults listed under the specification's
Open items. Each got a bench run first, then the change at its cause, then
the same run again. The runs below are bench runs on Verilator with the
bench of this commit, once on the RTL of d2052c7 and once on the fixed RTL.

Major carry into the session bits
---------------------------------

A plain wrap added 1 to the whole 64-bit major, so a block whose
major[31:0] was all ones moved to {S + 1, 0} and its next increment took the
session rule back to {S, 0}. test=carry plants a signed image whose leaf is
at {S, FFFF_FFFF} with the line at minor 254, an edge leaf one major below,
two level-2 blocks at 2^32 - 4 and 2^32 - 5 majors and, in a second image, a
root at 2^32 - 4. On the frozen RTL it fails with 11 errors, among them:

::

   ERROR at cycle 1564: [carry] crossbar: write 1 to line 24008 (address 00177200): got OKAY, expected SLVERR
   ERROR at cycle 2530: [carry] carry: line 24008 is tagged under major 10200000000 minor 1, so the major carried into the session bits
   ERROR at cycle 3597: [carry] crossbar: read 1 of line 24008 (address 00177200): got OKAY, expected SLVERR
   ERROR at cycle 6455: [carry] crossbar: write 5 to line 40842 (address 0027e280): got OKAY, expected SLVERR
   ERROR at cycle 12567: [carry] crossbar: write 9 to line 24011 (address 001772c0): got OKAY, expected SLVERR

The third line is the replay: a copy of the line saved under the session's
first counter verified again.

The fix is in the counter unit and the walker. A wrap adds 1 to
major[31:0] alone. The counter unit does not apply the wrap of a leaf at
major[31:0] all ones and ends the write with SLVERR. The walker keeps the
blocks above a leaf whose major is within the last four of the session and
refuses, at issue, a write below one of them, which leaves at least 766
increments for the write-backs still under way (specification, End of the
majors). STATUS bit 7 (``counter_limit``) tells software. Synthesis grew by
151 cells (walker +289, counter unit -73 for the shorter add).

Seal against read evictions
---------------------------

The seal's last check found the active log bank empty without waiting for
the walker's log FIFO or for node writes still in flight. test=seal_evictions
fills four cache sets with dirty leaves, raises the brownout warning, reads
lines that evict them at 300, 1100 and 1900 cycles into the seal, and after
``sealed``, a core reset and a restore reads back all eight lines. It also
checks that no node write lands after the seal's commit was answered.

The run passes on the frozen RTL. About 130 timings of the reads against the
warning were tried (reads 0 to 3,600 cycles after the warning, reads before
it, warnings up to 5,000 cycles ahead) and none failed. The walker runs flush
jobs and read misses one at a time, and an eviction logs its parent before
its write-back is signed, so after the last flush round we found no dirty
block left for a read to evict. A full log bank, which forces a flush in the
middle of the seal, was not tried. The run's checks do fail on a seeded bad
input (a write-back made to land after ``sealed``): all three fire at every
timing.

The change makes the rule hold by construction. The last empty check now
also waits for an idle walker, an empty log FIFO and a response to every
node write (a new count of node writes in flight in the walker). The
message model already commits only in that state. The fault is therefore
not shown by a failing run, and this stays a listed weakness of the bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL of d2052c7
     - fixed RTL
   * - test=carry
     - fails (11 errors)
     - passes
   * - test=seal_evictions
     - passes
     - passes
   * - the other nine runs
     - pass
     - pass
   * - workload port trace against the unrestructured RTL
     - equal
     - equal (5,897 handshakes)

Not run here: equivalence, placement and the Murphi models (the message
model needed no change). The eco patch applies to the fixed RTL.
