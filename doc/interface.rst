Celadonite-MIE interface
========================

Celadonite-MIE sits between the SoC crossbar and the DRAM controller and
guards 64 MiB of external DRAM against replay and rollback. Every 64-byte line
in DRAM carries a 64-bit AES-CMAC tag over its data, its address and its
counter. The counters form an arity-8 tree whose blocks are kept in DRAM as
well, and whose root is held on chip and sealed to a replay-protected flash
record. This note gives what is seen at the ports and registers, so that the
block can be verified from it. The reasons behind the rules are in the
specification.

The core clock ``clk`` runs at 78 MHz (12.82 ns) and carries every port except
the AHB-Lite control port, which runs on the fabric clock ``hclk`` (50 MHz,
20.0 ns, asynchronous to ``clk``). Throughout, "cycle" means a ``clk`` cycle
unless ``hclk`` is named.

Ports
-----

Every input is sampled into a flop next to its pin, and every output comes
from a flop, except where noted. The exceptions are ``s_axi_bready`` and
``s_axi_rready``, which pass one mux into the B and R output registers
(a registered ready cannot work with registered B and R outputs), and the
valid outputs to the DRAM and the flash, which are gated by ``test_mode``
after their flops.

.. list-table:: Clocks, resets and side signals
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 12.82 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk``.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock for the AHB-Lite port, 20.0 ns.
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``hclk``.
   * - ``brownout_warn``
     - in
     - 1
     - async
     - Supply monitor warning, active high. Synchronized by two flops on
       ``clk`` and then held inside the block until ``rst_n``.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses the reset synchronizers and forces
       ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid`` and
       ``flash_req_valid`` low.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Also enables every clock gate.
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs. Chains 0 to 6 hold ``clk`` flops, chain 7 holds
       the ``hclk`` flops.
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs.

.. list-table:: Crossbar AXI4 slave (``s_axi_``, on ``clk``)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awid``, ``s_axi_arid``
     - in
     - 4
     - Transfer ID, echoed on B and R.
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 32
     - Byte address in the protected space. Bits [25:6] are the line index.
   * - ``s_axi_awlen``, ``s_axi_arlen``
     - in
     - 8
     - Burst length minus one. Only 3 is served.
   * - ``s_axi_awsize``, ``s_axi_arsize``
     - in
     - 3
     - Beat size. Only 4 (16 bytes) is served.
   * - ``s_axi_awburst``, ``s_axi_arburst``
     - in
     - 2
     - Burst type. Only INCR (1) is served.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 128
     - Write data. Byte k of a beat is bits [8k+7:8k].
   * - ``s_axi_wstrb``
     - in
     - 16
     - Write strobes. Only full strobes on every beat are served.
   * - ``s_axi_wlast``
     - in
     - 1
     - Last write beat.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - Write data handshake.
   * - ``s_axi_bid``, ``s_axi_bresp``
     - out
     - 4, 2
     - Write response ID and status (OKAY or SLVERR).
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - Write response handshake. ``s_axi_bready`` is not registered at the pin.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - Read address handshake.
   * - ``s_axi_rid``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rlast``
     - out
     - 4, 128, 2, 1
     - Read data beat, its ID, status (OKAY or SLVERR) and last flag.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - Read data handshake. ``s_axi_rready`` is not registered at the pin.

.. list-table:: DRAM AXI4 master (``m_axi_``, on ``clk``)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m_axi_awid``, ``m_axi_arid``
     - out
     - 4
     - Transfer ID, 0 to 3. It is the lowest slot of its direction that is
       free when the command is queued inside the block. A command that
       waits for an overlapping one keeps that ID, so an ID can be above a
       slot that has freed meanwhile. No two outstanding commands of one
       direction share an ID.
   * - ``m_axi_awaddr``, ``m_axi_araddr``
     - out
     - 32
     - DRAM byte address (see DRAM layout).
   * - ``m_axi_awlen``, ``m_axi_arlen``
     - out
     - 8
     - 3 for a line, 1 for a node, 0 for a line tag.
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - out
     - 3
     - Always 4 (16 bytes).
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - out
     - 2
     - Always INCR (1).
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - Write address handshake. Valid is forced low in test mode.
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 128, 16, 1
     - Write data beat, strobes and last flag.
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - Write data handshake. Valid is forced low in test mode.
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 4, 2
     - Write response. Any status other than OKAY is a DRAM error.
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - Write response handshake. ``m_axi_bready`` is high except in core reset.
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - Read address handshake. Valid is forced low in test mode.
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 4, 128, 2, 1
     - Read data beat. Any status other than OKAY is a DRAM error.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - Read data handshake. ``m_axi_rready`` is high except in core reset.

