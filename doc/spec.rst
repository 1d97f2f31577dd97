Celadonite-MIE specification
============================

Celadonite-MIE is the DRAM integrity engine of an automotive secure gateway
SoC. It sits between the crossbar and the DRAM controller and keeps 64 MiB of
external DRAM safe from replay and rollback, including across loss of power.
Every 64-byte line carries a 64-bit AES-CMAC tag over its data, its address
and its counter. The counters live in an arity-8 tree of counter blocks in
DRAM. The root is held on chip and sealed to a replay-protected flash record.

The block is built flat in sky130 (sky130_fd_sc_hd with eight sky130 SRAM
macros) for 78 MHz at the slow corner. What is seen at its ports and
registers, including every byte format, is given in the interface note. This
note gives the design behind it, its floorplan and clocking, and the sizes and
margins we derive.

The names below are fixed, because the sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - top module and sign-off level
     - ``mie``
   * - late-change sign-off level
     - ``mie_eco``
   * - core clock and reset
     - ``clk`` (12.82 ns), ``rst_n``
   * - fabric clock and reset
     - ``hclk`` (20.0 ns), ``hresetn``
   * - modes
     - ``func``, ``shift`` (both clocks at 40.0 ns)
   * - sizing parameter
     - ``ENGINES`` (1 to 3, planned 2, set to 1)
   * - bench figures
     - ``cycles_per_line`` (workload run), ``verdict_cycles`` (uncontended
       runs)

The tree
--------

64 MiB is 2\ :sup:`20` lines. A counter block holds a 64-bit major and eight
8-bit minors, and a line's counter is its leaf's major with the line's minor.
With eight lines a leaf there are 2\ :sup:`17` leaves. The levels above hold
16,384, 2,048, 256, 32 and 4 blocks, and the root block (four of its minors
used) is kept in flops. That makes six levels in DRAM and 149,796 blocks, so
a block needs an 18-bit index across the tree. Inside the RTL we name a block
by its level and its index in the level, 20 bits in all.

The DRAM holds three regions, each at a base register:

- data, 64 MiB, the lines as written,
- line tags, 8 bytes a line (8 MiB), each written as one strobed beat,
- nodes, 32 bytes a block (the counter block, its 64-bit tag and 64 reserved
  bits), 4,793,472 bytes.

Tags
~~~~

A line tag is the CMAC over five blocks, the four data beats and then the
line's counter block, which also holds the domain, the generation and the
line index. A node tag is the CMAC over the node's counter block and then a
block of the domain, the generation, the level, the index and the parent's
counter for the node. A record tag covers the root block and then the
monotonic value and the generation. Every message is whole blocks, so only
subkey SK1 is used and SK2 is not stored.

We put the counter last for two reasons. A write's chain can start on its
first data beat, before its counter is known, which is what keeps the write
verdict inside 59 cycles (design review R1). Re-signing a line under a new
counter can reuse the data part of the chain, so it costs one block more
rather than a second line.

Generation is the monotonic value at the last format. It is in every tag, so
nothing from an earlier tree verifies after a format.

The AES round and key expansion follow "Implementing AES and Serpent Ciphers
in New Generation of Low-Cost FPGA Devices" (section 2.1), and the engine is
the iterative one-round loop of its section 3.4.

Lazy initialization
~~~~~~~~~~~~~~~~~~~

A counter of major 0 and minor 0 means never written. A line with that
counter reads as zeros without a DRAM read, and a child block with that
counter in its parent is all zeros without a fetch or a check. A new part
therefore needs no pass over DRAM: a format commits a zero root and the tree
grows as it is written. The first increment of a block in a session sets its
major to {S, 32'h0}, and S is at least 1 (no commit value is 0 until the
32-bit value space is used up, see Open items), so no block that has been
incremented returns to (0, 0).

Counters and the session rule
-----------------------------

A write increments its line's minor. Writing a dirty block back to DRAM
increments the block's minor in its parent, and writing a level-5 block back
increments the root. An increment takes the overflow path when the minor is
255 (a wrap). On the overflow path major[31:0] goes up by one, all eight
minors are cleared and the written minor becomes 1. The other seven lines of
the leaf, or the seven sibling blocks of an interior block, are queued for
re-signing under the new major with minor 0.

Counters must not repeat across an unsealed reset. After power is lost
without a seal, restore loads the last record, whose counters may be older
than values already used and written to DRAM. Without a further rule, new
writes would take those values again, and a line replayed from before the
reset would verify. We add the session rule:

- S is the monotonic value of the record committed when the root was last
  opened. Restore commits a new record with monotonic value + 1 before it
  opens the root, and format commits one too, so S is new in every session.
