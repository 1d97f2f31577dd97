r32: six functional mends of release 1.3 on the RTL
===================================================

Simulation of release 1.2.1's RTL against the interface note found five
faults, each of which stops the block or loses a write. Each mend has a
directed test in tests/bench, written to the note's rule, which fails on the
RTL of 1.2.1 (85c2da5) and passes after the mend on the base, on the late
change and on the late change at three engines (``make directed``, ``make
directed-fails``). A sixth mend covers the same stop as the fifth in the
brownout seal, which the first mend of the fifth fault did not reach. The
same mends on the unrestructured RTL of add9dea are the patches listed in
tests/cases/reference_mends.txt.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - test
     - cause and mend
     - on 85c2da5
     - after the mends
   * - ``zero_fill_race``
     - A zero line and a read's line read met at the walker's one staging
       port, which the read took, and the re-sign waited for a tag never
       staged. The zero line now waits a cycle (``x_stage_zero``).
     - ``read of line 3a9c8: crossbar traffic not finished after 5000
       cycles``
     - 83 zero lines met a line read, 1,128 line tags checked
   * - ``tag_issue``
     - The walker counted a tag write as issued when the DRAM master queued
       it, and B, line order and the seal's drain went by that. The master
       now reports each command at its pins (an AR as it is loaded, a write
       as its last W beat is loaded), and B, the dependency matrix and the
       drain go by that.
     - ``B of line 320002 at cycle 1546, before its tag beat on m_axi_w at
       1711``, the second write's line AW before the first's tag AW, the tag
       write after the seal, and SLVERR after the restore
     - tag beat at 1718 and B at 1721; line AWs at 2093 and 2258, tag AWs at
       2256 and 2265; tag AW at 4167, seal at 5148
   * - ``flush_retry``
     - The flush's clean step clears the dirty bits before the write-back
       lands, so a retried flush wrote nothing. After a failed write the
       walker walks the path again and marks it dirty.
     - ``leaf 1d2b5 was not written again after its failed write-back``
     - sealed tree of 6 nodes and 8 line tags checked
   * - ``record_tag_slot``
     - The commit raised the hold while a node job sat in dispatch's
       small-job slot ahead of the record tag. The hold now rises as the
       record tag enters the slot.
     - ``snapshot 3 sent no record within 20000 cycles``
     - 24 snapshots committed, 13 of 24 record tag requests met a node job
       in the slot
   * - ``log_room``
     - An eviction waited for log room while the flush waited for an idle
       walker. The eviction now gives the walker up to the flush.
     - ``no response and no DRAM access for 5000 cycles after 850
       accesses``
     - the full-bank snapshot committed 41,654 cycles after the eviction met
       a full log
   * - ``seal_full_log``
     - The seal's drain waited for an accepted write that waited for log
       room, and the swap came after the drain. A full active bank is now
       swapped and flushed during the drain.
     - ``traffic stopped before the warning`` (fault 5); on 52c6ac4, with
       the first five mends, ``not sealed 60001 cycles after the warning``
     - sealed 27,313 cycles after the warning, every line read back after a
       restore

``tag_issue`` also takes a read of another line after the second write. The
mutant draw of the sign-off on the RTL with the first four mends left one new
survivor in control logic (106, the walker's dependence cleared on
``entry_take[3]`` inverted), and this step kills it (``make
directed-mutants``): the second write's line AW came at 2734, before the
first write's tag AW at 2872.

``slow_commit_log`` builds the fault's third input (a snapshot command
whose record write the flash answers 8,000 cycles late, then writes to 540
leaves). It reaches both banks busy after 1,110 accesses and commits on
every RTL tried, 85c2da5 included, so it does not reproduce a stop and is
kept for the state it reaches.

Other runs on the mended RTL:

- On the RTL with all six mends (ddd3cd1) every directed test passes on the
  base, the late change and the late change at three engines (8 of 8 each),
  ``make directed-fails`` passes, the sealer unit bench passes 19 of 19, the
  port unit benches 23 of 23, the counter and engine unit benches pass, and
  every proof of ``tests/equiv/run.sh`` passes, with its failing cases
  failing. The locked bench passes in the sign-off (r33) and on each mend's
  own tree in both revisions.
- The workload's port trace equals that of add9dea with the same six mends,
  5,903 handshakes. Against the old reference it first differs at
  handshake 127, an AW at cycle 1105 instead of 1104, from the tag write
  now reported at the pins.
- Verdict latency 56 cycles and sustained rate 54.66 cycles a line at one
  engine, against 59 and 56 (the sign-off's bench figures in r33).

What is open or was not run:

- The mends of items 2 and 4 rest on reasoning for parts that no directed
  case reaches: the read entries' sent flags and the re-sign's wait for its
  tag write (this bench's DRAM answers in order), and every case of the hold
  at three engines (the unmended RTL passes ``record_tag_slot`` at its
  seed there; seeds 4 and 6 fail).
- After a failed flush write, each retry adds one write-back into every
  block of the path, so about 505 consecutive failures through a block on
  its last majors would bring it to the wrap. A failed sibling re-sign write
  during a flush is not retried, and failed eviction write-backs never were.
- The RTL stops every write at issue while the walker's log FIFO holds two
  records, not only writes that would dirty a clean block, against the
  Collisions row of the interface note. That is latency, not a stop, and
  it is not mended.
- The base's hold now starts with the record tag in dispatch's slot, so one
  node job that was in the slot at the commit's start runs inside the
  commit. The engine's node hold and the late change's ``nb_epoch_q`` can
  then no longer act in operation (``make eco-epoch-hold`` forces them).
- Most directed tests read internal signals to time their steps, so a
  rename breaks their build.
- ``make gating-proof`` and ``make recode-proof`` prove the RTL equal to
  releases 1.0 and 1.1 and hold only up to 85c2da5. They were not run.