.. list-table:: Flash request port (``flash_``, on ``clk``)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``flash_req_valid``, ``flash_req_ready``
     - out, in
     - 1
     - Request word handshake. Valid is forced low in test mode, and can
       fall without a handshake when a word is withdrawn (see Flash port).
   * - ``flash_req_data``
     - out
     - 32
     - Request word.
   * - ``flash_req_last``
     - out
     - 1
     - Last word of a request packet.
   * - ``flash_rsp_valid``
     - in
     - 1
     - Response word. There is no ready, and every word is taken.
   * - ``flash_rsp_data``
     - in
     - 32
     - Response word.
   * - ``flash_rsp_last``
     - in
     - 1
     - Last word of a response packet.
   * - ``flash_rsp_error``
     - in
     - 1
     - The request was rejected, or there is no record.

.. list-table:: AHB-Lite control port (``ahb_``, on ``hclk``)
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 32
     - Address. Bits [7:0] are the register offset and bits [31:8] are
       ignored, so the registers repeat every 256 bytes.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ are served alike, IDLE and BUSY get a
       zero-wait OKAY.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size. Only word (2) at an aligned address is served.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. An address phase is taken only while it is high.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while this slave extends the data phase.
   * - ``ahb_hresp``
     - out
     - 1
     - High for an ERROR response.
   * - ``ahb_irq``
     - out
     - 1
     - Interrupt, level, active high (see Interrupt).

Crossbar AXI slave
------------------

Accepted transfers
~~~~~~~~~~~~~~~~~~

The slave serves whole 64-byte lines only. A transfer is served when all of
the following hold at its address handshake, and otherwise it is refused:

- the burst is INCR with a length of 4 beats (``AxLEN`` = 3) of 16 bytes
  (``AxSIZE`` = 4),
- the address is 64-byte aligned (bits [5:0] zero) and below 64 MiB (bits
  [31:26] zero),
- the root is valid (``STATUS.root_valid``),
- for a write, writes have not been closed by a brownout (see Brownout).

The root and the write closure are sampled in the cycle after the address
handshake. A refused transfer never reaches the DRAM. A refused read returns
``ARLEN`` + 1 beats of zeros with SLVERR and ``RLAST`` on the last one. A
refused write takes ``AWLEN`` + 1 beats, whatever their ``WLAST`` and strobes,
and then gets SLVERR.

A served write must have all 16 strobes set on all four beats and ``WLAST`` on
the fourth beat only. If not, the slave still takes exactly four beats, the
write changes nothing (no counter and no DRAM location) and it gets SLVERR.
The slave asserts ``WREADY`` only for beats of a write whose AW it has
accepted, and W beats belong to the accepted AWs in order, as AXI4 requires.

Address acceptance works as follows:

- ``AWREADY`` and ``ARREADY`` are raised for one cycle, and only while the
  registered ``VALID`` shows an address waiting, so every raise ends in a
  handshake.
- Each channel takes at most one address every 3 cycles.
- ``AWREADY`` and ``ARREADY`` are never high in the same cycle. When both
  channels can take an address in the same cycle, they take turns.
  Otherwise their order is free. The acceptance order is the order of the
  handshakes.
- Every accepted AW or AR, refused ones included, holds one of 4 slots of its
  kind until the last beat of its response has been loaded into the port
  register. No address is taken while its kind has no free slot.

``AWREADY`` and ``ARREADY`` can also stay low for a full queue to the core or
a brownout, and the testbench must not rely on when they rise beyond the
rules above.

Responses
~~~~~~~~~

B responses return in AW acceptance order and R bursts in AR acceptance
order, with the IDs echoed. Read data of two bursts is never interleaved. The
order between the B channel and the R channel is free.

.. list-table:: Response of a served transfer
   :header-rows: 1
   :widths: 30 15 55

   * - Case
     - Response
     - Notes
   * - read, line never written
     - OKAY, zeros
     - No DRAM access is made.
   * - read, tag matches
     - OKAY, data
     - All four beats carry the same status.
   * - read, tag mismatch
     - SLVERR, zeros
     - Integrity event, see Interrupt.
   * - read, a node on its path fails its tag check
     - SLVERR, zeros
     - Integrity event with the node. The node is not kept.
   * - read, DRAM error on the line, its tag or a node
     - SLVERR, zeros
     - DRAM error event.
   * - write, full line
     - OKAY
     - Sent once the DRAM has answered the line's data write, and no
       earlier than the cycle in which the line's tag beat is valid on
       ``m_axi_w``, whether or not ``m_axi_wready`` has taken it. OKAY also
       when the DRAM answered with an error (see below).
   * - write, partial strobes or misplaced ``WLAST``
     - SLVERR
     - Nothing changes.
   * - write, a node on its path fails its tag check or its fetch fails
     - SLVERR
     - Nothing changes. Integrity or DRAM error event.
   * - write, its counters used up for the session (see Counters)
     - SLVERR
     - Nothing changes. ``STATUS.counter_limit`` is set.

A write's B does not wait for the DRAM's response to the tag beat, and its
status does not depend on either DRAM response. A DRAM write error on the line
or its tag raises the DRAM error event, and the line then fails its next read
(SLVERR and an integrity event, because its data and tag no longer
match) until it is written again.

