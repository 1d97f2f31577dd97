Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through it and recomputing its budgets. R1 to R22 are the findings of the
first review and C1 to C6 those of the second. F1 and F2 are faults found
in the RTL after the second review. M1 to M7 are the
counterexamples of the two protocol models, each found by a broken variant
of a model. Every row gives the failing case, its fix or the reason there is
none, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument, and the two Murphi models
are the message model ``model/walker_cache.m`` and the pipeline model
``model/counter_pipe.m``. Formal proofs are named as in
``tests/equiv/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the counter block first in the CMAC, a write's tag beat reaches
       the DRAM 60 cycles after its last data beat.
     - serious
     - The counter block goes last, so the chain starts on the first data
       beat. The tag beat is 54 cycles after the last beat.
     - test=latency, with AW before, with and after the first W beat, and
       reads with DRAM data back to back and with gaps, ``verdict_cycles``
       at most 59
   * - R2
     - Two writes to one block with another lookup between them. The second
       reads the SRAM before the first's write-back and loses its increment.
     - serious
     - The increment takes the youngest matching update among all in flight
       up to the write-back, and the write-back has priority on port 0.
     - ``model/counter_pipe.m`` and test=counters, with A, X, A at spacings 1 to
       4 and runs on one block
   * - R3
     - Random lines pin both ways of a set within a dozen accesses, and the
       fill waits forever.
     - serious
     - Hashed set index. When both ways are pinned, the LRU way's cached
       descendants are written back and evicted deepest first, then the way.
     - ``model/walker_cache.m`` (deadlock) and test=tree, which pins a set
   * - R4
     - A new part has an erased flash and uninitialized DRAM, so no access
       can ever succeed.
     - serious
     - Lazy initialization (counter (0, 0) means never written), a lockable
       format command, and the generation in every tag.
     - test=seal (format, then first writes and reads) and test=tamper
       (replay of an earlier generation's line)
   * - R5
     - Brownout stopped W as well as AW, so an accepted write never finished
       and the seal waited on it. Queued re-signs were dropped.
     - serious
     - Only AWs stop. Writes and re-signs finish, then flush and commit, and
       later writes get SLVERR. No commit before the root is valid.
     - test=brownout, with the warning mid-burst, mid-re-sign, mid-flush,
       mid-commit and before key load
   * - R6
     - A leaf written back 256 times wraps its parent's minor, and the seven
       sibling leaves in DRAM fail their next fill.
     - serious
     - Siblings are re-signed under the saved old counter, sharing the chain.
     - test=counters, with parent counters preloaded near 255 and the
       siblings read afterwards
   * - R7
     - A partial strobe on beat 3 is found after the minor was incremented
       and forwarded, and the line fails from then on.
     - serious
     - The increment commits only after the last beat is checked. A DRAM
       write error is reported and the line fails its next read.
     - test=counters (partial strobe on each beat) and test=tamper (DRAM
       SLVERR on a line write and on a tag write)
   * - R8
     - A silent flash holds every node-MAC job and hangs the crossbar. A long
       commit lets the second bank overflow, a failed flush write can still
       be sealed, and the record tag can need a parked engine.
     - serious
     - Flash time-out and error path with retry, at most one pending
       snapshot, every write waits at issue while both banks are busy,
       commit only after every flush write is OKAY, record tag before the
       commit, hold only jobs not started.
     - test=seal, with flash error, flash silence, back-to-back snapshot
       requests and a full bank
   * - R9
     - Reads of the other lines of a block under re-sign take every read
       buffer, so the re-sign never gets one. The old counter was lost.
     - serious
     - The counter unit has its own re-sign buffer and saved old block, and
       later accesses wait before they take a buffer.
     - test=counters, reading the block's other lines during a re-sign
   * - R10
     - Re-signs and flushes share the engines, so a write-heavy run reaches
       about 29 cycles a line against 28.
     - serious
     - Re-signs share the data chain (66 engine cycles a line). The rate is
       measured on hits without snapshot or wrap, and the specification
       budgets the rest and sets the shortest snapshot interval.
     - test=workload, steady-state window (goal 28) and a second window with
       snapshots and wraps whose rate is reported
   * - R11
     - The late change needs a compare and a gate on the load select,
       0.85 to 1.0 ns with OCV, against 0.5 ns of reserve.
     - serious
     - The select's control comes from a flop computed a cycle early, so the
       change goes in front of it, with 1.0 ns kept there. The late-change
       RTL is timed before freeze.
     - sign-off of ``mie_eco`` and control-path slack reported in every base
       run
   * - R12
     - Sizing compared synthesis cell counts with a placed target, and
       placement repair adds about 15%.
     - minor
     - The placed count is compared. The rate goal scales with ``ENGINES``.
     - run records of the first synthesis and first placement
   * - R13
     - The counter loop needs about 6.4 ns at ss, not the 5 ns budgeted.
     - minor
     - Budget 7 ns.
     - sign-off of ``mie``, setup at the slow corner
   * - R14
     - Utilization left out the taps (about 0.06 mm2), so sign-off would read
       46%.
     - minor
     - Taps count. Core about 2,955 x 1,969 um.
     - floorplan check in CI and sign-off of ``mie``
   * - R15
     - The tag channel was both soft-blocked and meant to hold the tag
       compare.
     - minor
     - No blockage in that channel.
     - floorplan check in CI (keep-outs)
   * - R16
     - Three spare islands of 14 gates without XOR, XNOR or AND2 cannot take
       about 60 gates.
     - minor
     - Islands of about 30 cells with those types. A placement ECO that
       counts moved neighbours.
     - sign-off of ``mie_eco`` (at most 300 cells added or moved)
   * - R17
     - Round key K1 and CMAC subkey K1 shared a name, and K2 is never used.
     - minor
     - RK0 to RK10 and SK1 only.
     - every bench run checks tags against the reference model
   * - R18
     - Holding every port until restore blocks the AHB key load that restore
       needs.
     - minor
     - Only AXI is held, with SLVERR until the root is valid.
     - test=seal, key load and restore over AHB with AXI traffic refused
   * - R19
     - A fabric reset alone leaves a stale acknowledge, and the first access
       after it returns stale data.
     - minor
     - Four-phase handshake, each side waits for the other's signal low after
       its reset, and minimum reset lengths are specified.
     - test=resets, each domain alone in each cycle of a crossing
   * - R20
     - A core reset alone leaves DRAM responses outstanding, whose IDs are
       reused after the reset.
     - minor
     - The DRAM controller's port is reset with the core (integration note).
       Unsealed state is lost.
     - test=resets, core reset in mid-traffic with the DRAM model reset with
       it
   * - R21
     - Scan shift drives the flash and DRAM valid outputs and could write the
       flash in a field test.
     - minor
     - ``test_mode`` forces them low.
     - test=scan, the outputs checked low through every chain
   * - R22
     - A flash image and a DRAM image restored together pass the record
       check, which is a rollback.
     - minor
     - The SoC's secure flash controller keeps the record replay-protected
       (integration requirement). The generation in every tag makes an older
       tree fail after a format.
     - test=tamper, replay of an earlier generation. The flash side is
       outside the block
   * - C1
     - After a reset without a seal, restore loads older counters, new writes
       take the same values again, and a line replayed from before the reset
       verifies.
     - serious
     - Session rule. Restore commits monotonic value + 1 before opening, and
       an increment of a block whose major[63:32] is not that session value
       takes the overflow path.
     - test=tamper (replay across an unsealed core reset) and test=counters
       (majors carry the session value)
   * - C2
     - A leaf whose path puts three blocks in one set can never be filled,
       because two of them are its own ancestors.
     - serious
     - Set ranges by level group (two levels a group), and an ancestor of the
       block being filled is never evicted.
     - ``model/walker_cache.m`` and test=tree, a path hashed into one set in
       each group
   * - C3
     - Nodes and lines are written in place, so after a failed commit and a
       reset the DRAM is newer than the sealed root and the blocks written
       since the last record no longer verify.
     - serious
     - Open. An undo journal in DRAM would fix it and is not built. The
       specification lists it under Open items. Every line under a block
       written back since the last record fails until a format, and so does
       a line whose DRAM write was still queued at the reset. Restore
       reports integrity errors on them and never returns old data.
     - test=tamper, a line written after the last record and a core reset
       without a seal, whose read gets SLVERR and an integrity event. A
       failed commit followed by a reset, and the lines under a block
       written back since the last record, are not covered yet.
   * - C4
     - A minor overflow re-signs never-written siblings by checking data that
       was never stored, so they fail.
     - serious
     - A sibling whose saved old counter is (0, 0) is neither fetched nor
       checked, and a zero line or block is written signed under the new
       counter.
     - test=counters, overflow in a leaf with never-written lines, which then
       read as zeros with OKAY
   * - C5
     - Order was fixed at acceptance, but a write's counter changes only after
       its last beat, so a later access could take a stale counter.
     - serious
     - Counters are taken in acceptance order, a write commits after its last
       beat, and later accesses to a block under re-sign wait until it ends.
     - ``model/counter_pipe.m`` and test=counters, a read of a line accepted
       before the write to it has its last beat
   * - C6
     - A flash write response that arrives after the time-out is taken as the
       answer to a later commit, and the sealer stops.
     - serious
     - The response carries the stored monotonic value, and an OKAY word
       that does not match the value sent is ignored. A value is sent again
       only after the flash has shown that it did not store it. After a
       time-out the record is read back, and the commit is complete only if
       all eight words match.
     - test=seal, late and mismatched flash responses
   * - F1
     - A leaf whose major[31:0] is all ones wraps its minor. The 64-bit add
       carries into the session bits, the next increment takes the session
       rule back to {S, 0}, and a line copy saved at that counter verifies.
     - serious
     - A wrap adds to major[31:0] alone. A line write that needs the wrap of
       an exhausted leaf, or whose path holds a block within its last four
       majors of the session, ends with SLVERR and changes nothing, until a
       restore opens a new session.
     - test=carry, a planted leaf and a planted interior block at the end of
       the session's majors, and a restore (fails on the RTL of d2052c7)
   * - F2
     - A brownout seal ends its flush loop when the active bank is empty,
       while a read's eviction write-back is still in flight. Its parent
       update is logged after the check and never committed, and the node
       write lands after ``sealed``.
     - serious
     - The last empty check also waits for an idle walker, an empty log
       FIFO and a response to every node write.
     - test=seal_evictions, a brownout during read misses that evict dirty
       blocks, a core reset and restore, and every line written before the
       warning read back (passes on the RTL of d2052c7 as well), and the
       formal proof ``seal``: no logged update open, no record outside the
       log and no node write unanswered when the seal record is taken
       (fails on the RTL of d2052c7)
   * - M1
     - Forward from the own last output only. Write A, write B and read A in
       three consecutive cycles. The read takes A's counter from before the
       first write.
     - serious
     - The counter forward covers the last two increment outputs.
     - ``model/counter_pipe.m`` and test=counters, case M1: write A, write
       B of the same block and read A, with the read taken after the second
       AW (one cycle after it at the closest) and between the two AWs, then
       the line tag audit
   * - M2
     - Oldest matching output first. Write A, write A and read A in
       consecutive cycles. The read takes the first write's counter.
     - serious
     - The youngest matching output is taken, the own last output first.
     - ``model/counter_pipe.m`` and test=counters, runs of 16 writes to one
       line and then reads, and case M2: write A, write A and read A at the
       spacings of M1, the read returning the second write's data
   * - M3
     - Dirty-bit forward over three outputs. Write A, write B three times
       and write A in consecutive cycles with A clean. A is logged twice,
       and with a flush of A in place of a middle write (reasoned) A stays
       dirty without a record, which a seal would miss.
     - serious
     - The dirty-bit forward covers the last four outputs.
     - ``model/counter_pipe.m`` and test=tamper, case M3: that sequence
       back to back just after a snapshot commit, then a snapshot, the tree
       audit, a core reset with restore and reads of both lines. The flush
       in place of a middle write is not run.
   * - M4
     - Ancestor as a victim. Read line 0, then write line 2, whose fill
       evicts its own level-1 parent from the shared set and installs the
       leaf without it.
     - serious
     - An ancestor of the block being filled is never evicted (as C2).
     - ``model/walker_cache.m`` and test=tree, case M4: leaf 654 and its
       level-1 parent hash to set 11 with the level-1 parent of leaf 1664.
       On the cache emptied by the image restore, read line 13312, then
       write line 5234, then reads of both (line 13312 must fetch its path
       again), the line audit and the tree audit at the image's last
       snapshot
   * - M5
     - No cascade. Read line 0, then line 2. The set holds level-1 block 0,
       pinned by leaf 0, and the ancestor of leaf 2, so the fill of leaf 2
       finds no victim and waits forever.
     - serious
     - Cascade eviction (as R3).
     - ``model/walker_cache.m`` (deadlock) and test=tree, spread writes that
       pin sets
   * - M6
     - No session rule. Write line 2, core reset before any commit,
       restore, write line 2 again. The second write takes the first
       write's counter, and the first write's DRAM copy put back verifies.
     - serious
     - Session rule (as C1).
     - ``model/walker_cache.m`` and test=tamper, replay across an unsealed
       core reset
   * - M7
     - Reads pass writes at the DRAM. Write line 2, then read line 2 with
       the read served first. The read gets the old copy and reports an
       integrity error that nobody caused.
     - serious
     - The DRAM master holds a command whose range overlaps an outstanding
       write.
     - ``model/walker_cache.m`` and test=latency, case M7: write line 2,
       then read it, with the DRAM model in its reordering mode (a write
       lands at its B, 80 cycles late, so a read taken before it gets the
       old copy). The read returns the new data with OKAY. Every run checks
       the overlap rule at the DRAM port.

The models also found two faults that no broken variant shows. The session
rule failed once a block's major[31:0] carried into the session bits, which
is now fixed (F1). An unsealed reset loses every line under a block written
back since the last record, which stays an open item of the specification
(C3).

Clock gating of release 1.1
---------------------------

The clock gating plan of release 1.1 was reviewed in the same way, by a
reviewer who had no part in it and was given the requirements and the plan.
The cases were worked against the RTL, the late-change patch, the clock tree
and ECO scripts and the Liberty figures, and the power figures were
recomputed. G1 to G6 are its findings. G7 to G9 were found while the units
were gated and laid out (r17), G10 in the first sign-off of the late
change, G11 in the hand-off view check (r18) and G12 in the late
change's sign-off on the rebuilt base (r19).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - No planned check compared the 1.1 enables with the 1.0 load
       conditions. The equivalence checks compare 1.1 with 1.1 and the
       sustained run never reaches the counter limit, so the enable of G2
       passes every one of them.
     - serious
     - The 1.1 RTL is proved equal to the 1.0 RTL register by register, each
       gated flop written as a flop on ``clk`` that loads on
       ``en | test_en``. It runs with ``scan_en`` low, with ``scan_en`` free
       and the ``test_en`` term left out, and on the ECO copies, and passes
       with no exception.
     - run r16: ``make gating-proof`` passes on the gated master in both
       revisions, with ``scan_en`` low and free, and
       ``make gating-proof-fails`` fails on ``last_node[e]`` gated on
       ``found``, on a master write slot gated on ``write_accept`` and, with
       ``scan_en`` free, on a master register that also loads on ``scan_en``.
       Run r17: the same proof passes on every gated unit, 124 gates
   * - G2
     - With ``last_node[e]`` gated on ``found`` and no hold arm, finding
       block A and then block C loads C into both registers. A line write
       under A is then accepted where the specification refuses it.
     - serious
     - Every enable is the exact 1.0 load condition, with the result and
       test of each writing branch. The table gives them for ``last_node``,
       ``parent_block``, ``evict_block``, ``wb_block`` and
       ``wb_old_parent``, whose state-only enables also opened on a climb
       miss, a probe miss and a held increment.
     - run: ``tests/cases/last_node_found_enable.sby`` fails at step 3
       (smtbmc z3), and the proof of G1 passes on the gated walker (r17) and
       fails with the enable on ``found`` alone. ``tests/bench/run.sh`` adds
       a directed test to the locked bench at build time: a level-2 block at
       2^32 - 4 and then a level-1 block at 2^32 - 2 are installed, both
       walker entries are read to hold them, and a write under the first is
       refused with its DRAM line unchanged. ``tests/bench/mutants.sh`` kills
       the enable on ``found`` alone and entry 0 without its valid test. Both
       blocks are found by installs, and the third-block arm is not reached
       there
   * - G3
     - ``error_count`` shares the ``ev_integrity`` gate with
       ``error_index`` but holds at 32'hFFFF_FFFF. Without its select the
       next event wraps it to 0, and ERROR_COUNT reads differ from 1.0.
     - minor
     - ``error_count`` keeps its saturation select.
     - run: the proof of G1 on the gated core registers (r17), and the
       register-path unit bench's run ``error_saturation``, which forces the
       count to 32'hFFFF_FFFE, sends two integrity events and reads
       32'hFFFF_FFFF and each event's index through the crossing. It fails
       on a copy whose count wraps to 0 and on one whose index stops at the
       limit (``tests/cases/core_regs_mutants.txt``)
   * - G4
     - The ECO's register placement falls back to the leaf of the nearest
       register of the unit, which in 1.1 is most likely gated. On the
       engine's ``state`` gate, ``nb_epoch_q`` misses the epoch of a job
       written to an idle engine as ``hold_nodes`` rises, and that job runs
       during the commit.
     - serious
     - The fallback accepts only a register whose clock net is reached from
       ``clk`` through buffers alone, and the flow stops otherwise.
       ``eco_registers.txt`` lists the leaf driver of each new flop.
     - run r17: ``flow/eco_patch.tcl`` traces each candidate leaf to its
       root and takes only free-running ones, and stops on a gated leaf; both
       new flops landed on free-running leaves. The sign-off equiv check
       compares each register's clock with the revised synthesis. ``make
       eco-gated-leaf-fails`` puts a clock gate in front of the ``clk`` tree
       (``tests/cases/eco_clock_root_gated.tcl``) and the patch stage stops
       at ``nb_epoch_q`` with no free-running leaf of engine 0; with the
       leaf trace disabled the same input ran through and put both new flops
       behind the gate (scratch copy of the flow, not committed). The other
       form of the stop, a chosen leaf behind a gate, no input reaches under
       the present rule. ``make eco-epoch-hold`` simulates the routed ECO
       netlist with engine 0's job and hold inputs forced (found by
       structure): a node job of either active epoch written to the idle
       engine as ``hold_nodes`` rises waits the 16 cycles of the hold, and
       ``make eco-epoch-hold-fails`` sees the epoch lost and the job load in
       the first hold cycle once ``nb_epoch_q`` is moved onto the engine's
       state gate. Dispatch and the sealer are cut away there
   * - G5
     - ``nb_write``, the enable of the planned ``nb_data_q`` gate, carries
       the late change's new hold logic, and the 1.0 ns reserve is measured
       at D pins only. The gate path needs about 1 ns more than the path to
       ``load_q`` and could be the tightest endpoint of ``nb_write``.
     - minor
     - ``nb_data_q`` stays free-running, for about 0.4 mW, so ``nb_write``
       drives no gate. A gate measured with the reserve could still fail in
       the ECO, where the frozen tree cannot move it back.
     - run r17: the proof of G1 on the ECO copies. The ECO sign-off's setup
       at ss is in r18
   * - G6
     - The plan put the gate's clock 0.3 to 0.4 ns ahead of its flops,
       without the one or two buffer levels below each copy. From the ss
       Liberty figures it is 0.8 to 1.5 ns ahead, so an enable with 0.8 ns
       at its select that drives 28 copies could end at -0.2 to -0.4 ns.
     - minor
     - Before the RTL changes, a screen on the r09 layout keeps a gate only
       where its enable has the measured gate-to-flop delay of the 1.0
       gated branches plus 0.3 ns, and 0.2 ns more above 24 copies. It may
       move groups to free-running.
     - run: the screen on r09 (r15) measured 0.716 ns from gate to flop and
       kept every group, the closest enable at 1.356 ns against 1.016 ns.
       ``make gating-checks`` times every gate's enable at ss and ff in both
       modes after routing: worst setup +1.737 ns at ss on the first full
       layout (r17), and a step of ``make signoff`` for both revisions
   * - G7
     - A gated flop whose reset value is not zero keeps the simulator's
       start value, because the bench starts with ``rst_n`` low and a closed
       gate gives no clock edge to apply the asynchronous reset. Gated,
       ``next_value_q`` (reset 1) failed 6 of the 15 bench runs.
     - serious
     - ``next_value_q`` and ``flash_timeout`` stay free-running. Every other
       gated register resets to zero or has no reset.
     - run r17: the bench passes 15 of 15 on the merged RTL
   * - G8
     - With copies of 32 registers over 200 um, the tree builder reaches
       each gate early by the depth of its subtree and pads the whole tree:
       4.14 ns of insertion with the gated master alone, against 3.5 ns.
     - serious
     - Each copy clocks at most 16 registers within 120 um.
     - run r17: 3.434 ns at ss on the full layout (own clock report)
   * - G9
     - The sign-off rtl check reads the gated ``last_node`` as a flat
       40-bit vector and pairs none of its flops with the netlist.
     - minor
     - The entries are two registers, ``last_node0`` and ``last_node1``,
       each behind its own gate, and ``last_valid`` is a packed vector. Until
       then ``u_walker.last_node*`` was listed under ``[[retimed]]`` beside
       ``last_valid``.
     - run r17: the rtl check passes with both listed. Run r22: with no
       ``[[retimed]]`` entry the rtl check passes in both revisions at
       global placement, and ``make recode-proof`` proves the recoded
       walker equal to release 1.1 register by register
   * - G10
     - The ECO flow repairs the late change's new nets on placement
       estimates only. A new NOR2 drove 130 um to the XOR2 of the epoch
       compare, within the slew limit by the estimate and at 1.025 ns
       against 1.0 ns once routed, and the late change failed the sign-off
       electrical check.
     - serious
     - After the usual repair, the new nets are repaired again with a 30%
       margin on slew and capacitance, with every base net held.
     - run r18: the flow's routed limit report is empty, and the ECO
       sign-off run on the fixed flow
   * - G11
     - Timing-driven global placement buffers 24 inputs (20 flash response
       data bits, ``flash_rsp_error``, two crossbar write data bits and
       ``rst_n``) with one cell beside their far flops, and the port
       buffering leaves an input whose only load is a buffer alone. The pin then drives up to 0.18 pF
       of wire, which the hand-off timing model lumps into its pin: the model
       of ``flash_rsp_data[14]`` read 91 ps off the routed setup slack at ss.
       The view check compared one bit of each interface and failed only on
       ``flash_rsp_data[0]`` (36 ps).
     - serious
     - After the clock tree is built, a buffer that an input drives alone
       more than 50 um from the pin is removed and the input's buffer goes at
       its pin (``flow/cts.tcl``). The view check compares every port.
     - run r19: on views built from the working tree of 17a538b, every
       model arc within 11 ps of the routed block at all three corners in
       both revisions, and ``make check-views-fails`` fails on a spoiled arc
       of a port that has no line of its own. Run r20: the same in ``make
       signoff`` for both revisions, 115 of 115 items each
   * - G12
     - The ECO patch names base nets by their driver and took any base net
       whose driver name and cell family the routed base still had. Repair
       on the r19 base kept the inverter ``u_walker._10536_`` and its output
       net but fed it the inverted copy of its input, so the net carried the
       complement, and the patch gave ``small_epoch`` the wrong next state.
     - serious
     - A base net is taken only where the routed base's driver of that name
       gives the same function, by simulation of the routed netlist with the
       same register and port values.
     - run r19: the sign-off equiv check and ``make eco-netlist-check`` both
       failed on ``u_dispatch.small_epoch`` with the old patch and the
       netlist check passes with the new one. Run r20: the late change's
       equiv check and netlist check pass in ``make signoff``