- An increment of a block whose major[63:32] is not S takes the overflow
  path, with the major set to {S, 32'h0}.
- The rule holds for line writes, for the parent minors of write-backs and
  for the root. It takes precedence over a wrap, and the written minor
  becomes 1 on both paths.

The pipeline model was written with minor 0 for the written line after a
plain wrap. Either value is fresh, because the major is new, and we keep 1 on
both paths so that the overflow path has one form.

Every increment in a session therefore leaves that session's S in the block's
upper major, and the monotonic value of the flash record never repeats, so no
counter value of an earlier session is taken again. The cost is one overflow
for each block on its first increment in a session, which re-signs its seven
siblings.

End of the majors
~~~~~~~~~~~~~~~~~

The rule needs major[63:32] to stay at S for the whole session. A plain wrap
therefore adds one to major[31:0] alone and never carries into major[63:32].
A carry would move the block to {S + 1, 32'h0}, and its next increment would
take the session rule back to {S, 32'h0}, a counter already used. A block
has 2\ :sup:`32` majors in a session, and we stop it before the last one is
used up:

- Leaves. A line write whose increment needs a wrap while its leaf's major is
  {S, 32'hFFFF_FFFF} is refused. It gets SLVERR and changes nothing, like a
  write with a partial strobe. The other lines of the leaf are written as
  long as their minors are below 255.
- Blocks above the leaves. Their minors move on child write-backs, and a
  write-back cannot be refused without stranding a dirty block. A line write
  is therefore refused while any block on its path above the leaf (levels 1
  to 5 and the root) has a major of at least {S, 32'hFFFF_FFFC}.
- The increment stage never applies a wrap at major[31:0] all ones. A line
  write is refused there. A parent increment is held, every later line write
  is refused and the walker stops until reset, because a child signed under a
  parent counter already used would let its older copy verify. The rule
  above keeps this case from being reached unless about 505 or more flush
  writes through one block on its last majors fail in one session (see the
  margin below).

The leaf check sits at the increment stage, on the forwarded counter, and
turns the write into a refused one as it leaves the pipeline. The block
written back is the one read, so the forward still holds. The counter unit
looks up only the leaf, so the path check sits in the walker, which sees
every block above the leaves that could reach its last majors: a block is
installed by a fill and moved only by a parent increment, and both pass
through the walker. The walker keeps two such blocks (level and index), set
when one is installed with such a major or incremented to it, and compares
the root directly. A third block refuses every line write. A line write is
checked against them as it issues to the lookup pipeline, where a write with
a partial strobe is turned into a refusal, so the check costs no cycle. The
list is cleared by a core reset, restore and format.

The margin is derived as follows:

- From the increment that brings a block to major[31:0] = 2\ :sup:`32` - 4,
  the block takes 3 x 255 + 254 = 1,019 more increments before one would
  need a wrap at all ones. Each of the three later wraps needs 255
  increments of one minor, and at the last major 254 bring a minor to 255.
- Once writes below a block B are refused, every write-back into B comes
  from a child that is dirty. A write-back cleans the block it writes, and a
  block below B becomes dirty again only through a write-back of one of its
  own children, or when a flush write on its path fails and the walker marks
  that path dirty again (see Snapshot). Counting down the levels, the
  write-backs into B are at most the blocks below B that were dirty when the
  refusals began, plus one for each failed flush write through B.
- Dirty blocks are held only in the node cache, 512 blocks, B among them
  unless B is the root. One line write can be past its check when the
  refusals begin, because only one accepted write is in the pipeline, and
  one more for the root, whose register follows its increment by two cycles.
  The walker runs one write-back at a time, and the one that reached the
  limit is already counted.
- So at most 512 + 2 = 514 increments can still reach B, against 1,019,
  while at most 505 flush writes through B fail in the session. The
  design does not bound failed flush writes, which the DRAM decides.
- A block installed with such a major has no cached descendants, and the
  write whose miss installed it is checked again after the fill, so nothing
  can increment it in the session.

The condition ends with the session. S changes only at restore or format,
which follow a core reset. In the new session every block's major[63:32]
differs from S, so its next increment takes the session rule to
{S, 32'h0}. ``STATUS.counter_limit`` tells software that some writes are
refused. It is set by a refused leaf write, a block or root found on its
last majors, or a held parent increment, and cleared with the list.

Re-signing
~~~~~~~~~~

A re-sign checks a sibling under its saved old counter and signs it under the
new one. The four data blocks are chained once. Dispatch keeps the block-3
ciphertext and runs the two final blocks from it as two jobs of one block,
so a line costs 44 + 11 + 11 = 66 engine cycles and a block 22 + 11 = 33.

- A sibling whose saved old counter is (0, 0) was never written. It is not
  fetched or checked, and a zero line (or a zero block) is written signed
  under the new counter, because the new counter is no longer (0, 0).
- A sibling that fails its check is reported and not re-signed, so a tampered
  line is never laundered by a new tag.
- The counter unit keeps the old block and has its own line buffer for
  re-signs, so a re-sign never waits for a buffer that accesses hold
  (design review R9).
- The re-sign queue holds two overflowed blocks. A write waits at issue while
  the queue is full, or while the log FIFO holds more than one record,
  because its result may need both.
- A sibling block is re-signed from its DRAM copy whether or not it is
  cached.

Ordering
--------

The block keeps one order, the order in which the slave accepted the
accesses.

- Accesses take their counters in acceptance order. A read takes its counter
  at its lookup. A write takes its incremented counter only after its last
  beat has been checked (full strobes, ``WLAST`` on beat 3), so a refused write
  changes no counter (design review R7).
- The DRAM commands of the accesses to one line are issued in the order the
  accesses took their counters. Inside the core a dependency matrix over nine
  entries (four write buffers, four read buffers and the re-sign line) holds
  each line's commands until the master reports every command of the older
  entries for that line at its pins, a read as its AR is loaded and a write
  as its last W beat is loaded. In the master a command waits while its range
  overlaps an outstanding write, or for a write an outstanding read, and
  commands of different lines may pass each other.
- A re-sign is ordered behind every access to its lines accepted before it.
  Later accesses to a block under re-sign wait before they take a counter,
  until the re-sign ends.
- Responses leave in acceptance order, B in AW order and R in AR order.
  A write's B is given once the DRAM has answered its line write, and no
  earlier than the cycle in which its tag beat is loaded into the DRAM port's
  W register. It is OKAY even if the DRAM answered with an error,
  which is reported by the DRAM error event instead. The line write's
  response is awaited because the master reads the line from the write
  buffer, which B frees.

A write's chain starts on its first W beat, before its counter is committed.
The counter block goes in as the fifth block once the counter is committed.
If the leaf misses, the line job can be cancelled and restarted from the
write buffer after the fill.

The counter loop
~~~~~~~~~~~~~~~~

Writes to one counter block back to back must see each other's increments.
The increment stage takes its input from a forward mux that picks the
youngest matching update among all updates in flight up to the SRAM
write-back, and its own last output first (design review R2). The SRAM
write-back has priority on port 0. This is the second single-cycle loop of
the design.

The depth of the forward follows from where each word is read:

- The data word is read two stages before the increment, so the counter
  forward covers the last two increment outputs, the write-back stage and
  the history register behind it.
- The tag word, with the dirty bit, is read two stages earlier still, so the
  dirty-bit forward covers the last four outputs. With three, a write can log
  a block twice, or miss logging it after a flush (model counterexample M3).
- A forward source must age by outputs, never by cycles, or a stall could
  drop it. Nothing stalls between the tag read and the write-back, so here
  the two are the same and the sources are fixed stages.

Only one accepted write is in the pipeline at a time, and an access to a leaf
that has a write in flight waits at issue until that write has been written
back. The forward thus serves the walker's parent increments and flush cleans
and the accesses behind them. A leaf miss discards the younger accesses in the
pipeline, which issue again after the fill, and stalls every later access
until the fill ends. The counter unit holds four accepted accesses.

Fills, evictions and child-count changes write the cache through the walker's
own port, and only while the walker holds the lookup pipeline empty. Every
forward source is an access that was in the pipeline together with the one it
feeds, so no source can outlive a fill or eviction of its address. This meets
the model rule that a fill or eviction must clear the forward entries for the
address it reuses. The rule was reasoned, because the pipeline model has no
fills.

Node cache
----------

The cache holds 512 counter blocks in two ways of 256 sets. The data sits in
four 512x32 macros (one 128-bit block at address {way, set}), and the tags in
two 256x32 macros, T0 for way 0 and T1 for way 1. A tag word holds the valid
and dirty bits, the level, the index and the count of cached children. One LRU
bit a set is kept in flops.

The cache is inclusive. A block is cached only while its parent is cached,
and the root is always on chip, so a dirty victim always finds its parent and
the parent's minor is incremented as the victim is written back.

- Set ranges by level group. Levels 0 and 1 use sets 0 to 127, levels 2 and 3
  sets 128 to 191, levels 4 and 5 sets 192 to 255, each indexed by a hash of
  level and index. For levels 0 and 1 the hash is index[6:0] ^ index[13:7] ^
  index[16:14], and levels 2 to 5 use a 6-bit fold of the index. Odd levels
  XOR the result with 0x5a (levels 0 and 1) or 0x2d (the 64-set groups). A path from a leaf to the root puts at most two blocks in
  any set, so a fill never meets a set whose two ways both hold its own path.
- A block with cached children is never a victim, and an ancestor of the
  block being filled is never evicted.
- When both ways of the set are pinned by children, the LRU way's cached
  descendants are written back and evicted deepest first, and then the way
  itself. The walker keeps no stack. It descends from the victim to a cached
  block with no cached children, writes it back if dirty, evicts it and
  examines the set again. Each step removes a block, so the cascade ends.
  None of those descendants can be an ancestor of the block being filled,
  because the way itself is not one.
- After a core reset and on every cache clear (restore and format) the
  walker sweeps all 256 tag sets, which takes 256 cycles.

Lookup pipeline
~~~~~~~~~~~~~~~

A counter lookup runs tag read, tag register, compare and data read, data
register, increment. Every macro output is registered before any logic other
than one 2:1 mux. The macro's read data is valid only in the cycle after the
access. Only port 0 of each macro is used (read and write). Port 1 is tied
off with its clock held high, its chip select high, its address at zero and
its output open, because its word-line enable is the inverted clock ANDed
with a chip-select flop, and a high clock keeps that flop from loading.

Tree walker
~~~~~~~~~~~

On a leaf miss the walker climbs to the first cached ancestor, or the root,
and fills top-down. A fill fetches the node (two beats), checks its tag under
the parent's counter and installs it. A child whose counter in its parent is
(0, 0) is installed as zeros without a fetch. A failed check reports the node,
fails the access with SLVERR and installs nothing. The walker runs one node
job at a time.

Dispatch gives the engines first to L for the key store, then to node and
record-tag jobs, then to re-signs, and then to reads and writes in turn. A
write still waiting for its counter gives way and later restarts from its
buffer.

The errors are handled as follows:

- A DRAM read error fails the access with SLVERR and raises the DRAM error
  event.
- A DRAM write error on a line or its tag raises the DRAM error event. The
  line is not marked otherwise, so it fails its next read until rewritten.
- A failed node check raises the integrity event with the node, fails the
  access and installs nothing.
- A line that fails its check under the old counter during a re-sign raises
  the integrity event and keeps its old tag.
- A DRAM write error during a flush ends that flush with an error to the
  sealer. The clean step has already cleared the dirty bits of the record's
  path, so once every write of the path has its response the walker walks the
  path again and marks its cached blocks dirty.

Snapshot
--------

The sealer appends a record (level, index) to the active log bank each time a
cached block goes from clean to dirty through traffic. The two log banks are
two 512x32 macros, one per epoch, 512 records each. A snapshot starts on the
interval timer, a full bank, a command or a brownout, and at most one waits
while another runs. It has three phases:

#. Boundary. The active bank swaps and the epoch bit flips.
#. Flush. Every record of the closed bank is written back with its path up
   to level 5, bottom-up, and the level-5 write-back updates the root. These
   parent updates are not logged, so a flush never refills the bank it is
   draining.
#. Commit. Once every flush write has returned OKAY, the record tag is
   computed and the root, the next monotonic value and the tag go to flash.
   The sealer then waits for the flash response.

The record is latched when the commit starts. A flash error or a time-out
aborts the commit and raises the interrupt, and the previous record stays
valid. After a failure the next value is one above the value the flash
reported, if it reported one, so a value is sent again only when the flash
has shown that it did not store it. With the controller answering in order, a
late response can then never be taken for the answer to the packet in
flight. After a time-out the sealer reads the record back, and the commit is
complete if the record read equals the one sent. The exchange, the time-out and the value rules are given in the
interface note (section Flash port).

A failed snapshot requests the next one at once, so the commit is retried
until it completes. If a flush write fails, the snapshot ends without a
commit and the closed bank keeps its records. The next
snapshot flushes that bank again from its first record before it takes a new
boundary, and the path of the failed write, marked dirty again, is written
before any commit covers it. A bank whose flush completed is freed even if its commit fails,
because its blocks are clean and the next commit covers them.

The walker passes log records to the sealer through a FIFO of four. While both
banks are busy, the FIFO fills and holds two records until the banks swap
after the commit, so every write waits at issue, a write to a block that is
already dirty included. An eviction that must log its parent while the FIFO
holds two records and the active bank is full gives the walker up to the
flush while a flush record is offered, its miss starting again from the
climb, and otherwise waits in the write-back until the banks swap. In that
state an idle walker takes an offered flush record before a
pending miss. Eviction
write-backs are logged, because they dirty the parent, and flush write-backs
are not.

Base revision hold. While a commit is in flight the walker holds every
node-MAC job (check or sign) that dispatch takes after the record tag, in
dispatch and at each engine's load select. The hold rises in the cycle in
which the record tag job enters dispatch's small-job slot, which node jobs
share, and lasts through the record tag job, the flash write, a time-out and
the read-back of a snapshot or seal commit. A node job already in the slot
when the commit starts finishes first, and no other node job enters while the
record tag waits, so the hold never parks a job ahead of the record tag. Restore and
format commit with the root closed and raise no hold.

Late change. Only jobs whose log record is in the new epoch are held, so
fills and their checks run during a commit. This is safe because the flush
has cleaned every record of the closed bank before the commit starts, so no
job of the old epoch is left to change the root being committed. The change
is about 60 gates and two flops in dispatch and in the engines' load select.
The load select's control comes from a flop computed one cycle early, so the
change sits in front of that flop and off the engine loop.

Brownout
--------

``brownout_warn`` is synchronized and held until reset. One cycle after it is
seen the sealer stops new AWs and keeps W open, so every accepted write ends
normally. A snapshot, restore or format in progress finishes first. With a
valid root the sealer then waits until no accepted write or queued re-sign is
left (a write until its B, which follows its tag beat onto the DRAM port, and
a re-sign until its last tag write is on the port). If the active bank fills
during this wait, the sealer swaps and flushes it and then waits again,
because a write waits at issue while the walker's log FIFO holds two records.
It then closes writes and lets AWs in again, so a later write gets SLVERR
instead of stalling the crossbar. It then flushes and swaps the banks until
the active bank is empty, because evictions by reads can still log records,
and commits. A failed seal commit is retried at once. Reads go on throughout.

The last check for an empty bank waits until the walker is idle with no miss
pending, the walker's log FIFO is empty and every node write has its DRAM
response. An eviction started by a read logs its parent only when the parent's
increment returns, and its DRAM write lands after that, so a check that did
not wait could commit a root without the parent's record and let the write
land after ``sealed``. On the RTL without the wait, the formal check of the
seal record finds the counter unit taking a read eviction's logged parent
increment in the cycle in which the flush loop finds the active bank empty.
The commit then copies the root in the next cycle, before that increment's
result, its log record and the evicted block's node write. Once the check
passes, no cached block is dirty, because every block dirtied since the last
flush has a record and every record has been flushed. Evictions after the
check therefore write nothing, and read misses need no hold during the seal.
The drain before writes close also waits for node writes to be answered. It
cannot stall on them, because the DRAM answers every write.

No commit is made before the root is valid. A warning during power-up closes
writes and sets ``sealed`` at once without touching the flash, and key load,
restore and format are refused afterwards.

Restore and format
------------------

After reset and key load, restore reads the last record from flash, checks
its tag on an engine and loads the root and the generation. It then commits
the same root with the next monotonic value and opens the root, and that
value becomes the session value S. Until the root is valid every AXI transfer
gets SLVERR without a DRAM access, while AHB works throughout. A failed
restore leaves the block closed, and restore or format can be issued again.
Format starts
a new generation with a zero root, clears the cache and commits it, and the
value committed is both the generation and S. It can be locked off by a
command until reset.

The sealer keeps S and the value for the next commit to itself. Snapshot and
seal commits move the next value but leave S alone, because the session rule
must compare majors against one fixed value for the whole session. The
``MONOTONIC`` register shows the value last read from the flash or committed
to it.

The flash port leads to the SoC's secure flash controller, which keeps the
record in replay-protected storage and enforces the monotonic value. Without
it, an old flash image restored together with an old DRAM image would pass
the record check.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. No port accepts a transfer while the logic
behind it is in reset.

A core reset loses the key, the root and every unsealed change, and abandons
whatever is outstanding at the DRAM and the flash, so both controllers' ports
must be reset with the core. The AHB side keeps running and answers ERROR
until it has seen the core released. A fabric reset touches only the AHB
slave, the fabric half of the crossing and the interrupt synchronizer. The
core and its registers carry on.

The crossing needs no minimum reset length of its own. The core-ready flag
sent to ``hclk`` is low in core reset and stays low after it until the core
has seen the request low, which is at least three ``clk`` cycles. After a
fabric reset the fabric side waits for four ``hclk`` cycles of acknowledge
low before its first request, so a late acknowledge of an access cut by the
reset passes before it. The synchronizers reset to safe values (request and
acknowledge high, core-ready and interrupt low), and the request and
acknowledge data flops have no reset.

We still give each reset a minimum of five cycles of the slower clock,
100 ns, so that both synchronizer passes of the crossing finish while the
reset is held and every access in flight has its outcome before the reset
ends. The interface note (section Resets) gives the figures and the outcome
of an access around each reset.

Throughput and latency
----------------------

Engine time
~~~~~~~~~~~

An engine takes 11 cycles a block (one load cycle and ten rounds), because
CMAC chains each block on the one before. A line is five blocks, 55 engine
cycles, so two engines give one line every 27.5 cycles against the goal of
28. Dispatch loads a job's first block in the cycle after the previous job's
last round, so there is no bubble. At 28 cycles a line the two engines have
56 engine cycles a line, one more than a line needs. The block is built with
one engine (see Microarchitecture), which gives one line every 55 cycles
against the scaled goal of 56.

``cycles_per_line`` is measured on counter hits in a steady-state window with
no snapshot and no minor wrap. Re-signs and flushes use the same engines, so
we budget them here. A second run includes both and reports its rate.

.. list-table:: Engine time of the background work
   :header-rows: 1
   :widths: 40 20 40

   * - Work
     - Engine cycles
     - Worst rate
   * - re-sign of a line
     - 66
     - 7 lines per overflow, one overflow per 255 writes of a line, so
       7 x 66 / 255 = 1.81 per written line
   * - re-sign of a block
     - 33
     - once per 255 write-backs of a block, negligible
   * - flush of a block
     - 22
     - six blocks (leaf to level 5) a record, 132
   * - snapshot, full bank
     - 512 x 132 + 22 = 67,606
     - once per snapshot
   * - session overflows
     - 7 x 66 a leaf, 7 x 33 an interior block
     - once per block a session, outside the steady state

Within 5% of the goal the rate is 29.4 cycles a line, which leaves
2 x 29.4 - 55 = 3.8 engine cycles a line for background work. With the worst
re-sign rate, 3.8 - 1.81 = 1.99 engine cycles a line remain for flushes. A
full-bank snapshot then needs 67,606 / 1.99 = 33,970 lines between
snapshots, which is 999,700 cycles at 29.4 cycles a line.

We therefore set the shortest snapshot interval to 1,000,000 cycles
(12.8 ms), for which the rate stays within 5% of 28 cycles a line in every
counter-hit workload. Without minor wraps the bound would be
67,606 / 3.8 x 29.4 = 523,100 cycles (6.7 ms). Both assume the log bank full
at every snapshot. On counter hits only cached leaves can be logged, so the
real flush load is smaller. A snapshot interval shorter than this is allowed,
at the cost of rate.

Verdict timeline
~~~~~~~~~~~~~~~~

For a write on a counter hit with its first W beat at cycle t and the beats
back to back:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - t
     - W beat 0 handshake at the pin
   * - t + 1
     - beat 0 reaches dispatch and is written into the next-block register
   * - t + 2
     - block 0 loads into the engine state
   * - t + 3
     - W beat 3 handshake, the last beat
   * - t + 4 to t + 6
     - last beat checked, counter incremented and committed
   * - t + 13, t + 24, t + 35
     - blocks 1, 2 and 3 load
   * - t + 46
     - block 4 (the counter block) loads
   * - t + 47 to t + 56
     - rounds 1 to 10 of block 4
   * - t + 57
     - tag beat in the DRAM port's W flop, the write verdict

The verdict is 57 - 3 = 54 cycles after the last beat. The counter is needed
at t + 45 and is ready by about t + 6, so a lookup that waits up to 39 cycles
for a forward or an earlier commit costs nothing. Gaps between W beats shorten
the count from the last beat, and AW after the first W beat cannot lengthen
it, because W is taken only for an accepted AW. A read runs the same chain
from its first DRAM data beat, plus the compare with the stored tag and the R
output flop, so the read verdict is 55 to 56 cycles. Both stay inside 59, with
three cycles of margin at the worst. The bench figure ``verdict_cycles``
measures this.

Port traffic
~~~~~~~~~~~~

At one line every 28 cycles a read moves five beats on ``m_axi_r`` (the line
and its tag) and four on ``s_axi_r``, and a write five on ``m_axi_w`` and four
on ``s_axi_w``. No channel is busier than 5 / 28 = 18%. A full-bank flush adds
512 x 6 node writes of two beats, 6,144 beats spread over the snapshot
interval. The crossbar port holds up to four lines each way, and the DRAM
port four reads and four writes outstanding.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1
   :widths: 13 20 27 8 8 8 8 8

   * - Unit
     - Modules
     - Job
     - Plan (cells)
     - Cells at synthesis
     - Registers
     - Cells placed
     - Area placed (mm2)
   * - CMAC engine (one)
     - ``mie_cmac_engine``, ``mie_aes_round``, ``mie_sbox``
     - One AES-128 round a cycle, 11 cycles a block
     - 6,500 each
     - 7,853
     - 401
     - 8,568
     - 0.057
   * - key store
     - ``mie_key_store``
     - RK0 to RK10 and SK1 in flops, key expansion with 4 S-boxes, L on
       engine 0
     - 4,300
     - 4,291
     - 1,671
     - 5,107
     - 0.065
   * - crossbar slave
     - ``mie_axi_slave``
     - AXI slave, 4 write and 4 read line buffers, in-order responses
     - 6,500
     - 10,054
     - 4,858
     - 13,023
     - 0.185
   * - DRAM master
     - ``mie_axi_master``
     - Reads and writes of lines, tags and nodes, 4 outstanding each way
     - 2,500
     - 7,019
     - 1,813
     - 9,822
     - 0.100
   * - counter unit
     - ``mie_counter``
     - Leaf lookup, increment and forward, overflow, re-sign queue with its
       own buffer
     - 3,200
     - 2,332
     - 834
     - 3,163
     - 0.037
   * - node cache
     - ``mie_node_cache``
     - Two-way set-associative cache in SRAM, LRU, dirty bits, child counts
     - 2,000
     - 2,110
     - 448
     - 3,426
     - 0.031
   * - tree walker
     - ``mie_walker``
     - Climb, fill, evict, re-sign siblings, flush
     - 3,000 with dispatch
     - 16,258
     - 3,996
     - 19,205
     - 0.215
   * - dispatch
     - ``mie_dispatch``
     - Engine arbitration, block staging and feed
     - in the walker's
     - 7,994
     - 2,483
     - 9,648
     - 0.113
   * - root sealer
     - ``mie_sealer``
     - Root block, generation, monotonic value, log, snapshot, seal, restore,
       format, flash port
     - 2,500
     - 3,779
     - 809
     - 5,154
     - 0.051
   * - control
     - ``mie_ahb_regs``, ``mie_reg_cdc``, ``mie_core_regs``,
       ``mie_reset_sync``
     - AHB registers, register crossing, core registers, reset release
     - 1,500
     - 1,568
     - 585
     - 2,016
     - 0.028
   * - top level
     - ``mie``
     - Glue between the units, brownout synchronizer
     -
     - 191
     - 3
     - 623
     - 0.004
   * - wrappers
     - ``mie_sram_512x32``, ``mie_sram_256x32``, ``mie_clock_gate``,
       ``mie_sync``
     - Macros, clock gates, synchronizers, counted in the unit that holds
       them
     -
     -
     -
     -
     -
   * - total
     -
     -
     - 32,000
     - 63,449
     - 17,901
     - 79,755
     - 0.885

The plan's estimate totals 38,500 cells at two engines and 32,000 at one
(about 10,000 flops as scan flops at 26 to 31 um2, and 28,000 gates at about
7 um2). Only the engines scale with ``ENGINES``, at about 6,500 cells each.
We count cells after placement repair and before the clock tree (no taps,
fill or spares), and set ``ENGINES`` to the value whose count comes nearest
38,000. With another count the rate goal scales to 28 x 2 / ``ENGINES`` and
the limits are revised.

The measured columns are from the release layout (r09, 6406567), counted by
``make unit-sizes``. Placed area counts
the scan flops, and a cell that placement inserts is charged to the unit of
the cell that drives it. The eight SRAM macros (2.088 mm2) are not
counted. The trial placements of run r02 (engine count from the placed
cells) gave 78,414 cells at one engine, 96,738 at two and 115,977 at three,
so we set ``ENGINES`` = 1. At one engine the rate goal is 56 cycles a line, which the limits now hold,
and the bench gives 54.65.

The design is twice the plan at synthesis, and placement inserts 17,073
cells (buffers of timing-driven global placement and of repair, and tie
cells), 27% of the synthesized count, against the 15% the plan allowed.
By function:

- Data held in flops. The slave's eight line buffers are 4,096 registers,
  dispatch stages three jobs of four beats (1,536) with their counter blocks
  (384), the key store holds eleven round keys (1,408), and the master keeps
  256 bits of write data in each of its four write slots (1,024).
- Per-access state in the walker. It keeps the counter (major and minor),
  tags and MAC of each of the four write and four read slots, the line of
  each dependency entry, the old and new blocks of the re-sign queue, and a
  128-bit block for each of fill, eviction, write-back, sibling and parent.
  Selecting among these and comparing lines across the nine-entry dependency
  matrix takes 12,000 gates, so the walker and dispatch together
  are 28,853 placed cells against 3,000 planned.
- Read selects. The slave and the master read 128-bit beats out of their
  buffers through AND-OR selects (3,604 and 2,199 select cells at
  synthesis), and repair then buffers the wide fanouts behind them (3,067
  and 2,911 cells inserted).
- The engine is 7,853 cells against 6,500. It has 401 registers, and the
  rest is the round (16 S-boxes, MixColumns and the key add) and the load
  select. The key store, node cache and control are within 6% of the plan
  at synthesis, and the counter unit is 25% under it.

Main interfaces
~~~~~~~~~~~~~~~

- Slave to core. Accepted good accesses pass in acceptance order (write or
  read, buffer, line). Each W beat is reported one cycle after its handshake,
  and the end of a write with whether every strobe was set. The core returns
  one verdict a buffer, in any order, and the slave orders the responses.
  Dispatch and the master read the write buffers directly, and the master
  fills the read buffers.
- Counter unit and node cache. The counter unit looks up the leaf, forwards
  and increments, and writes back on port 0 of the data macros. Misses go to
  the walker.
- Walker and dispatch. The walker fetches, checks and installs nodes, picks
  victims, writes them back, re-signs siblings and runs flushes. Dispatch
  arbitrates the engines among line jobs, re-sign jobs, node check and sign
  jobs, the record tag and L for the key store. It turns beats into AES byte
  order, feeds each engine's next-block register and keeps the block-3
  ciphertext for re-signs.
- Engines. Each takes a block with its chain, last and node flags into its
  next-block register, reads round keys from the key store by round number
  one cycle ahead, and gives one ciphertext after round 10. A waiting
  node-job first block does not load while ``hold_nodes`` is high.
- Key store. A load pulse expands the key in 10 cycles and then asks dispatch
  for L = AES(K, 0) on engine 0 before deriving SK1.
- DRAM master. It takes read and write commands by kind (line, line tag,
  node) and index, forms the addresses from the bases, returns read beats
  with the caller's tag and beat number, and reports one response a write.
- Sealer. It holds the root, takes root updates from level-5 write-backs,
  receives log records from the walker, issues flushes, asks dispatch for the
  record tag, drives the flash port, and raises ``aw_stop``,
  ``writes_closed``, ``hold_nodes``, the epoch bit and the cache clear.
- Control. The AHB slave on ``hclk`` passes each access through the
  four-phase crossing to the core registers on ``clk``, which hold the
  configuration, issue one-cycle commands and collect the events. The
  interrupt level crosses back through two flops.

Engine loop
~~~~~~~~~~~

The engine's state register feeds SubBytes, ShiftRows, MixColumns (bypassed
in round 10), the round-key add and the load-and-chain select, and returns to
itself. The select loads ``next_block ^ RK0 ^ (last ? SK1 : 0) ^ state``. The
next-block register is filled during the previous block, so no buffer mux is
on the loop, and the round key comes from a per-engine register loaded one
cycle ahead. The select's load and hold control comes from a flop.

Protocol models
~~~~~~~~~~~~~~~

We model-check the walker and node cache protocol, and the counter pipeline
that reads and writes the cache state, at the smallest size at which requests
collide, in two Murphi models. The message model (``model/walker_cache.m``)
covers fills, victims, the cascade, write-backs, flushes and re-signs, treats
any message a state does not expect as an error, and checks ownership, data,
order and deadlock. The pipeline model (``model/counter_pipe.m``) follows the
lookup pipeline cycle by cycle with its forward mux and the stalls stated
here, and checks that back-to-back increments to one block are never lost.
Each counterexample becomes a bench test. The design review lists the seven
counterexamples as M1 to M7, with the bench run that covers each.

The models settled these rules, which are written into the sections above:

- the counter forward covers the last two increment outputs and the
  dirty-bit forward the last four, aged by outputs (The counter loop),
- a fill or eviction must not leave a forward entry for the address it
  reuses (The counter loop, reasoned and not checked),
- a flush write-back passes the lookup pipeline and clears the dirty bit at
  the increment stage, so the same forward orders it with traffic,
- a brownout during a snapshot lets that snapshot finish, and only the
  seal's own commit closes the block (Brownout),
- a re-sign whose check under the old counter fails leaves the DRAM copy
  alone (Re-signing).

Their finding on an unsealed reset is under Open items, and the major carry
is settled in End of the majors. The message model leaves out line re-signs,
the MAC itself, the engines, log capacity, flash errors other than a rejected
commit, partial writes and the late change, and the pipeline model leaves out
misses, fills, minor wraps and the re-sign stall.

Floorplan
---------

We harden nothing. The block's 38,000 cells and eight macros time and sign
off flat, both single-cycle loops stay in one timing graph, and the late
change works on one database.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (mm2)
   * - standard cells (estimate)
     -
     - 0.470
   * - tap cells (estimate)
     -
     - 0.060
   * - 512x32 macro, 683.1 x 416.54 um
     - 6
     - 6 x 0.2845 = 1.707
   * - 256x32 macro, 479.78 x 397.5 um
     - 2
     - 2 x 0.1907 = 0.381
   * - total
     -
     - 2.619

At 45% utilization the core needs 2.619 / 0.45 = 5.819 mm2. At 3:2 that is
2,954 x 1,970 um. Rounded to the site grid (0.46 um) and the row height
(2.72 um) the core is 6,424 sites by 724 rows, 2,955.04 x 1,969.28 um, and
utilization is 45.0%. The macros take 36% of the core. The outline joins the
limits at RTL freeze.

The outline is frozen at 3,160.88 x 2,117.12 um (6,691,962 um2), and the
floorplan script takes it as numbers. The core is the box of the rows,
6,827 sites by 770 rows from (10.12, 10.88) to (3,150.54, 2,105.28) um, and
the floorplan check fails on any other die or core. The synthesized cells
came out at about 1.6 times the estimate (see Microarchitecture), so the
first placement of release 1.3 fills the core to 45.4% (r33). The macros
take 32% of the core.

Data flow
~~~~~~~~~

The floorplan of release 1.2 is planned from the data flow of the synthesized
netlist of release 1.1 (``make data-flow``, runs/data_flow_r20.txt). A bit is
a net driven in one unit and read in another, counted once for each reading
unit.

.. list-table:: Traffic between units, both directions (bits)
   :header-rows: 1
   :widths: 40 40 20

   * - Unit
     - Unit
     - Bits
   * - tree walker
     - dispatch
     - 1,080
   * - counter unit
     - node cache
     - 410
   * - DRAM master
     - tree walker
     - 389
   * - counter unit
     - tree walker
     - 379
   * - dispatch
     - root sealer
     - 292
   * - counter unit
     - root sealer
     - 288
   * - node cache
     - tree walker
     - 277
   * - crossbar slave
     - dispatch
     - 267
   * - CMAC engine
     - dispatch
     - 262
   * - CMAC engine
     - key store
     - 260
   * - key store
     - dispatch
     - 258
   * - crossbar slave
     - DRAM master (write data through the top level's zero-line mux, read fill)
     - 275

Only the node cache reaches the data and tag macros (75 bits each), and only
the sealer the log macros (51 each). The crossbar pins meet the slave
(394 bits), the DRAM pins the master (379), the flash port the sealer (70) and
the AHB pins the control registers (82). Of the 18,092 clock sinks, 14,932
flops sit behind the 183 clock gates. The slave (4,890), walker (4,059),
dispatch (2,502), master (1,829) and key store (1,684) hold most of them.

The flow reads west to east. The slave and master hold the two AXI ports at
the north-west and south-west corners. The key store feeds the engine, the
engine and the slave's write buffers feed dispatch, dispatch and the walker
exchange most of all, the walker feeds the counter unit, and the counter unit
works on the node cache, whose macros stand at the east end. The sealer talks
to dispatch, the counter unit and the walker about equally and to its two log
macros at the west end of the macro rows.

Placement
~~~~~~~~~

.. code-block:: text

    north: crossbar pins (x < 780)      | L0 | D0 | D1 |   port-0 edge faces south
    west:  flash, AHB, clk  +-----------+----+----+----+
                            |   slave   |   sealer     |
                            |ctl key eng| disp walker count cache  T0
                            |   master  | master walker     cache  T1
                            +-----------+----+----+----+
    south: DRAM pins (x < 780)          | L1 | D2 | D3 |   port-0 edge faces north

The macros keep their places of release 1.1. The north row (L0, D0, D1,
R0) is flush with the north and east edges with 60 um between macros, the
south row (L1, D2, D3) mirrors it, and T0 and T1 stand at the east end of the
middle band with their pin edges facing each other across the 150 um tag
channel. Port 0 of each macro has its data pins on the edge that faces the
middle band, between 80 and 520 um from the macro's west end, and its
address, select and clock pins on its west side near that edge. Every macro
has a 10 um halo and the channels between macros in a row get a soft
blockage.

Each unit's cells are held to a region of boxes while global placement
spreads them (``unit_regions`` in flow/config.tcl, die coordinates in um).
The few cells of the top level join the region of the unit that they connect
to most. The regions are taken off after global placement, so that repair,
the clock tree and legalization work as before, and the check below holds
the final layout to them.

.. list-table:: Unit regions
   :header-rows: 1
   :widths: 18 42 14 14 12

   * - Unit
     - Boxes (x0 y0 x1 y1, um)
     - Box area (mm2)
     - Cells (um2)
     - Fill
   * - crossbar slave
     - 10 1450 945 2089
     - 0.597
     - 168,654
     - 28%
   * - DRAM master
     - 10 10 945 520, 950 437 1400 650
     - 0.573
     - 72,224
     - 13%
   * - control
     - 10 860 250 1450
     - 0.142
     - 23,228
     - 16%
   * - root sealer
     - 10 450 60 900, 950 1450 2000 1660
     - 0.243
     - 40,692
     - 17%
   * - key store
     - 250 520 600 1450
     - 0.326
     - 61,028
     - 19%
   * - CMAC engine
     - 600 520 945 1450
     - 0.321
     - 53,212
     - 17%
   * - dispatch
     - 950 650 1400 1450
     - 0.360
     - 95,764
     - 27%
   * - tree walker
     - 1400 437 1950 1450
     - 0.557
     - 171,633
     - 31%
   * - counter unit
     - 1950 600 2280 1450
     - 0.281
     - 31,829
     - 11%
   * - node cache
     - 2280 437 2630 1660, 2630 971 3120 1123
     - 0.503
     - 22,238
     - 4%

Cell areas are those of trial t12 after placement repair (runs/r23). The target
density stays 0.60, so each unit packs at that density at the side of its
region that its traffic pulls to, and the rest of a large region is left for
repair, the clock tree and routes. At least 90% of each unit's cell area
must lie in its region in the final layout (``make unit-regions``). The
slave's region lies under the crossbar pins, the master's over the DRAM pins
with a strip above L1 toward dispatch, and the sealer's is the strip under L0
and D0, beside dispatch, the walker and the counter unit, with a thin box at
the flash pins for the flash port. The counter unit and the node cache lie between the data
macros of the two rows, whose pins face each other 1,240 um apart, so the
cache registers reach each macro over about 620 um whatever the
arrangement. ``make unit-picture`` draws the layout with each unit in its own
colour over its region boxes, the macros named (the 1.2 base as routed in
runs/r26, drawn from its final DEF):

.. image:: units.png

Port registers
~~~~~~~~~~~~~~

The first register of every input and the last register of every output lie
within 100 um (Manhattan, pin centre to cell centre) of the pin. A port
register is the first flop past buffers, inverters and load-enable gates (a
multiplexer or and-or gate whose other input is the flop's own output) on an
input, and the flop that drives an output through buffers and inverters.
Before global placement every port register is fixed at the free site nearest
its pin, two sites apart from the next, and freed again after it. The 394
crossbar and 394 DRAM pins span 770 um each, so their 765 registers fill
about a fifth of the rows within 70 um of the edge. Each scan chain starts at
the register of its clock nearest its scan input and ends at the register with
a reset nearest its scan output, moved next to the pin where it lies farther
away. Scan enable, test mode and both resets drive their loads from one
buffer at the pin, and repair builds their trees under it. Ports that meet
no register (ready inputs and valid outputs decided in logic, constants,
unused inputs, the AHB address-phase decode, clocks) are listed with their
reasons in ``unregistered_ports``. ``make port-registers`` checks the final
layout.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Group
     - Pins
     - Side
     - Span
   * - crossbar AXI slave
     - 394
     - north
     - x < 780 um, about 2 um pitch
   * - DRAM AXI master
     - 394
     - south
     - x < 780 um, about 2 um pitch
   * - flash port
     - 70
     - west
     -
   * - AHB-Lite
     - 107
     - west
     - next to ``hclk``
   * - clocks, resets, brownout, test and scan
     - 23
     - west
     - ``clk`` mid-west

Each port has its register next to its pin (Port registers).

Spare groups
~~~~~~~~~~~~

Spare cells for a later change in metal alone stand in every unit's region,
1% of the unit cells in groups of 22: three each of nand2_2 and nor2_2, two
each of a21oi_2, o21ai_2, mux2_2, inv_2, inv_4, buf_2 and buf_4, and two
sdfrtp_1, around a conb_1 that ties the gate inputs low and the flop resets
high. The gates are kept as they are. The flops are clocked from ``clk``, so
the tree gives them a free-running leaf, and the scan stitch puts them in the
chain of their clock. The groups are shared out by cell count and spread on a
grid over each unit's largest box (flow/spares.tcl):

.. list-table:: Spare groups (centres in um, trial t12)
   :header-rows: 1
   :widths: 25 10 65

   * - Unit
     - Groups
     - Centres
   * - crossbar slave
     - 5
     - (166, 1610), (478, 1610), (789, 1610), (166, 1929), (478, 1929)
   * - DRAM master
     - 2
     - (244, 265), (711, 265)
   * - control
     - 1
     - (130, 1155)
   * - root sealer
     - 2
     - (1125, 1555), (1475, 1555)
   * - key store
     - 2
     - (425, 753), (425, 1218)
   * - CMAC engine
     - 4
     - (773, 636), (773, 869), (773, 1101), (773, 1334)
   * - dispatch
     - 3
     - (1175, 783), (1175, 1050), (1175, 1317)
   * - tree walker
     - 6
     - (1538, 606), (1813, 606), (1538, 944), (1813, 944), (1538, 1281), (1813, 1281)
   * - counter unit
     - 1
     - (2115, 1025)
   * - node cache
     - 1
     - (2455, 1049)

The late change's two islands at dispatch and engine 0 stay as they are.

Repair on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs up to global route read the platform's estimates, which miss what
the detailed routes and the antenna diodes add on long nets. A last stage
after detailed routing reads the routed layout as the sign-off does, with the
kit's OpenRCX rules (worst case at ss, best case at ff) and the cut
resistances of its nominal technology LEF, and repairs the limits with a 15%
margin, and setup where it fails, to 0.2 ns, by sizing and buffering on the
failing paths alone. Only new and resized cells move, only their nets are
routed again, antennas are checked and repaired after, and the stage runs at
most two rounds. The clock tree and the other routes stay as they are. The
late change gets the same stage after its own detailed route.

Power
~~~~~

met1 carries the rails, met4 the vertical straps and met5 the horizontal
straps. The met5 straps are the block's supply pins and meet the chip's met5
grid at its pitch and offset. Each macro's power ring connects to met5 over
the macro. Signals use met1 to met4. The static IR drop limit is 3% a rail
(48 mV at 1.60 V) with 4 mW for each macro, as the block's share of the
chip's budget.

Clocking
--------

``clk`` runs everything except the AHB-Lite slave and the fabric half of the
crossing, which run on ``hclk``. The two are asynchronous.

- ``clk`` enters mid-west and ``hclk`` by the AHB pins. Each tree is balanced
  over its flops and the macro clock pins, with insertion of at most 3.5 ns at
  the slow corner, matching the crossbar and DRAM controller it exchanges data
  with. Port budgets count from the mean clock arrival for that reason. From
  release 1.2 insertion is held to 3.35 ns at ss as a goal (Clock
  structure).
- Clock gates (sdlclkp through ``mie_clock_gate``) serve the key store, the
  line buffers, the engine state and the sealer's log interface. ``scan_en``
  drives every gate's test enable.
- The crossings are the register request (``hclk`` to ``clk``), acknowledge and
  read data (``clk`` to ``hclk``), the core reset state and interrupt level
  (``clk`` to ``hclk``), and ``brownout_warn``. Each passes a two-flop
  synchronizer, and the held data buses are sampled only after their control
  has been synchronized. We bound every crossing path with set_max_delay of
  12.82 ns and set_false_path -hold, never with clock groups, so that held
  data is stable two destination edges before it is taken.
- In shift mode both clocks run at 40.0 ns. Of the eight chains, 0 to 6 hold
  the ``clk`` flops, balanced, and chain 7 the ``hclk`` flops.
  ``test_mode`` bypasses the reset synchronizers and holds the flash and DRAM
  valid outputs low.

Clock structure
~~~~~~~~~~~~~~~

With the units in their regions the sinks of ``clk`` spread over the whole
core, up to 2,680 um from the pin at the node cache. ``clk`` stays at the
middle of the west edge, which is within 1,450 um of the slave, master, key
store, engine and control and 2,460 to 2,680 um of the node cache. The tree
builder builds one tree over every sink from the pin, the gate copies of
release 1.1 (at most 16 registers within 120 um each) on its leaves, within
the 0.20 ns skew bound, as before.

The tree is the least stable part of the layout. Near-identical placements
gave trees 0.3 to 1.0 ns apart, so each choice below was judged over several
placement draws or kept only where it was better in every draw (runs/r23):

- Drivers of clkbuf_16 under the tree, one a region box, gave 4.10 ns at
  global route on average over three draws, against 3.73 ns without them.
  Smaller driver groups, a trunk built by the flow with the tree builder
  only under the drivers, other options of the tree builder, placement
  densities of 0.45 and 0.75 and other gate copy sizes all made the tree
  longer. A clkbuf_16 stage of 400 um takes 0.36 ns at ss, not the 0.2 ns of
  the first estimate, and the trees under the drivers took 1.5 to 2.6 ns.
- Of three placement draws (``place_seed``), the third gave the shortest
  tree, 3.39 ns at global route, and the flow takes it.
- Moves of cells after placement wait until the tree is built, because
  moving ten buffers before it gave another tree, 1.0 ns later.
- The tree builder sets the tree's depth by the slew that its leaves aim at,
  and the last register moves by up to 1 ns between aims, with no trend
  (runs/r31). The clock tree stage builds the tree at fifteen aims from
  0.150 to 0.189 ns and the builder's own, each from the placed database in
  a session of its own, and keeps the one whose last ``clk`` register comes
  earliest at ss. The aims stop at 0.19 ns for the sign-off's 150 ps slew
  bound at tt. Every level above the leaf nets takes the wider clock rule,
  0.09 ns off the routed tree in r31.

On the base of release 1.3 (r33) the tree kept the aim of 0.165 ns, and the
own clock report reads 3.456 ns most and 3.227 ns mean at ss, skew 0.480 ns.
The sign-off clocks check gives a port skew of 0.240 ns and 133.7 ps at the
clock pins at tt. That meets the limit of 3.5 ns and misses the goal of
3.35 ns. The margin rests on these draws rather than on a structure, so a
change before the tree must be judged again over them.

Timing budgets
~~~~~~~~~~~~~~

All figures are at the slow corner (ss, 1.60 V, 100 C) with the 12.82 ns
period, 0.4 ns setup uncertainty and 5% OCV. They are estimates until the
first synthesis and placement replace them. SRAM figures rest on the
typical-only macro model with 10% derate and are estimates in any case.

.. list-table:: Single-cycle loops and SRAM paths
   :header-rows: 1
   :widths: 34 16 16 34

   * - Path
     - Expected (ns)
     - Slack (ns)
     - Basis
   * - engine state loop
     - 8.0 to 9.5
     - 2.3 to 3.9
     - 9.5 x 1.05 = 9.98 against 12.42, less 0.1 of clock OCV on the
       unshared leaf paths. At least 0.5 required.
   * - engine load-select control into its flop
     - short
     - at least 1.0
     - Required, so that the late change fits in front of the flop. Reported
       in every base run.
   * - counter loop
     - 6.4
     - 5.6
     - Budget 7 ns (design review R13). 6.4 x 1.05 = 6.72.
   * - SRAM read to register
     - 7.9
     - 4.4
     - Data 7.0 ns after the edge, then 0.9 ns of wire, the one 2:1 mux and
       setup, derated.
   * - tag compare to data macro address
     - 3.7
     - 8.4
     - From T0 and T1 across the band to D0 to D3, with macro setup taken as
       0.5 ns.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 15 15 40

   * - Port group
     - External (ns)
     - Internal (ns)
     - Clock
   * - crossbar AXI (``s_axi_``)
     - 5.1
     - 7.32
     - ``clk``, 12.82 - 0.4 - 5.1
   * - DRAM AXI (``m_axi_``)
     - 4.5
     - 7.92
     - ``clk``, 12.82 - 0.4 - 4.5
   * - flash (``flash_``)
     - 6.4
     - 6.02
     - ``clk``, 12.82 - 0.4 - 6.4
   * - AHB-Lite (``ahb_``)
     - 9.0
     - 10.40
     - ``hclk``, 20.0 - 0.6 - 9.0
   * - scan, functional mode, chains 0 to 6
     - 40% (5.13)
     - 7.29
     - ``clk``, 12.82 - 0.4 - 5.13
   * - scan, functional mode, chain 7
     - 40% (8.0)
     - 11.40
     - ``hclk``, 20.0 - 0.6 - 8.0
   * - scan, shift mode
     - 40% (16.0)
     - 23.6
     - 40.0 - 0.4 - 16.0

A port flop next to its pin needs about 1 ns on an input and 1.3 ns on an
output, so every port has more than 4.5 ns to spare. Inputs are driven by a
sky130_fd_sc_hd__buf_4 and outputs drive 20 fF. Hold at the ports is taken
against a 0 ns minimum delay from the mean clock arrival.

Clock gating of held registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 must bring ``power_mw`` to at most 108 mW in both revisions at the
sustained workload. Release 1.0 gives 120.11 mW (base) and 120.12 mW (late
change), of which 32 mW is the 4 mW allowance for each SRAM. Most of the rest
is clock. Synthesis may not use the enable flops (``*__edf*``, ``*__sedf*``),
so a register that holds its value takes every clock edge behind a
multiplexer, and such a flop draws about 3.3 uW at typical whether it loads or
not. The registers that the walker, master, dispatch, sealer, counter unit,
node cache and core registers hold load in less than 1% of the cycles on the
workload. We gate them in the RTL.

The split of release 1.0 is the power report by unit
(``scripts/power_by_unit.py``, ``make power-by-unit``) on the sign-off power
table of run r09. The clock network is traced from the clock ports, so the
tree's buf and inv cells count as clock. Split by cell family instead, the
clock would be 12.3 mW and the other logic 24.2 mW.

.. list-table:: Power of release 1.0 at the sustained workload (r09, typical corner)
   :header-rows: 1
   :widths: 50 20

   * - Part
     - mW
   * - flops (17,905)
     - 35.57
   * - clock network (2,745 buffers, 1,081 gate copies)
     - 27.29
   * - other logic
     - 9.20
   * - SRAM macros, own
     - 16.05
   * - SRAM allowance, 8 x 4 mW
     - 32.00
   * - ``power_mw``
     - 120.11

Gates in the RTL
^^^^^^^^^^^^^^^^

Every new gate is an instance of ``mie_clock_gate`` with ``test_en`` on
``scan_en``, like the gates of the key store, the line buffers, the engine
state and the log interface. Synthesis does not infer gates. The wrapper
fixes the cell and the tie of its test enable, and the synthesis script keeps
every register under its RTL name so that the equivalence and RTL checks can
pair them, which inferred gating would not follow.

Each gated register moves to its own ``always_ff`` on the gate's clock and
loses its hold arm, so its multiplexer goes away. The gate's enable is exactly
the register's load condition in the release 1.0 RTL: the OR of the branches
that write it, each with its state, the result or handshake that it waits for
and its own test. A state alone is not enough, because a wait state also sees
results that do not load (a climb miss below level 5, a probe miss, a held
increment). A gate may serve several registers only where it opens in exactly
the cycles in which each of them loads. Where bits on one gate load at
different times (``lru``, ``entry_dep``, ``record_root_q``) or not on every
opening (``error_count``, which stays at 32'hFFFF_FFFF), the gate opens on any
of the loads and those bits keep their select.

Gated registers
^^^^^^^^^^^^^^^

We gate a slot, entry or block register of 8 bits or more that loads on one
condition. The table gives each group with its enable, and every group keeps
its gate after the enable screen (see Enable timing). Copies are counted with
the clock tree script's rule (at most 32 registers over at most 200 um, width
plus height) on the flop locations of the release layout (r09), the original
gate included.

.. list-table:: Gate groups of release 1.1
   :header-rows: 1
   :widths: 11 28 32 7 7 7 8

   * - Unit
     - Registers, one gate each
     - Enable
     - Gates
     - Flops a gate
     - Copies a gate
     - Done
   * - walker
     - ``w_count[b]``
     - ``take_write & res_buf == b``
     - 4
     - 72
     - 10
     - r17
   * - walker
     - ``w_tag[b]``
     - ``write_tag_in[b]``
     - 4
     - 64
     - 7 to 9
     - r17
   * - walker
     - ``r_count[r]``
     - ``take_read & res_buf == r``
     - 4
     - 72
     - 11 to 12
     - r17
   * - walker
     - ``r_dram_tag[r]``
     - ``read_tag_beat & rdata_tag[1:0] == r``
     - 4
     - 64
     - 5 to 6
     - r17
   * - walker
     - ``r_mac[r]``
     - ``read_mac_in[r]``
     - 4
     - 64
     - 6
     - r17
   * - walker
     - re-sign queue entry q (``queue_leaf``, ``queue_slot``,
       ``queue_old``, ``queue_new``)
     - ``queue_pop`` or ``queue_push`` into entry q
     - 2
     - 276
     - 27 to 28
     - r17
   * - walker
     - ``log_fifo[k]``
     - ``log_push & log_write_ptr == k``
     - 4
     - 20
     - 1
     - r17
   * - walker
     - ``entry_line[i]``
     - ``entry_take[i]``
     - 9
     - 20
     - 2 to 3
     - r17
   * - walker
     - ``entry_dep`` (all rows)
     - ``|entry_take``
     - 1
     - 81
     - 4
     - r17
   * - walker
     - ``x_tag`` with ``x_tag_old``, ``x_dram_tag``, ``x_line``
     - ``resign_tag_in``, tag beat of tag 4, ``x_state == X_NEXT``
     - 3
     - 128, 64, 20
     - 12, 6, 2
     - r17
   * - walker
     - ``fill_block``, ``fill_tag``, ``sibling_block``, ``sibling_tag``
     - fill or sibling beat 0 or 1 (``node_beat_fill``,
       ``node_beat_sibling``), and the zero and tag loads of their states
     - 4
     - 128, 64, 128, 64
     - 6, 4, 8, 5
     - r17
   * - walker
     - ``parent_block``
     - ``walker_result & (res_hit | level == 5)`` in S_CLIMB_WAIT, or S_NEXT
     - 1
     - 128
     - 9
     - r17
   * - walker
     - ``evict_block``
     - ``walker_result & res_hit`` in S_EV_PROBE_WAIT
     - 1
     - 128
     - 6
     - r17
   * - walker
     - ``wb_block`` with ``wb_node``
     - ``walker_result & evict_dirty`` in S_EV_PARENT_WAIT, or
       ``walker_result & res_hit & res_tag[1] & !flush_marking`` in
       S_FL_CLEAN_WAIT
     - 1
     - 148
     - 11
     - r17
   * - walker
     - ``wb_old_parent`` with ``wb_new_parent``
     - ``walker_result & !res_held`` in S_WB_INC_WAIT
     - 1
     - 256
     - 13
     - r17
   * - walker
     - ``wb_tag``
     - ``node_done`` in S_WB_SIGN_WAIT
     - 1
     - 64
     - 4
     - r17
   * - walker
     - ``target``, ``miss_target``, ``fill_node``, ``evict_node``,
       ``cascade_node``, ``sibling_node``, ``flush_cursor``,
       ``event_walk_index``, ``event_resign_index``, ``last_node0``,
       ``last_node1``
     - the full conditions of the branches that write them, ``miss_valid``,
       ``event_walk_set``, ``event_resign_set``, and ``found & !found_known``
       with ``!last_valid[0]`` for ``last_node0`` or with
       ``last_valid[0] & !last_valid[1]`` for ``last_node1``
     - 11
     - 20
     - 1 to 5
     - r17
   * - walker
     - ``parent_set``, ``place_set``, ``evict_set``, ``evict_parent_set``
     - the full conditions of the branches that write them
     - 4
     - 8
     - 1
     - r17
   * - master
     - ``write_data[i]``
     - ``write_alloc[i] & wr_kind != KIND_LINE``
     - 4
     - 256
     - 18 to 23
     - r16
   * - master
     - read slot i (``read_address``, ``read_kind``, ``read_tag``)
     - ``read_alloc[i]``
     - 4
     - 33
     - 5 to 7
     - r16
   * - master
     - write slot i (``write_address``, ``write_kind``, ``write_tag``,
       ``write_buffer``)
     - ``write_alloc[i]``
     - 4
     - 35
     - 5 to 6
     - r16
   * - master
     - ``new_write_address`` with ``new_write_kind``
     - ``write_accept``
     - 1
     - 30
     - 4
     - r16
   * - master
     - AR, AW and W port registers (``m_axi_arid``, ``m_axi_araddr``,
       ``m_axi_arlen``, the same for AW, ``m_axi_wdata``, ``m_axi_wstrb``,
       ``m_axi_wlast``)
     - ``ar_load``, ``aw_load``, ``w_load``
     - 3
     - 44, 44, 145
     - 7, 7, 16
     - r16
   * - dispatch
     - ``stage_ctr_q[s]`` with ``stage_id_q[s]``, ``stage_new_q``
     - ``stage_set & stage_idx == s``, ``stage_set & stage_idx == 2``
     - 4
     - 130, 128
     - 26 to 28
     - r17
   * - dispatch
     - ``zero_chain``, ``chain_value[0]``, ``first_tag[0]``
     - ``out_valid`` with ``desc[0][0][11]``, with ``desc[0][0][0]``, alone
     - 3
     - 128, 128, 64
     - 24, 18, 7
     - r17
   * - sealer
     - ``root_q``
     - ``root_write & root_valid_q``, the format accept, the restore load
       in STATE_TAG_WAIT
     - 1
     - 128
     - 5
     - r17
   * - sealer
     - ``record_root_q`` by word, ``record_tag_q`` by word
     - ``store_record_word`` at the word's index, and the commit, format and
       tag loads
     - 6
     - 32
     - 1 to 3
     - r17
   * - sealer
     - ``record_generation_q``, ``record_value_q``, ``generation_q``,
       ``session_q``, ``monotonic_q``, ``next_value_q``, ``learnt_value_q``,
       ``flash_req_data_q``, ``flush_node_q``, ``flush_index_q``
     - the full conditions of the branches that write them
     - 10
     - 10 to 32
     - 1 to 5
     - r17
   * - counter unit
     - queue entry k (``queue_line``, ``queue_buf``), stage 1 (``s1_kind``,
       ``s1_node``, ``s1_slot``, ``s1_buf``, ``s1_qidx``, ``s1_log``,
       ``s1_set``)
     - ``queue_push & tail_ptr[1:0] == k``, ``s1_take``
     - 5
     - 22, 40
     - 1, 4
     - r17
   * - node cache
     - ``lru``, by 32 sets
     - ``lru_clear``, or a touch of a set in the group
     - 8
     - 32
     - 2 to 4
     - r17
   * - core registers
     - ``key`` by word, ``data_base_high``, ``tag_base_high``,
       ``node_base_high``, ``snap_interval``, ``flash_timeout``,
       ``error_count`` with ``error_index``
     - ``write_key[k]``, the register write strobes, ``ev_integrity``
     - 10
     - 26 to 52
     - 2 to 9
     - r17
   * - total
     -
     -
     - 126
     - 7,521 flops
     - 783
     -

The 128-bit registers spread over 500 to 750 um in the release layout, because
placement puts each bit near its readers, so a few gates get many copies. The
enable then drives up to 28 copies. Every copy drives at most 32 flops within
200 um. Behind the copies of release 1.0 the tree builder added one or two
buffer levels, and the gated flops reach the same depth as the free-running
ones.

As built (r17), every group of the table has its gates, 124 in all over 7,457
flops, each proved equal to release 1.0 register by register. Three registers
stay free-running against the table. The sealer's ``next_value_q`` and the
core registers' ``flash_timeout`` reset to 1 and 100000. The bench starts
with ``rst_n`` low, and a simulator applies an asynchronous reset only at a
reset edge or a clock edge, which a closed gate never gives. Gated, both
registers kept the simulator's zero and the format record of the bench read
generation 0. Gated registers that reset to zero start at zero in the
simulator anyway. The counter unit's ``queue_write`` (4 flops) is not in the
table. Arrays whose rows load on separate gates are read through copies of
the whole array (``w_count_copy``), because the open tools' memory mapping
refuses an array with a write clock for each row. The walker's two
last-major entries are two registers (``last_node0``, ``last_node1``) and
their valid bits a packed vector (``last_valid``), not arrays, because the
sign-off rtl check pairs no flop of an array written that way with the
netlist and pairs the elements of the unpacked ``last_valid`` crosswise
(runs r11, r17, r22).

The layout copies each gate for at most 16 registers within 120 um, not the
32 and 200 um assumed above. With only the master gated, copies of 32 took
the tree from 10 to 15 levels and 3.8 ns at ss before routing, because the
tree builder reaches every gate earlier by the depth of its own subtree and
pads the rest of the tree to match. A copy of 16 drives its registers with
one buffer level or none, and the tree keeps 9 to 13 levels. The script then
makes 2,670 copies, and the gate cells draw 6.1 mW in all.

Free-running registers
^^^^^^^^^^^^^^^^^^^^^^

About 2,900 flops keep the free-running clock (2,745 on ``clk`` and 164 on
``hclk``):

- State machines and flags (``state``, ``x_state``, ``state_q``, the valid,
  issued and pending bits, the entry flags). A gate with its tree sink costs
  about as much as two flops, and these registers change in most busy
  cycles, so gating them gains little.
- Counters that move every cycle while their unit works (``wait_count_q``,
  ``timer_q``, ``clear_set``, ``r_beats``, the write and response counts).
- Pipeline registers that load every cycle (stages 2 to 4 and the result
  registers of the counter unit, 664 flops, the engine's ``round_key``, the
  node cache's registers behind the macros, the master's ``r_data_in``). They
  have no enable in the RTL, and giving them one would not be cycle-exact.
- The engine's load select and its block register (``load_q``, ``nb_valid``,
  ``nb_chain_q``, ``nb_last_q``, ``nb_node_q``, ``nb_data_q``). The late
  change puts its hold logic on ``nb_write``, the load of ``nb_data_q``, and
  its timing figures keep the 1.0 ns reserve at D pins only. A gate there
  would add a GATE endpoint that the frozen tree could not repair in the ECO,
  for a saving of about 0.4 mW.
- The register crossing and the AHB registers, whose held data are crossing
  endpoints, and dispatch's ``desc``, which shifts.

The key store, the line buffers and the dispatch staging beats are gated
already.

Enable timing
^^^^^^^^^^^^^

The gate's latch closes at the rising edge of its clock, so the enable must
settle, with the latch's setup, before the gate's clock rises. That clock is
ahead of the gated flops' clock by the gate's delay and the buffer levels
below each copy, and the enable must reach every copy. A group therefore
keeps its gate only if its enable has enough setup slack at its multiplexer
select today.

Before the RTL is changed we apply a screen to the release layout (r09). We
measure the longest gate-to-flop clock delay of the release 1.0 gated branches
at ss (gate clock pin to flop clock pin), and a group stays free-running unless
its enable has that delay plus 0.3 ns of slack at its select, and 0.2 ns more
where the enable drives more than 24 copies, because the fanout limit of 24
then adds a repair buffer. The screen can move groups of the table to the
free-running list, and the saving falls by their share. The enables are
decodes of the units' own state and of the results that reach them
(``res_valid``, ``rdata_valid``, ``out_valid``), none of them on the engine
loop.

The screen on r09 (run r15, ``make gating-screen``) found a gate-to-flop
delay of 0.25 to 0.72 ns behind the 1,081 gate copies of release 1.0, against
the 0.8 to 1.5 ns that the Liberty figures had suggested. An enable thus
needs 1.016 ns, or 1.216 ns for the re-sign queue and the dispatch stage
counters. Every group passes, and no group moves to the free-running list.
The closest enables are those of ``entry_line`` and ``entry_dep`` (1.356 ns)
and ``fill_block`` (1.551 ns). The screen times the 1.0 select logic, so the
gating checks of the sign-off timing run on the first 1.1 layout still
decide, and that run's record lists the GATE slack of every new gate.

Reset, brownout and test
^^^^^^^^^^^^^^^^^^^^^^^^

- Gated flops with an asynchronous reset (the walker's block and node
  registers, the sealer's registers) clear through their reset pin with the
  gate closed, and release is timed by the recovery and removal checks on the
  gated clock. Gated flops without a reset hold through reset as they do now,
  because the gate opens only on the load condition. The gate's latch has no
  reset and settles in the first low phase of the clock, well inside the
  minimum reset length.
- Brownout is not a reset. The seal uses the same load conditions as any
  snapshot, so the gated sealer registers load in the same cycles.
- In shift mode ``scan_en`` opens every gate through ``test_en``, and the
  chains and their balance do not change. In capture the gates follow their
  functional enables, as the gates of release 1.0 do. The scan shift
  simulation runs through every chain.

Checks
^^^^^^

The equivalence check and the sign-off's equiv and rtl checks pair the gate
instances of the netlists with those of the RTL, as they do for release 1.0.
They compare 1.1 with 1.1, so they cannot find a wrong enable, and the
sustained run reaches only the arms that the workload uses. The gating is
checked as follows:

- Before 1.1 RTL freeze, the 1.1 RTL is proved equal to the 1.0 RTL register
  by register. Gating adds and renames no register, so each register is one
  combinational problem once every flop behind a ``mie_clock_gate`` is written
  as a flop on ``clk`` that loads on ``en | test_en`` of its gate. The two
  last-major entries, renamed after release 1.1, are paired through the list
  of old and new names in ``scripts/renamed_registers.txt``. The proof
  runs with ``scan_en`` tied low, and again with ``scan_en`` free and the
  ``test_en`` term left out, which shows that ``scan_en`` reaches no register
  except through a gate. With the term in and ``scan_en`` free, every new gate
  would load where release 1.0 holds, although in shift the flops take their
  scan input, and the run could not pass. It is repeated on the ECO copies
  (1.1 against 1.0, both with the late change) and must pass with no
  exception.
- The proof is first seen to fail on the 1.1 walker with both last-major
  entries gated on ``found`` alone. The same case, reduced to the two
  registers of both releases, is kept as
  ``tests/cases/last_node_found_enable.sby``. It fails at step 3 (smtbmc z3)
  when a second block is found and overwrites entry 0.
- The port trace of the sustained run must equal that of the unrestructured
  RTL cycle for cycle, and the locked testbench runs unchanged.
- Directed tests reach the rare arms: two blocks within four of the major
  limit and then a line write under the first (``tests/bench/run.sh``), an
  error count forced to 32'hFFFF_FFFE and then two integrity events (the
  register-path unit bench), and on the ECO netlist a node job written to an
  idle engine in the cycle that ``hold_nodes`` rises (``make
  eco-epoch-hold``). Each is seen failing on a mutant or a moved clock.
- No gated register is a crossing endpoint. The core registers load from
  ``c_wdata``, which is a ``clk`` register of the crossing.
- The mutant draw changes with the new enables, and a survivor gets a better
  test.

``make gating-proof`` runs the proof on the whole design, in both revisions
with ``scan_en`` low and free. ``make gating-proof-fails`` shows it failing
on the walker case above, on a master whose write slots are gated on any
accepted write, and, with ``scan_en`` free only, on a master register that
also loads on ``scan_en`` (r16). Each unit's rows of the table are marked
done when its gates are in and these pass.

``make recode-proof`` proves the work tree equal to release 1.1 (866ae76)
register by register in the same way, in both revisions with ``scan_en`` low
and free, the last-major entries paired through the same list. ``make
recode-proof-fails`` shows it failing on a walker whose two entry gates have
their enables swapped (r22).

Late change
^^^^^^^^^^^

The late change adds ``small_epoch`` in dispatch and ``nb_epoch_q`` in
engine 0, and both must stay on free-running leaves. ``small_epoch`` loads
on every node job taken, whether or not its write-back logged the parent, and
``nb_epoch_q`` loads on every ``nb_write``. No gate opens on all of those
loads. On a gated leaf a missed load leaves the old epoch, and a node job that
the late change must hold starts during a commit. For example, ``nb_epoch_q``
on the engine's ``state`` gate would miss a job written to an idle engine in
the cycle that ``hold_nodes`` rises. Since the hold rises only with the record
tag in the small-job slot, that cycle arises only with forced inputs, as in
``make eco-epoch-hold``.

Each new flop takes a spare scan flop, which sits on a free-running leaf of
the base layout. The ECO flow keeps the spare's leaf when it also clocks
registers of the flop's unit, and otherwise moves the spare to the leaf of the
nearest register of the unit. In 1.1 most of dispatch's flops are gated, so
the flow traces each candidate leaf back to the clock port and takes only a
leaf with no clock gate on the way, and it stops where the leaf it ends on is
gated. ``eco_registers.txt`` gives each new flop's leaf and its sinks. The
sign-off equiv check compares each register's clock with the revised
synthesis, in which both new flops are on ``clk``.

The ECO repairs its new nets on placement estimates. On the gated base a new
NOR2 drove 130 um at 1.025 ns of slew once routed, against 1.0 ns, so the
new nets are repaired a second time with a 30% margin on slew and
capacitance while every base net is held (r18).

With ``nb_data_q`` free-running, ``nb_write`` drives no gate, and the
load-select control keeps its clock and its 1.0 ns reserve as in release 1.0.

Expected saving
^^^^^^^^^^^^^^^

All figures are at typical with the activity of the r09 sustained run, and
rest on the typical-only SRAM model for the macros, so they are estimates.

.. list-table:: Saving against release 1.0 (r09)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - mW
   * - power of the 7,521 flops behind the new gates
     - -24.98
   * - their remaining power at 0.2 uW a flop (the gated line buffers of r09)
     - +1.50
   * - 783 gate copies at 2.12 uW (the gates of r09)
     - +1.66
   * - hold multiplexers removed (5,229 less the 160 of ``nb_data_q`` and
       ``error_count``)
     - -0.02
   * - flops and gates
     - -21.84
   * - leaf buffers of the main tree (18.79 mW over 11,357 sinks), scaled to
       the sink pin load left (52%)
     - -9.06
   * - total
     - -30.90

The flops' saving is taken per register from the power table. Their enables
are high in less than 3% of the cycles, most below 0.5%, but for the W port
registers (5%) and ``first_tag`` (8%). Behind the new gates the main tree
keeps about 4,600 of its 11,357 sinks. The leaf term scales only the leaf
buffers, by the typical clock pin loads, because a gate's clock pin (3.65 fF)
loads the tree about twice as much as a flop's, and it leaves the trunk
(5.83 mW) as it is. It is an upper figure, because the leaf wire does not
shrink in proportion while 4,600 sinks still cover the same area, so we count
on 7 to 9 mW from the tree.

``power_mw`` is then 120.11 - 21.84 = 98.3 mW with no saving in the tree, and
89 to 91 mW with the 7 to 9 mW that we expect from it, in each revision. The
first is 9.7 mW under the limit. The enable screen moved no group to the
free-running list, so these figures stand. The standard-cell area
falls by about 0.03 mm2 (0.045 mm2 of multiplexers less 0.015 mm2 of gate
copies).

The clock tree of release 1.1 reaches about 4,600 sinks instead of 11,357,
and every gated branch is built like the gated branches of release 1.0. We
expected the insertion delay to stay at or below 3.004 ns at ss against the
3.5 ns limit.

The first full layout (r17) drew 92.65 mW, 5.6 mW under the estimate with no
tree saving. The flops fell from 35.57 to 11.06 mW, but the clock network only
from 27.29 to 25.04 mW: the gate copies of 16 registers draw 6.1 mW, and the
free-running tree now drives 2,853 gate clock pins. The insertion delay rose
to 3.434 ns at ss, because every gated branch is balanced against the rest of
the tree, and the closest enable has 1.737 ns of setup at ss.

Late change in the layout
-------------------------

- Spare cells go in after global placement, in three islands of about 30
  cells (dispatch and each engine's load select): NAND2, NOR2, AND2, OR2,
  XOR2, XNOR2, MUX2, AOI21, inverters, and two scan flops on the clock tree
  and in a chain.
- The change is a placement ECO on the routed base database, by script. At
  most 300 cells are added or moved, moved neighbours included. The clock
  tree and the macros are frozen, and the new flops join existing clock
  leaves and scan chains.
- The base RTL and scripts stay as they are, and the ECO's RTL change is a
  patch applied to a copy. ``mie_eco`` signs off with the same limits and a
  table of what is frozen.
- The netlist patch is the difference between the base and the revised
  synthesis. It reuses a base net only where the routed base still has the
  net's driver under its name and with the same function, checked by
  simulating the routed netlist, because repair may keep a cell's name while
  it rebuilds the logic around it (design review G12).
- The ECO RTL is synthesized and timed against the base before RTL freeze.
  The base must keep 1.0 ns of setup slack on the load-select control path
  and 0.5 ns on the engine loop for it.

Open items
----------

These are known faults or limits of the design as built. Each stays listed
until the design changes or the specification accepts it.

#. Unsealed reset. Nodes and lines are written in place, so the tree in DRAM
   moves ahead of the last record between snapshots. After a core reset or a
   loss of power without a completed seal, restore loads an older root, and
   every block written back since the last commit carries a tag under a
   parent counter that the restored tree does not have. That block fails its
   check, and every line under it can neither be read nor written until a
   format. A line write whose DRAM commands were still queued at the reset is
   lost as well, and the line fails, even when a commit that ended before the
   reset holds its counter, because a commit waits only for flush writes. The
   lines written since the last commit that fail are reported, never
   returned with old data. An undo journal in DRAM would close this and is
   not built.
#. Monotonic value space. The record's monotonic value has 32 bits and every
   commit uses at least one value. At one snapshot every 1,000,000 cycles
   (12.8 ms) under steady writes, the values last 2\ :sup:`32` x 12.8 ms =
   1.74 years of powered time. After the last value every commit is refused,
   restore and format fail, and the block cannot open again. The integration
   notes give the interval that a product's life needs.
#. A DRAM write error on a line is known before the write's B is sent, but B
   is OKAY. The error shows only as the DRAM error event and as SLVERR on the
   line's next read.
#. A failed commit requests the next snapshot at once, with no back-off.
   Against a silent flash each attempt holds node jobs through the write
   time-out and the read-back time-out, 2 x 100,000 cycles (2.6 ms) at the
   reset value of ``FLASH_TIMEOUT``, and releases them only for the few
   cycles between attempts. A leaf miss then needs up to six node checks,
   each waiting for such a gap, so misses slow to milliseconds while the
   flash is silent. Hits are not held. This is reasoned from the sealer RTL
   and has not been simulated.