A sibling whose re-sign meets a DRAM read error raises the DRAM error event
and is not re-signed. A DRAM write error on a re-sign or on the write-back of
an evicted block raises the DRAM error event too. In each case that line or
block then fails its checks. A line fails until it is written again, and a
block fails with every access below it, writes included.

A served read's beats are chosen in this order: a line never written gives
zeros with OKAY, a line that passed its check gives the data with OKAY, and
anything else gives zeros with SLVERR.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

These hold on counter hits (the line's leaf counter block is cached) without
contention, snapshot or minor overflow.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Measured from
   * - write verdict (tag beat on ``m_axi_w``)
     - at most 59 cycles
     - handshake of the last ``s_axi_w`` beat
   * - read verdict (first beat on ``s_axi_r``)
     - at most 59 cycles
     - handshake of the last ``m_axi_r`` beat of the line, with the line's
       tag returned no later
   * - sustained mixed reads and writes
     - one line per 56 cycles
     - steady state, ``ENGINES`` = 1 as built

The rate scales to 28 x 2 / ``ENGINES`` cycles a line, so two engines would
give one line per 28 cycles.

DRAM master
-----------

DRAM layout
~~~~~~~~~~~

The DRAM holds three regions, each at a base given by a register. Addresses
are formed modulo 2\ :sup:`32`. The regions must not overlap, and the block
does not check that they don't.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Region
     - Base
     - Size
     - Contents
   * - data
     - ``DATA_BASE``
     - 64 MiB
     - Line L (0 to 2\ :sup:`20` - 1) at ``DATA_BASE`` + 64 L, stored as
       written.
   * - tags
     - ``TAG_BASE``
     - 8 MiB
     - Tag of line L, 8 bytes, at ``TAG_BASE`` + 8 L.
   * - nodes
     - ``NODE_BASE``
     - 4,793,472 bytes
     - Counter block (level, i), 32 bytes, at ``NODE_BASE`` +
       32 (OFFSET[level] + i).

The tree has six levels in DRAM and the root on chip. Level 0 holds the
2\ :sup:`17` leaves, and leaf ``L >> 3`` holds the counter of line L in
slot ``L[2:0]``. The child of block (level, i) in slot s is
(level - 1, 8 i + s). The four level-5 blocks are children of the root, in
root slots 0 to 3.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - blocks
     - 131,072
     - 16,384
     - 2,048
     - 256
     - 32
     - 4
   * - OFFSET
     - 0
     - 131,072
     - 147,456
     - 149,504
     - 149,760
     - 149,792

Commands at the DRAM
~~~~~~~~~~~~~~~~~~~~

Every burst is INCR of 16-byte beats at an address aligned to its length.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 50

   * - Kind
     - Address
     - Beats
     - Strobes and data
   * - line
     - ``DATA_BASE`` + 64 L
     - 4
     - Full strobes. Data as written on ``s_axi``.
   * - line tag
     - ``TAG_BASE`` + 16 (L >> 1)
     - 1
     - Lanes 0 to 7 (``16'h00FF``) for even L, lanes 8 to 15 (``16'hFF00``)
       for odd L. A read uses the same address and takes the addressed
       8 bytes.
   * - node
     - ``NODE_BASE`` + 32 (OFFSET[level] + i)
     - 2
     - Full strobes. Beat 0 is the counter block, beat 1 the node's tag.

The block has at most 4 reads and 4 writes outstanding, with IDs 0 to 3 in
each direction. A read is complete at its ``RLAST`` beat and a write at its
B. The W beats of a line write can come before its AW handshake, as AXI4
allows. The block issues no DRAM command while the root is not valid, and
none in test mode. In test mode a command already queued is held, and it is
issued once ``test_mode`` falls.

The DRAM controller may return responses to different IDs in any order, as
AXI4 allows, but must not interleave the beats of two read bursts. The block
keeps these rules at the DRAM port:

- a command waits while its address range overlaps that of an outstanding
  write, or, for a write, that of an outstanding read, so two commands that
  overlap are never outstanding together unless both are reads. Overlap is
  judged on the aligned 64-byte line, 32-byte node or 16-byte tag beat, so
  the tags of two lines that share one beat are ordered too,
- the DRAM commands of accesses to one line are issued in the order in which
  the accesses took their counters, which is their acceptance order,
- the order between a line's data and its tag, and between unrelated
  addresses, is free.

Re-signing (below) reads lines, tags and nodes other than the one accessed,
writes tags and nodes, and writes zero lines for lines never written. A flush
writes nodes. These commands keep the same rules.

Tag formats
~~~~~~~~~~~

All tags are AES-128 CMAC with the key K from the ``KEY`` registers (key byte
4k + j is ``KEYk[8j+7:8j]``). L = AES(K, 0\ :sup:`128`), and the subkey SK1 is
L shifted left by one bit, with ``8'h87`` XORed into its last byte if the most
significant bit of L was set. Every message is a whole number of 16-byte
blocks, so only SK1 is used and it is XORed into the last block. A tag is the
first 8 bytes of the CMAC output.

Each message block below is written as a 128-bit little-endian beat, so byte k
of the block is bits [8k+7:8k], as it would sit in memory. A counter block is a
64-bit major in bits [63:0] and eight 8-bit minors, minor i in bits
[64+8i+7:64+8i]. A line's counter is its leaf's major with the line's minor.

.. list-table:: Line tag, five blocks
   :header-rows: 1
   :widths: 12 88

   * - Block
     - Contents
   * - 0 to 3
     - The line's four data beats in order.
   * - 4
     - [3:0] domain ``4'h1``, [23:4] line index, [55:24] generation,
       [63:56] minor, [127:64] major.

.. list-table:: Node tag, two blocks
   :header-rows: 1
   :widths: 12 88

   * - Block
     - Contents
   * - 0
     - The node's counter block (its beat 0 in DRAM).
   * - 1
     - [3:0] domain ``4'h2``, [6:4] level, [23:7] index in the level,
       [55:24] generation, [63:56] the parent's minor for this node,
       [127:64] the parent's major (the root's for level 5).