The review found no fault in the enables of the other groups, in reset
(every enable is held low through a reset flop), brownout, scan, the
crossings or the enables from port inputs. The power figures add up. Their
tree term scales pin load only and is an upper figure, so the plan now counts
7 to 9 mW from the tree instead of 9.2 mW.

The review did not read the r09 timing, power and clock tree reports, so G5
and G6 are bounds from Liberty figures and not slacks. It did not read the
locked testbench or the mutant draw. It did not check shift-mode hold between
chain neighbours on gated and free-running branches, the ``scan_en``
transition into capture, how the tree builder balances the gated branches
(insertion delay, port-register skew, the area and IR drop of the buffers
below the copies), or whether the late-change patch still applies to the 1.1
RTL.

Floorplan of release 1.2
------------------------

The floorplan and clock plan of release 1.2 (the specification's Floorplan
and Clocking sections) were reviewed by a reviewer who had no part in them,
given the requirements, the specification and the flow scripts, with trials
t7 and t8 (runs/r23) to measure. P1 to P9 are its findings. The late change
was not rebuilt, and its patch was replayed on t7 only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Insertion over the limit: t8 reaches 3.700 ns at ss routed and
       4.125 ns at global route, t7 3.467 ns, for the same plan. The trunk to
       the slave's driver takes 1.14 ns over 1,309 um and the tree under it
       1.89 ns, against 0.65 and 1.2 ns in the plan's estimate.
     - serious
     - The drivers went again: over three placement draws the tree without
       them was shorter in each (3.73 against 4.10 ns at global route on
       average), and the flow takes the third draw. t15: 3.237 ns at ss by
       the own clock report. The tree moves by up to 1.0 ns with small
       changes before it, so the margin rests on a draw (Clock structure).
       On the frozen outline of 1.3 the same flow gave 3.929 ns, and the
       tree stage now builds fifteen trees over leaf slew aims and keeps the
       earliest, with the wider clock rule above the leaf nets: 3.456 ns in
       r33, still a draw.
     - runs r23 (trials v0 to v13, t7 to t17, three draws each way) and r31;
       ``make goal-insertion`` and ``make clock-report`` in ``make signoff``
   * - P2
     - The next step builds the trees only under the drivers, whose subtrees
       take 0.93 to 1.89 ns, at 183 to 2,677 um from the pin. Without
       balancing, branch arrivals spread by about 1.5 ns, on every port
       budget and on key store to engine and slave to dispatch.
     - moderate
     - A trunk built by the flow with each branch delayed to end with the
       latest balanced the drivers within 0.11 ns, at 5.13 ns. The drivers
       and the trunk are not used (P1).
     - run r23, trial k
   * - P3
     - All three routing goals fail in t7: wire 7.419 m, busiest met4 bin
       107.0% at (1310, 1311), 12,551 edges over capacity (17,211 in t8).
       The sealer's two boxes lay 1,290 um apart, with 292 loads between
       them at about 1.8 mm.
     - serious
     - The sealer keeps one strip and a thin box at the flash pins. t10:
       7.354 m, 98.9%, 13,797 edges, still over the goals.
     - run r23; ``make goal-route-use`` and ``make goal-congestion`` in
       ``make signoff``
   * - P4
     - The scan stitch took ``u_ahb_regs.h_wdata[14]`` and ``[13]`` as chain
       ends and moved them 395 and 234 um off their pins (t7).
     - moderate
     - Chain ends are taken among registers that are no port's own, and
       chain 7's scan pins stand with the AHB pins.
     - ``make port-registers`` on t10: no port over 100 um (run r23)
   * - P5
     - The late change's ``small_epoch`` takes ``spare_dispatch_29``, whose
       leaf holds only four spare flops, so the ECO moves it to another leaf
       112 um away, against the frozen tree's rule as release 1.1 kept it.
       18 of the 36 leaves with spares hold nothing else.
     - moderate
     - Open. The dispatch island is to be centred on dispatch's
       free-running flops, or spare flops put on the nearest unit register's
       leaf before the tree.
     - the late change's rebuild on the 1.2 base (``make eco-final``, r24
       and r26): ``small_epoch`` takes ``spare_dispatch_28`` and stays on its
       leaf, so no flop moves and the sign-off frozen check passes. That leaf
       clocks spare flops only (P12). ``make spare-leaves`` on r26's final
       layouts: 12 of the 38 leaves with spare flops hold spare flops only in
       the base, 11 in the late change (runs/spare_leaves_r26.txt), so the
       weakness stays open for other changes
   * - P6
     - Repair upsized six spare flops to sdfrtp_2, which the ECO, searching
       for sdfrtp_1, does not see.
     - minor
     - The ECO takes the nearest spare flop of the scan twin's own drive, and
       where none is left the nearest of the same function at another drive.
       Where twins are left, as in r26, it takes the same spares as before.
     - ``make eco-spare-drive`` in the late change's own checks: the patch
       stage on r26's base database with all 53 sdfrtp_1 spares hidden takes
       two sdfrtp_2 spares; the stage as r26 ran it stops there with no
       spare sdfrtp_1 left. Run on r26's build after r26; the recorded run
       r26 did not hold this check
   * - P7
     - Macro clock pins hung from other units' drivers (L0 on the slave's,
       D0 on the sealer's); the walker's second box held only D2's clock pin.
     - minor
     - Each unit's sinks hang from its own boxes' drivers, and the walker has
       one box.
     - run r23, t10
   * - P8
     - At ff the crossbar input registers at the pins are clocked up to
       0.093 ns after the mean arrival, and t7 had 424 hold violators before
       repair at the clock tree stage.
     - minor
     - Hold repair pads them; t10 routed holds +0.076 ns.
     - run r23 (router's extraction); the sign-off timing, not yet run
   * - P9
     - The plan's clock estimate added to 2.7 ns and was written 2.9 ns, the
       node cache's drivers lie 2,460 to 2,680 um from the pin, not 2,400,
       765 port registers sit at the AXI pins, not 790, and the trial record
       was missing.
     - minor
     - Corrected; runs/r23 records the trials.
     - run r23

P10 was found when the late change was built on trial t12 and P11 by the
sign-off checks of the trials (runs/r23).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P10
     - The late change's path from the sealer's ``epoch_q`` through its gates
       in dispatch to the engine's ``round_next`` fails setup by 0.575 ns on
       the t12 base, since the sealer's strip lies about 1,000 um from
       dispatch and the engine (release 1.1: +1.256 ns).
     - serious
     - The late change's setup repair aims 1.0 ns past zero on the placement
       estimate, since it met the path there and missed by 0.30 ns routed on
       the t15 base. t15: +0.233 ns routed, t16: +0.353 ns, 67 and 71 cells.
       Moving ``epoch_q`` into the engine's region, or the sealer's strip
       above dispatch, made the path worse (t13, t14).
     - run r23 (``make eco-final`` on t12 to t16, router's extraction). On
       the t22 base the late change read -0.239 ns in the kit's extraction
       after its routes, and the stage after its detailed route repairs
       setup where it fails: +0.215 ns in that extraction
   * - P11
     - The sign-off electrical check on t11 found 106 pins over the 1 ns slew
       limit at ss, left by the last global route and the antenna buffers,
       and ``rst_n`` and ``hresetn`` on logic without a buffer, since repair
       had folded their pin buffer into the one that buffer_ports had placed.
     - serious
     - The limits are repaired again after the last routes with a 25% margin,
       and a buffered test or reset input keeps its buffer. t16: 2 pins over,
       the buffers of constant outputs 820 um from their pins, now moved to
       the pins after the tree (t17). t17 still had 6 pins over, which the
       flow's own extraction read under the limit, so a last stage repairs
       the routed layout on the kit's extraction rules and cut resistances
       (t22: none over).
     - run r23, the sign-off electrical check on t11, t12, t15 to t19, t21
       and t22 and in the whole sign-off run of the base on t16

The review found every region large enough (the walker fullest at 41% with
the buffers of repair, against the target of 0.60), 912 port registers fixed
within 67 um of their pins, chains of 2,542 or 2,543 registers with hold in
shift mode at +0.099 ns at ff in t7, and the late change's ``nb_epoch_q`` on
a spare 41 um from its logic with a leaf of 13 engine registers.

P12 was found in r26's final layouts by ``make spare-leaves`` after r26,
and P13 by the hand-off view check of r24 and r26.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P12
     - The ECO keeps a spare's leaf when the leaf clocks registers of the new
       flop's unit, but it counts them after the spare has taken the new
       flop's name, so the new flop itself counts. ``small_epoch`` thus stays
       on ``clknet_leaf_836_clk``, which in the base clocks three spare flops
       and nothing else, against the rule that the specification's Late
       change section states. The leaf is free-running, so the late
       change's function and the frozen tree hold. On the 1.3 base (r33) it
       stays on ``clknet_leaf_802_clk`` beside ``nb_epoch_q``, a leaf of
       three engine registers and two spares, with no dispatch register.
     - minor
     - Open. The count is to leave the spare out. With that alone the ECO
       would move ``small_epoch`` to the nearest dispatch register's leaf,
       against the frozen tree's rule (P5), so both wait for spare flops on
       unit registers' leaves in the next layout.
     - ``make spare-leaves`` on r26's layouts (runs/spare_leaves_r26.txt)
       and r26's ``eco_registers.txt``, which counts ``small_epoch`` as the
       leaf's one dispatch register; the same in r33's
   * - P13
     - The slow timing model's hold arc of ``ahb_htrans[1]`` gives 29.4 ps
       less slack than the routed block, against the views' 20 ps bound, in
       both revisions. The layout tool's timer, which writes the model, counts
       the inputs of a gate that carry one signal as switching together and
       so speeds the early edge; the AHB decoder takes that input into
       ``u_ahb_regs._099_`` and its neighbours on two pins, through
       ``_094_`` and its inverter ``_095_`` (30.2 ps on ``_099_`` alone).
       The static timer of the check and of the chip times the inputs one by
       one.
     - moderate
     - The models are written with the inputs timed one by one, as the
       static timer reads them (the layout tool's hook). The layout is
       unchanged.
     - r27 (the model written both ways on r26's base), r28: the view check
       and its six bad-view cases on r26's layouts of both revisions with
       the models written so