.. list-table:: Record tag, two blocks
   :header-rows: 1
   :widths: 12 88

   * - Block
     - Contents
   * - 0
     - The root block (minors 0 to 3 used, 4 to 7 zero).
   * - 1
     - [3:0] domain ``4'h3``, [31:4] zero, [63:32] monotonic value,
       [95:64] generation, [127:96] zero.

A line tag is stored as its 8 bytes in order at ``TAG_BASE`` + 8 L. A node's
beat 1 holds its tag bytes 0 to 7 in bits [63:0] and zero in bits [127:64].
Where a tag is a 64-bit value (flash record, reference model), tag byte 0 is
bits [7:0].

Counters
~~~~~~~~

A counter of major 0 and minor 0 means never written. A line with that
counter reads as zeros with no DRAM access, and a child block with that
counter in its parent is all zeros and is neither fetched nor checked.

A write increments its line's minor in the leaf, and writing a dirty block
back to DRAM increments its minor in the parent (the root for level 5). An
increment takes the overflow path when the minor is 255, or when the block's
major[63:32] differs from the session value S. S is the monotonic value of
the record committed when the root was last opened (restore or format). It
is kept inside the block, and ``MONOTONIC`` equals it from the open until the
next commit. On the overflow path the major becomes {S, 32'h0} when the
session rule applies. Otherwise (a plain minor wrap) major[31:0] goes up by
one and major[63:32] stays S.
All eight minors are cleared and the written minor becomes 1 in both cases.
The other seven lines of the leaf, or the seven sibling blocks, are then
re-signed under the new major with minor 0. A sibling whose old counter was
(0, 0) is written as zeros signed under the new counter. A sibling that fails
its check under the old counter raises an integrity event and is not re-signed,
so it keeps failing. A DRAM error during a re-sign is covered in Responses.

A plain wrap never carries into major[63:32], so a block has 2\ :sup:`32`
majors in a session. Near their end a served write (full strobes, good path)
is refused in these cases:

- its line's minor is 255 and its leaf's major is {S, 32'hFFFF_FFFF}, so the
  write would need a wrap that carries,
- a block of levels 1 to 5 on its path has a major of {S, X} with X at least
  32'hFFFF_FFFC,
- the root's major is {S, X} with X at least 32'hFFFF_FFFC,
- a third block of levels 1 to 5 has been found in the second case in this
  session (two are tracked), which refuses every write.

A refused write takes its four beats and gets SLVERR, and it changes nothing:
no counter, no DRAM location and no log record. The line still reads back
its old data with OKAY. Reads are served as usual, and writes to other lines
go on, including the other lines of a leaf whose minors are below 255. A
block of levels 1 to 5 is found when it is installed in the node cache with
such a major, or when a child's write-back brings it there. Every write below
it is checked after its install, because a write's leaf is looked up only
with the whole path cached. A write whose counter lookup had started when a
write-back brought a block to that value completes normally.

``STATUS.counter_limit`` is set by the first write refused in the first case,
no later than its B response, and by any block or root found in the other
cases, before the first write it refuses. The refusals and the bit
end with ``rst_n``. The restore that follows opens a new session S, in which
every block takes the session rule at its next increment and is written
again normally.

The design keeps a parent increment from ever needing the wrap at all ones.
If one did, it would be held, every later write would be refused and no
fill, eviction or flush would run until ``rst_n``. It can be reached from
the ports only when about 505 or more flush writes through one block on its
last majors fail in one session (see the specification's margin).

Generation is the monotonic value at the last format. It enters every tag, so
the lines and nodes of an earlier tree never verify.

Flash port
----------

The flash port leads to the SoC's secure flash controller, which keeps one
record in replay-protected storage and enforces its monotonic value. Words
move on ``flash_req_valid`` and ``flash_req_ready``, and a packet ends with
``flash_req_last``. Response words are taken in every cycle that
``flash_rsp_valid`` is high.

.. list-table:: Request packets
   :header-rows: 1
   :widths: 20 80

   * - Request
     - Words
   * - write record
     - ``32'h0000_0001``, then record words w0 to w7 (9 words)
   * - read record
     - ``32'h0000_0002`` (1 word)

.. list-table:: Record words
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents
   * - w0, w1
     - root major [31:0], [63:32]
   * - w2, w3
     - root minors 0 to 3 (minor 0 in [7:0]), minors 4 to 7 (zero)
   * - w4
     - generation
   * - w5
     - monotonic value
   * - w6, w7
     - record tag [31:0], [63:32]

The controller answers every request with one packet. A write gets one word,
the monotonic value now stored, with ``flash_rsp_error`` set if the write was
rejected. A read gets the eight record words with ``last`` on w7, and
``flash_rsp_error`` on any word means there is no record. The controller
answers requests in the order it received them.

Request words follow the valid and ready rule with one exception. A word
that the controller has not taken for ``FLASH_TIMEOUT`` cycles is withdrawn:
``flash_req_valid`` falls without a handshake and the packet is abandoned,
so the controller must discard a packet that ends without ``last``.

The time-out covers the whole exchange. Its count restarts at every request
word taken and at every response word of a read. A write's response counts
when its word is sampled no later than ``FLASH_TIMEOUT`` cycles after the
handshake of the packet's last word.

Write responses are judged as follows:

- a word with ``flash_rsp_error`` rejects the write in flight, whatever its
  value and even when it answers an earlier packet, and its value is learned
  as the stored one,
- a word without ``flash_rsp_error`` completes the commit only if its value
  equals the value sent, and any other word is ignored,
- after a time-out the sealer raises the flash error event and sends a read
  request. The commit is complete if all eight words read back equal the
  record sent. Otherwise, or if the read-back times out, the commit has
  failed, and the value read back is learned,
- during that read-back a lone write response word is ignored, with or
  without ``flash_rsp_error``, and the read-back alone decides the commit
  and the value learned,
- a withdrawn request word fails the attempt at once, with the flash error
  event and without a read-back.

After a commit the next value is the value sent + 1. After a failure it is
the learned value + 1 if a value was learned, and the value sent + 1
otherwise, so after a withdrawn word it is the value sent + 1. The first
value after ``rst_n`` is 1, unless a restore has learned the stored value. A
restore learns the value of every record that it reads whole (eight words,
none with ``flash_rsp_error``), whether or not the record's tag then passes.
``MONOTONIC`` shows that value, and the next commit uses it + 1. A value is sent again only after the flash has shown that
it did not store it, and the controller answers in request order, so a late
OKAY can never match the packet in flight.

The flash error event is raised once for each failed write attempt (a
rejection, a time-out with its read-back, or a withdrawn word) and for a
restore read that times out or is withdrawn. A read answered with
``flash_rsp_error`` (no record) is not a flash error.

Lifecycle and commands
----------------------

After ``rst_n`` the block has no key and no valid root, and every AXI transfer
is refused. Software writes ``KEY0`` to ``KEY3`` and the command key load, sets
the three base registers, and then issues restore or format.

- Key load expands K into the round keys and computes SK1, using the key
  registers as they are when the command is written. ``key_ready`` falls at
  once and rises when SK1 is ready, and ``cmd_busy`` is high meanwhile. It is
  refused while the root is valid, while a command is busy, after a brownout
  and while an engine job is left.
- Restore reads the record and checks its tag. If the tag is good it loads
  the root and the generation, clears the node cache, and commits the same
  root with the next value, which is above the value read. When that commit
  completes the root opens and S becomes the value committed. If the flash
  has no record, the read times out, the tag fails or the commit fails,
  ``STATUS.restore_failed`` is set and the root stays closed. Restore may be
  issued again.
- Format clears the node cache, sets the generation to the next value V,
  clears the root and commits it with V. When the commit completes the root
  opens, S becomes V and ``restore_failed`` clears. If the commit fails the
  root stays closed and format may be issued again. Because V is 1 after
  ``rst_n``, a format on a flash that holds a record is rejected once, and
  the next format uses the learned value + 1. Software should restore first,
  since a restore also learns the stored value.
- Snapshot writes every block dirtied through traffic back to DRAM with its
  path to the root, and then commits the root. A snapshot command always
  commits, even with nothing logged, unless a flush write fails. A full log
  bank (512 records) also requests a snapshot, and so does the interval
  timer (below). At most one snapshot waits while another is in progress,
  and further requests join it.
- Lock format refuses every later format until ``rst_n``.

The interval timer ticks every ``SNAP_INTERVAL`` cycles while the root is
valid, no brownout has been seen and the register is not 0. A tick requests a
snapshot only when the active log bank holds records, the other bank still
waits for its flush, or the last snapshot ended without a commit.

A snapshot's record covers every write that received its OKAY before the
snapshot was requested. The one exception is a write whose block's log record
was still waiting for log space when the snapshot began, which can happen
only while both log banks are busy. Such a write is covered by the next
snapshot.

A failed snapshot leaves the previous record valid. If a flush write fails,
the snapshot ends without a commit and without a flash error (the DRAM error
event is raised), and the closed bank keeps its records, to be flushed again
from its first record when the next snapshot starts. A bank whose flush
completed is freed even if the commit then fails. A failed snapshot requests
the next one at once, with no back-off, so it is retried until a commit
completes or a brownout takes over.

Brownout
~~~~~~~~

A warning that stays high for at least two cycles is always seen, and it is
held until ``rst_n``. Count the first ``clk`` edge that samples
``brownout_warn`` high as edge 1. The slave can still take an AW at edge 4
and takes none after it, because the warning passes a synchronizer and an
``AWREADY`` raised before it still completes. When edge 1 meets the rise
inside the synchronizer's setup window, the last AW can come at edge 5. A snapshot, restore or
format in progress finishes first, and a restore or format can still open the
root. Then, with a valid root:

#. Every accepted write and every queued re-sign finishes with its normal
   response. If the active log bank fills meanwhile, it is swapped and
   flushed without a commit, because a write can wait for log room.
#. Writes are closed. AWs are taken again, and every new write takes its
   beats and gets SLVERR. Reads are served throughout.
#. Both log banks are flushed, and the banks are swapped and flushed again
   until the active bank is empty, since evictions by reads can log new
   records. The last check for an empty bank waits until no fill, eviction
   or write-back is in progress, no miss waits for the walker and every node
   write has its DRAM response.
#. The root is committed. A failed commit is retried at once.
#. ``STATUS.sealed`` is set and the sealed event is raised.

From then until ``rst_n`` the block issues no DRAM write. Reads that miss
are still served, and the blocks they evict are clean.

A warning while the root is not valid closes writes at once and sets
``STATUS.sealed`` with the sealed event, without a flash write. From then
until ``rst_n`` every key load, restore, format and snapshot is refused.

Registers
---------

The registers sit on the AHB-Lite port at the byte offsets below. Only word
accesses are served. Every register is in the core domain and is reset by
``rst_n`` alone. ``hresetn`` changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - ``32'h4D49_4501``
     - Block identifier.
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - State bits, below.
   * - 0x08
     - ``COMMAND``
     - WO
     - (reads 0)
     - 1 key load, 2 restore, 3 format, 4 snapshot, 5 lock format.
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Event bits, below. Writing 1 clears a bit.
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``. Bits [31:6] read as zero.
   * - 0x14
     - ``SNAP_INTERVAL``
     - RW
     - 0
     - Core cycles between timed snapshots. 0 turns the timer off.
   * - 0x18
     - ``FLASH_TIMEOUT``
     - RW
     - ``32'd100000``
     - Core cycles to wait for a flash response.
   * - 0x1C
     - ``ERROR_COUNT``
     - RO
     - 0
     - Integrity failures of lines and nodes, saturating at
       ``32'hFFFF_FFFF``. Cleared only by ``rst_n``.
   * - 0x20 to 0x2C
     - ``KEY0`` to ``KEY3``
     - WO
     - 0 (reads 0)
     - AES key. Key byte 4k + j is ``KEYk[8j+7:8j]``. Held until
       overwritten.
   * - 0x30
     - ``DATA_BASE``
     - RW
     - 0
     - Data region base. Bits [5:0] read as zero.
   * - 0x34
     - ``TAG_BASE``
     - RW
     - 0
     - Tag region base. Bits [3:0] read as zero.
   * - 0x38
     - ``NODE_BASE``
     - RW
     - 0
     - Node region base. Bits [4:0] read as zero.
   * - 0x40
     - ``GENERATION``
     - RO
     - 0
     - Generation of the open tree. Set when a format is accepted or a
       restore's tag check passes, so after a failed format or restore it
       holds that attempt's value.
   * - 0x44
     - ``MONOTONIC``
     - RO
     - 0
     - The monotonic value last read from the flash or committed to it,
       including a value learned from a rejection or a read-back.
   * - 0x48
     - ``ERROR_INDEX``
     - RO
     - 0
     - The last integrity failure in bits [19:0]: the line index for a line,
       or the level in [19:17] and the index in the level in [16:0] for a
       node. Bits [31:20] read as zero.

Unmapped offsets read 0 and ignore writes. The base registers can be written
at any time, but they must be set before restore or format, and changing
them while the root is valid is not supported.

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set while
   * - 0
     - ``key_ready``
     - the round keys and SK1 are valid
   * - 1
     - ``root_valid``
     - the root is open and AXI transfers are served
   * - 2
     - ``restore_failed``
     - the last restore failed (cleared when a restore is accepted, and by
       a format that succeeds)
   * - 3
     - ``sealed``
     - the brownout seal has committed, or a brownout came while the root
       was not valid
   * - 4
     - ``snapshot_busy``
     - a snapshot or the brownout seal is between its start and its end
   * - 5
     - ``format_locked``
     - lock format has been issued
   * - 6
     - ``cmd_busy``
     - a key load, or a restore, format or snapshot command, is waiting or
       in progress
   * - 7
     - ``counter_limit``
     - from the first write refused because counters are used up for the
       session, or the first block or root found on its last majors, until
       ``rst_n`` (see Counters)

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 18 74

   * - Value
     - Command
     - Allowed when
   * - 1
     - key load
     - root not valid, ``cmd_busy`` clear, not sealed, no engine job left
   * - 2
     - restore
     - ``key_ready``, root not valid, ``cmd_busy`` clear, no brownout seen
   * - 3
     - format
     - ``key_ready``, root not valid, ``format_locked`` clear, ``cmd_busy``
       clear, no brownout seen
   * - 4
     - snapshot
     - root valid, no brownout seen, ``cmd_busy`` clear
   * - 5
     - lock format
     - always

A command that is not allowed, and a write of 0 or of a value above 5, is
dropped and sets only the command rejected event. Every accepted command sets
the command done event when it ends, whether or not it succeeded. For a snapshot that is when
its commit ends or the snapshot is abandoned, and a snapshot command that
is waiting when a brownout is seen ends with the seal.

Interrupt
~~~~~~~~~

``ahb_irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is formed in the core domain and synchronized to ``hclk``,
and it has its new value by the time the AHB write that changed either
register completes. An event in the same cycle as a write of 1 to its bit
leaves the bit set.

.. list-table:: ``IRQ_STATUS`` bits
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Event
     - Set when
   * - 0
     - integrity
     - a line or node fails its tag check (``ERROR_COUNT`` and
       ``ERROR_INDEX`` are updated)
   * - 1
     - dram error
     - a DRAM response is not OKAY
   * - 2
     - flash error
     - a flash write attempt fails, or a restore's read times out (see
       Flash port)
   * - 3
     - command done
     - an accepted command ends
   * - 4
     - command rejected
     - a command is dropped, or ``COMMAND`` is written with an unknown
       value
   * - 5
     - sealed
     - ``STATUS.sealed`` is set

A record whose tag fails at restore sets ``restore_failed`` only, and counts
as neither an integrity event nor an ``ERROR_COUNT`` failure.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

Every access crosses to the core by a four-phase request and acknowledge
handshake, so ``ahb_hreadyout`` is low for several ``hclk`` cycles in the data
phase of each access. With both clocks at their functional frequencies an
access has 12 or 13 wait cycles, depending on the phase of the two clocks,
and up to 17 when each of the four synchronizer passes resolves one cycle
late. The testbench must accept any count from 12 to 17.

An ERROR response takes two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. These accesses get ERROR:

- an access with ``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]``
  not zero, gets the ERROR response at once, without wait cycles, and does
  not cross,
- an access while the fabric side sees the core in reset gets three wait
  cycles and then the ERROR response (see Resets).

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer on their own clock. A domain's reset ends at the second rising
edge of its clock after the pin rises (the third, if the first edge meets the
pin's rise inside the synchronizer's setup window). While the logic behind a
port is in reset, that port accepts nothing.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Why
   * - ``rst_n``
     - 100 ns
     - While the reset is held, the fabric side sees the core-ready flag
       fall through its two-flop synchronizer on ``hclk`` and ends any access
       waiting on the crossing with ERROR. That takes at most 4 ``hclk``
       cycles (80 ns).
   * - ``hresetn``
     - 100 ns
     - While the reset is held, the core sees the fabric's request fall
       through its two-flop synchronizer on ``clk``, finishes an access it
       has begun and drops its acknowledge. That takes at most 6 ``clk``
       cycles (77 ns).

The logic itself works from a reset of one cycle of its own clock, because
every reset is asserted asynchronously and the crossing stretches what the
other side must see. The core-ready flag stays low for at least three ``clk``
cycles after the core reset ends, and after a fabric reset the fabric side
waits for four ``hclk`` cycles of acknowledge low before its first request.
The minimum is set at five cycles of the slower clock, 5 x 20 ns, so that both
synchronizer passes above finish inside the reset. The testbench uses that
length. With ``test_mode`` high the reset
synchronizers are bypassed and both clocks run at 40 ns, and the same rule
gives 200 ns. If ``hclk`` runs slower than 50 MHz in the SoC, both minimums
become five ``hclk`` periods.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset:

- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are low. Transfers outstanding on the crossbar port at
  the reset get no response.
- every ``m_axi`` valid and ready output is low. Commands outstanding at the
  DRAM are abandoned, and the DRAM controller's port must be reset with the
  core, because their responses would otherwise arrive after the reset with
  IDs the block reuses.
- ``flash_req_valid`` is low. A request packet cut short by the reset must be
  discarded by the flash controller, whose port must also be reset with the
  core.
- every register returns to its reset value, the key and root are lost, and
  all unsealed state is lost. The specification lists what an unsealed reset
  costs (section Open items). The node cache contents in SRAM are kept but
  are never used, because restore and format clear the cache.
- an AHB access gets three wait cycles and the two-cycle ERROR response once
  the fabric side has seen the reset. An access that was waiting on the
  crossing when the core reset reached the fabric side also ends with ERROR,
  unless the fabric side had already seen its acknowledge, in which case it
  ends with OKAY. A write that the core had already carried out is then set
  back to the register's reset value by the reset.

After ``rst_n`` rises, the AXI slave accepts transfers once its reset ends
and refuses them (SLVERR) until a restore or format opens the root. An AHB
access whose address phase begins at least 100 ns after ``rst_n`` rises is
carried out, and one that begins earlier may get ERROR. ``ahb_irq`` is low
from the reset until an enabled event occurs.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While the fabric side is in reset, ``ahb_hreadyout`` is high, ``ahb_hresp``
is low, ``ahb_irq`` is low and no transfer is taken. The core and every
register carry on unchanged, and AXI, DRAM and flash traffic goes on. An
access in flight on the crossing at the reset is abandoned. If it was a
write, the core performs it once before the fabric reset ends or not at all,
and never later.

No AHB transfer may begin within three ``hclk`` cycles after ``hresetn``
rises. After that, an access
is carried out, with wait states until the core has dropped its acknowledge of
any abandoned access and the fabric side has seen four cycles of acknowledge
low. It never gets ERROR because of the fabric reset. ``ahb_irq`` shows the present interrupt level within
three ``hclk`` cycles after the fabric reset ends.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each side behaves as above. The crossing starts afresh when both have ended,
and each side waits for the other's handshake signal to be low before it
starts.

Collisions
----------

Where two requests meet on one address or resource, the outcome is as below.
Where the table says the order is free, the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two accesses to one line
     - They take their counters in acceptance order. A read returns the data
       of the last write to the line that was accepted before it and got OKAY,
       or zeros if there was none. A refused write changes nothing that a
       later read sees.
   * - accesses to different lines of one counter block
     - Each sees the increments of every earlier accepted write, however close
       together. Nothing else is visible.
   * - a read and a write of one line in flight together
     - The write's DRAM commands and the read's are issued in acceptance
       order. Response order follows the AXI rules above, so a later read's R
       may come before an earlier write's B.
   * - an access to a block under re-sign
     - It waits, before the slave takes its counter, until the re-sign of the
       block ends. It then sees the new counter and returns the right data.
       A re-sign follows every access to its lines accepted before the
       overflow.
   * - an access during a snapshot
     - It is served. Its latency can grow, because while both log banks are
       busy, every write can wait at issue, and an access whose node fill
       must write back a dirty block waits, until the active bank has room
       again after the commit. Node fills can also wait while the record is
       being committed. The record holds the writes that
       had their OKAY before the snapshot was requested, with the exception
       given in Lifecycle and commands, and may hold later ones.
   * - a snapshot requested during a snapshot
     - It waits for the one in progress and joins any that is already
       waiting.
   * - brownout during a write burst
     - The burst completes with its normal response.
   * - brownout during a re-sign or flush
     - The re-sign or flush completes before the seal commits.
   * - brownout during read misses that evict dirty blocks
     - The evictions complete. Their DRAM writes are answered and their
       parents' updates are flushed before the seal commits, so every write
       that got OKAY before the warning reads back good after a reset and
       restore.
   * - a write below a block whose write-back brings it to its last majors
     - A write whose counter lookup had started completes normally, and
       later ones are refused (see Counters).
   * - brownout during a commit
     - The commit completes, and the seal then commits again.
   * - brownout during a restore or format
     - It finishes. If it opened the root, the seal follows.
   * - brownout before the root is valid
     - Writes close and ``STATUS.sealed`` is set at once, with no flash
       write. See Brownout.
   * - event and W1C write on one ``IRQ_STATUS`` bit
     - The bit stays set.
   * - command while ``cmd_busy``
     - Refused (command rejected), except lock format.
   * - ``KEY`` write during key load
     - No effect on the load in progress.
   * - late flash write response
     - An OKAY word is ignored unless it carries the value sent for the
       packet in flight. A word with ``flash_rsp_error`` fails the packet in
       flight, which is retried with a higher value.
   * - core reset or fabric reset in mid-traffic
     - See Resets.

Test mode
---------

With ``test_mode`` high, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_arvalid`` and ``flash_req_valid`` stay low whatever the scan chains
hold, and the reset pins act on the flops directly. In shift
(``scan_en`` high) both clocks run at 40 ns, and ``scan_in`` to ``scan_out``
forms eight chains.
