Celadonite-MIE integration notes
================================

Celadonite-MIE is placed between the SoC crossbar and the DRAM controller.
Every access of the crossbar to the protected 64 MiB passes through it, and it
reaches the DRAM through its own AXI4 master. It also needs the SoC's secure
flash controller for its sealed root, an AHB-Lite port on the fabric clock
for control, and the supply monitor's brownout warning. The ports, registers
and formats are given in the interface note, and the design in the
specification. This note lists what the chip must provide.

The block guards the integrity and freshness of the DRAM contents. It does
not encrypt them, so data in DRAM is readable by anyone with access to the
DRAM.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 12.82 ns
     - Core clock, shared with the crossbar and DRAM controller ports of the
       block. Enters at the middle of the west edge.
   * - ``hclk``
     - 20.0 ns
     - Fabric clock of the AHB-Lite port, asynchronous to ``clk``. Enters
       beside the AHB pins on the west edge.
   * - both, shift
     - 40.0 ns
     - Scan shift.

The insertion delay of ``clk`` inside the block is at most 3.5 ns at the slow
corner, matching that of the crossbar and the DRAM controller, so the port
budgets are counted from the mean clock arrival on both sides. The chip's
clock tree must deliver ``clk`` to the block's pin with the same latency as
to those two blocks' pins, and the crossbar's and DRAM controller's own trees
must match the block's insertion delay at every corner. The block needs no
phase relation between ``clk`` and ``hclk``, and the chip must not time paths
between them.

The insertion delays below are measured on the layouts of release 1.3
(runs r33 and r34) by ``make clock-report`` and ``make eco-clock-report``, with the
sign-off parasitics of each corner and the SDC of each mode. They are taken
over every register and macro clock pin of the clock (17,820 sinks of
``clk``, eight of them SRAM macros, and 164 of ``hclk``), and the skew is the
latest arrival less the earliest. Shift mode gives the same figures.

.. list-table:: Clock insertion, release 1.3 (runs r33 and r34), base and late change
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Corner
     - Clock
     - Mean (ns), base
     - Latest (ns), base
     - Skew (ns), base
     - Mean / latest / skew (ns), late change
   * - ss_100C_1v60
     - ``clk``
     - 3.227
     - 3.456
     - 0.480
     - 3.228 / 3.457 / 0.480
   * - tt_025C_1v80
     - ``clk``
     - 1.775
     - 1.908
     - 0.251
     - 1.776 / 1.909 / 0.251
   * - ff_n40C_1v95
     - ``clk``
     - 1.181
     - 1.267
     - 0.156
     - 1.182 / 1.268 / 0.156
   * - ss_100C_1v60
     - ``hclk``
     - 0.696
     - 0.701
     - 0.013
     - 0.696 / 0.701 / 0.013
   * - tt_025C_1v80
     - ``hclk``
     - 0.401
     - 0.405
     - 0.010
     - 0.401 / 0.405 / 0.010
   * - ff_n40C_1v95
     - ``hclk``
     - 0.278
     - 0.281
     - 0.009
     - 0.278 / 0.281 / 0.009

The latest ``clk`` arrival at ss_100C_1v60 is 0.044 ns inside the 3.5 ns
limit in the base and 0.043 ns in the late change. The late change keeps the base's clock tree, and its two new flops
take over spare flops on existing leaves.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. Each must stay asserted for at least
100 ns (200 ns in test mode). If ``hclk`` runs slower than 50 MHz, each
minimum becomes five ``hclk`` periods.

A core reset (``rst_n``) loses the key, the root and every change since the
last sealed record. The chip must follow these rules:

- The DRAM controller's port to the block must be reset with the core. A core
  reset leaves DRAM responses outstanding, and the block reuses their IDs
  after the reset.
- The flash controller's port to the block must be reset with the core, and a
  request packet cut short by the reset must be discarded, never stored.
- The DRAM controller's port must be held in reset at least as long as the
  core, so that no response of an abandoned command reaches the block after
  its reset ends.
- Transfers outstanding on the crossbar port at a core reset get no
  response. The crossbar's port to the block must be reset with the core, or
  be idle when the core reset is asserted.

A fabric reset (``hresetn``) touches only the AHB-Lite port. It should be the
reset of the AHB-Lite bus the block sits on. No AHB transfer may begin within
three ``hclk`` cycles after ``hresetn`` rises.

After a core reset, software must load the key and restore (or format)
before the crossbar can use the protected memory. Until then every crossbar
transfer gets SLVERR.

A core reset or a loss of power without a completed brownout seal costs more
than the changes since the last record:

- every write whose counter was not in a committed record is lost,
- every line under a block that was written back to DRAM since the last
  record fails its check after restore. Those lines can be neither read nor
  rewritten until a format, which gives up the whole memory,
- a line write still queued at the DRAM at the reset is lost, and the line
  fails, even when its counter was committed.

The failing lines are reported as integrity errors and never returned with
stale data. To avoid the loss, the chip should give the block a brownout
warning before every planned power-down, and a planned core reset (a
software or watchdog reset) should follow a snapshot that ended with no write
accepted after it began.

Brownout warning
----------------

``brownout_warn`` comes from the supply monitor, active high, asynchronous. A
warning must stay high for at least two ``clk`` cycles (25.6 ns), and the
block holds it until the core is reset. The warning must come early enough
for the seal to finish while the supply holds. That time is the time to
finish the writes and re-signs in flight, flush both log banks and commit one
record to flash, and it rests mainly on the flash write time of the chip's
flash controller.

Secure flash controller
-----------------------

The flash port must lead to the SoC's secure flash controller, and the
controller must:

- keep one record in replay-protected storage, so that no older record can be
  put back, not even together with an older DRAM image,
- reject a record write whose monotonic value is not greater than the value
  stored, and answer every write with the monotonic value stored after it,
  with ``flash_rsp_error`` set when it rejected the write,
- answer a read with the eight record words, or with ``flash_rsp_error`` when
  no record is stored,
- answer every request with exactly one response packet, in request order,
- discard a request packet that ends without ``flash_req_last``. The block
  withdraws a request word that is not taken within ``FLASH_TIMEOUT`` cycles
  (``flash_req_valid`` falls without a handshake) and abandons the packet,
- keep the record out of reach of every other master for writing,
- sustain one record write per snapshot interval for the product's life. A
  failed commit is retried at once, so a controller that rejects or drops
  writes sees them back to back.

Seal interval
~~~~~~~~~~~~~

Every commit takes a new monotonic value, and the values have 32 bits. A
snapshot commits once, and every power cycle commits at least twice (the
restore that opens the root and the brownout seal). Every commit is also one
record write of the flash controller, whose storage lasts for E x N record
writes, where E is the endurance of one record slot and N the number of slots
that the controller rotates the record over. With the product powered for P
seconds over its life, C power cycles, and steady writes, the timed snapshots
must therefore meet both of these bounds:

- value space: P / T + 2C < 2\ :sup:`32`, so T > P / (2\ :sup:`32` - 2C),
- flash wear: P / T + 2C < E x N, so T > P / (E x N - 2C).

2C is below 0.5% of the value space for any C under 10\ :sup:`7`, so the
value space alone asks for T > P / 2\ :sup:`32`. For ten years of powered
time (P = 3.16 x 10\ :sup:`8` s):

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Bound
     - T at least
     - ``SNAP_INTERVAL`` at least (cycles)
   * - value space, 2\ :sup:`32` commits
     - 73.5 ms
     - 5,730,000
   * - flash, E x N = 10\ :sup:`9` record writes
     - 0.32 s
     - 24,600,000
   * - flash, E x N = 10\ :sup:`8` record writes
     - 3.16 s
     - 246,200,000
   * - flash, E x N = 10\ :sup:`7` record writes
     - 31.6 s
     - 2,462,000,000

The interval to program is the largest bound that applies, and never less
than the 1,000,000 cycles that the rate needs (see the boot sequence). The
register holds at most 2\ :sup:`32` - 1 cycles, which is 55.1 s, so a flash
that lasts for fewer than P / 55.1 s = 5.73 x 10\ :sup:`6` record writes over
ten powered years can't be served by the timer. Software must then turn the
timer off and request snapshots itself. A longer interval loses more on an
unsealed power loss, as described under resets above.

The timer requests a snapshot only when something was written, so the bounds
are for steady writes. A full log bank (512 blocks made dirty since the last
boundary), a snapshot command and a failed commit, which is retried at once,
each take a value and a record write beyond the timer's. Their rate depends
on the chip's workload and has not been measured, so the chip's budget must
leave room for them.

The block waits ``FLASH_TIMEOUT`` core cycles for a response (100,000 after
reset, set by software). The value must cover the controller's slowest record
write.

DRAM regions
------------

Software places three regions in DRAM by their base registers before it
restores or formats. They must not overlap, must lie in memory that the DRAM
controller serves, and must be reserved for the block. Another master that
writes them does not break the protection, but makes the lines it touches
fail their checks.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Region
     - Base register
     - Alignment
     - Size
   * - data
     - ``DATA_BASE``
     - 64 bytes
     - 64 MiB
   * - line tags
     - ``TAG_BASE``
     - 16 bytes
     - 8 MiB
   * - nodes
     - ``NODE_BASE``
     - 32 bytes
     - 4,793,472 bytes

The DRAM controller must accept INCR bursts of 1, 2 and 4 beats of 16 bytes,
and single-beat writes with 8 of the 16 strobes set. It may return responses
to different IDs in any order but must not interleave the beats of two read
bursts.

Boot sequence
-------------

After each core reset, software brings the block up in this order:

#. Write ``KEY0`` to ``KEY3`` and issue key load.
#. Write ``DATA_BASE``, ``TAG_BASE``, ``NODE_BASE`` and ``FLASH_TIMEOUT``.
   The time-out is set before restore because restore and format read and
   write the flash.
#. Issue restore. On a part whose flash holds no record, or when restore
   fails and the contents may be given up, issue format. A restore that
   failed with a flash error (a time-out) should be issued again before the
   contents are given up. Restore first even on a part meant to be
   formatted, because a format after reset starts from value 1 and is
   rejected once by a flash that holds a record.
#. Issue lock format, so that nothing later in the boot can start a new
   generation.
#. Set ``IRQ_ENABLE`` and ``SNAP_INTERVAL``.

A ``SNAP_INTERVAL`` of at least 1,000,000 cycles (12.8 ms) keeps the
sustained rate within 5% of one line per 28 cycles. A shorter interval loses
less on an unsealed power loss and costs rate, and the interval must also
meet the seal interval bounds above.

End of the counters
-------------------

A counter block has 2\ :sup:`32` majors in a session. Near their end the
block refuses the line writes that would use them up. A refused write takes
its four beats, gets SLVERR and changes nothing, and ``STATUS.counter_limit``
(bit 7) is set. Reads and the writes to other lines go on. No interrupt is
raised for it, so software should read ``STATUS`` when a write gets SLVERR.
The cases are given in the interface note (section Counters).

The refusals and the bit last until ``rst_n``. The restore after it starts a
new session, in which the same lines are written again. A reset planned for
this should follow a snapshot, as described under resets, so that no
unsealed change is lost.

Interrupt
---------

``ahb_irq`` is a level interrupt, active high, on ``hclk``. It is high while
an enabled bit of ``IRQ_STATUS`` is set and falls when software clears the
bits. It should go to the interrupt controller as a level-sensitive input in
the ``hclk`` domain. It is low during either reset.

Power
-----

The block's grid uses met1 rails, met4 vertical straps and met5 horizontal
straps. The met5 straps are the block's supply pins (``vccd1`` and ``vssd1``
in the LEF), 1.6 um wide at a pitch of 54.4 um for each net, and run the full
width of the core. In both revisions of release 1.3 (run r33) the ``vssd1``
straps start at y = 23.68 um and the ``vccd1`` straps at y = 50.88 um (lower
edges), 39 and 38 of them, from x = 10.12 um to 3,150.54 um. The LEF of each
revision gives the exact shapes. The SRAM rings inside each macro are tied
to the met5 straps that pass over it.

The chip's met5 grid over the block must use the same pitch and offset, so
that each of its straps lies on a strap of the block, VPWR on VPWR and VGND on
VGND. The chip lands on every strap, because the block's IR drop is computed
with the supply held along each met5 strap. Signals in the block use met1 to
met4, and the abstract obstructs exactly those layers (and li1 and the wells),
so the chip may route over the block only on met5, in the 25.6 um gaps
between the straps.

The static IR drop inside the block is held to 3% a rail (48 mV at 1.60 V),
with 4 mW assumed for each SRAM macro. That is the block's share. The
sign-off of release 1.3 (runs r33 and r34) found 0.803 mV on ``vccd1`` and
0.889 mV on ``vssd1`` in the base, and the same in the late change, at the power of the
sign-off workload, 92.45 mW (base) and 92.47 mW (late change) at
tt_025C_1v80. That power takes the macros from their typical-only view
(48.0 mW for the eight, about 6 mW each, above the 4 mW assumed), so these
figures are estimates. The chip's grid down to the block's met5 straps must
stay within its own share, because the drops add.

The sign-off runs no DRC density deck, and the block's GDS holds no metal
fill. Density is checked by the chip after its own fill, over the block too.

Pins and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Group
     - Side
     - Placement
   * - crossbar AXI4 slave (``s_axi_``)
     - north
     - x below 780 um from the west edge
   * - DRAM AXI4 master (``m_axi_``)
     - south
     - x below 780 um from the west edge
   * - flash port, AHB-Lite, clocks, resets, brownout, test, scan
     - west
     - ``clk`` at the middle, ``hclk`` beside the AHB pins

The crossbar should sit north of the block's west end and the DRAM controller
south of it. The block is 3,160.88 x 2,117.12 um, the outline frozen at RTL
freeze, in both revisions, and the exact outline comes with the LEF.

Port timing
-----------

The block's port budgets assume these external delays, counted from the mean
clock arrival, with every input driven by a sky130_fd_sc_hd__buf_4 and every
output loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Port group
     - Delay (ns)
     - Clock
   * - crossbar AXI (``s_axi_``)
     - 5.1
     - ``clk``
   * - DRAM AXI (``m_axi_``)
     - 4.5
     - ``clk``
   * - flash (``flash_``)
     - 6.4
     - ``clk``
   * - AHB-Lite (``ahb_``)
     - 9.0
     - ``hclk``
   * - scan, and every port in shift mode
     - 40% of the period
     - 40 ns clocks

Every input goes to a flop next to its pin and every output comes from one.
The standalone SDC of each mode and corner writes each budget as a number,
with the block's clock arrival at its reference register added, so that the
chip can read it without the sign-off helper.

Scan
----

The block is full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` flops and are balanced, and
chain 7 holds the ``hclk`` flops. ``scan_en`` selects shift and enables every
clock gate. Both clocks shift at 40 ns (25 MHz). ``test_mode`` must be high for
any scan test. It bypasses the reset synchronizers and holds
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid`` and
``flash_req_valid`` low, so a scan test never writes the DRAM or the flash.
It must be low in functional operation.

Revisions
---------

Two revisions are delivered. The base revision holds every node-MAC job that
dispatch takes after the record tag while a snapshot commits to flash. The late-change revision
holds only the jobs logged after the snapshot boundary, so fills go on during
a commit. The late change is a placement change on the base database, with
the same outline, pins, macros and clock tree, so either revision drops into
the same place in the chip. The first stepping ships the base revision.

Hand-off views
--------------

Each revision is handed off as GDS, LEF, Liberty, the netlist, SPEF and the
constraints (SDC), all built by make from the revision's final database. None
of them is committed. The base is built from this repository's routed
database, and the late change from the database and GDS of its placement
change, which ``make eco-final`` builds on the base's routed database:

::

   make views check-views
   make eco-final
   make views check-views VIEWS_REV=eco VIEWS_DB=build/mie_eco/eco_5_route_repair.odb

``make handoff-base`` and ``make handoff-eco`` run the same steps, and ``make
signoff`` runs both. The views land in ``build/mie/handoff/base`` or
``build/mie/handoff/eco``. The GDS is the ``final.gds`` beside the database
(``VIEWS_GDS``), and the netlists and the SPEF are written from the database
itself, so the late change needs no other variable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``mie.gds``
     - The merged final GDS, copied.
   * - ``mie.lef``
     - Abstract with every signal pin, met1 to met4 (and li1 and well)
       obstructions over the whole block, and the met5 straps as the
       ``vccd1`` and ``vssd1`` pins. met5 carries no obstruction.
   * - ``mie.v``, ``mie.pg.v``
     - Final netlist without power pins (no taps, decaps or fill, as the
       routed netlist), and with power pins (every cell but the two fill
       masters, which hold no devices).
   * - ``mie_<corner>.spef``
     - Parasitics extracted from the final layout at each corner.
   * - ``mie_<corner>.lib``
     - Timing model of the functional mode, one a corner.
   * - ``mie_<mode>_<corner>.sdc``
     - Standalone constraints of ``func`` and ``shift``, one a corner.

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The SRAMs have
a typical view only, which every corner takes with the derates of the SDC,
so all figures on SRAM paths are estimates.

We extract each corner with the kit's calibrated rules, the max set at
ss_100C_1v60, nom at tt_025C_1v80 and min at ff_n40C_1v95, and with the cut
resistances of the kit's nominal technology LEF. These are the rules and
pairing that the sign-off extracts with, so the views time as the sign-off
does. The flow's own platform rules are only used for estimates during the
layout.

Each timing model is written in a session of its own corner, from that
corner's SPEF and a view SDC that make derives from the functional SDC by
deleting its ``set_driving_cell`` line. A model's arcs are tables over the
slew at each pin, so the chip's own drivers give that slew, and the clock
port's driver is not counted into every arc. The model keeps the functional
mode's case analysis, so scan shift has no model and is timed flat.

The layout tool's timer counts the inputs of a gate that carry one signal
as switching together, which speeds the early edge through that gate; the
chip's static timer times them one by one. A model written with the layout
tool's default takes that speed-up into its hold arcs: at ss the hold arc of
``ahb_htrans[1]``, which the AHB decoder takes into one AND-OR gate on two
pins, gave 29.4 ps less slack than the routed block timed flat, and
``ahb_hready`` 14.8 ps (runs/r24 and r26). Each model is therefore written
with the inputs timed one by one, as the static timer reads them (runs/r27,
r28).

Derates
~~~~~~~

The view SDC keeps the block's OCV derates, 5% on cells and nets and 10% on
the SRAMs' own delays, whose view is typical-only. The model writer puts them
into the setup and hold arcs only, where the block's clock latency counts
early and its data path late. The clock-to-output arcs carry no derate. The
chip must therefore time the model as follows:

- derate the model's delay arcs as it derates every cell, by 5% late and
  early (``set_timing_derate -cell_delay``), and its own nets by 5%,
- add no check derate (``-cell_check``) to the model, because its setup and
  hold arcs already hold the block's OCV,
- give the model no SRAM derate. Every port is registered, so no port arc
  passes through an SRAM.

Note that this relies on a timer that applies a cell delay derate to the
model's delay arcs and leaves its setup and hold arcs alone, as the static
timer does. A timer that also derates check arcs by default would count the
block's OCV twice on every input.

We also tried a model written without derates, as is usual for a block
model, on the preliminary layout (the working tree on 7aae68b, with RTL
changes not yet committed) at ss_100C_1v60 only. With the chip's 5% on
it, the output arcs agreed with the routed block within 7 ps, but the setup
and hold slacks of the sampled inputs came out 0.05 to 0.19 ns optimistic,
the most on the ``clk`` ports with their longer clock latency, and up to
0.28 ns with a 5% check derate added.
A derate on a whole setup arc can't count the block's own clock latency early
and its data path late, so the un-derated model is not handed off. For flat
timing, the standalone SDC carries the same derates as the sign-off, the SRAM
lines included.

The standalone SDC is made by the static timer on the hand-off netlist with
the SPEF of its corner. It reads the mode's SDC as the sign-off does, with
the sign-off helper and the layout's clock latency, writes the constraints
out resolved, and replaces each port delay against a reference register by a
number: the budget plus the register's late clock arrival for setup and its
early arrival for hold (less, for an output delay). The arrivals stand in the
file's header. The layout tool evaluates the helper with another reference
register and another capture arrival than the timer, which put the setup
slack of ``s_axi_rdata[0]`` 0.13 ns apart at ss_100C_1v60 on the
preliminary layout, so the timer writes this view.

``make check-views`` reads every view back once with the open tools and
compares:

- every view of each corner and mode, present and not empty,
- LEF and GDS in KLayout: one top cell ``mie``, the outline, the pins against
  the netlist's ports, signal pins on met1 to met4, supply pins on met5 only,
  and no met5 obstruction,
- the plain netlist, linked in the timer, and the powered netlist, linked in
  Yosys against the kit's cell and SRAM models with their supply pins,
- each SPEF, read in the timer, where no driver of a loaded net may lack
  parasitics (the tie, spare and antenna cells whose outputs are open have
  none),
- each standalone SDC, read alone in the timer with no helper and without a
  warning (the timer drops a constraint that matches nothing with a warning
  only), where the worst setup and hold slack at every port must equal that
  of the mode's own SDC within 1 ps,
- each model, through a wrapper that instantiates it and with the chip's
  derates given under derates above, against the routed block with the SDC
  and its derates: the setup and hold slack of every input and the late and
  early slack of every output, within 20 ps. One input and one output of
  each interface (crossbar, DRAM, flash and AHB) get a line each, every other
  port a line only where it fails, and each corner a line with the count of
  arcs compared and the worst difference. An input that loads nothing in the
  routed netlist (unused address and ID bits) must have no arc in the model.
  Five ports are not compared: ``clk`` and ``hclk``, which start no data arc,
  and ``rst_n``, ``brownout_warn`` and ``hresetn``, which the functional SDC
  bounds by ``set_max_delay -ignore_clock_latency``. The standalone SDC
  carries that bound and the sdc item above checks it; the model turns it
  into a setup arc against its clock pin, latency included, and so reads
  0.3 to 3.4 ns apart from the routed block (r18, ss_100C_1v60). A chip
  that times these three inputs must take them from the standalone SDC.

Every data input drives one buffer at its pin, so the model's input pin
loads are those of a buffer. Timing-driven global placement buffers some
inputs with a single cell beside their far flops, and the placement's port
buffering leaves such an input as it is; the flow removes that cell after
the clock tree is built and puts the port's buffer at its pin
(``flow/cts.tcl``, ``port_buffer_reach``). Until r18, 21 flash response inputs
and two crossbar write data bits drove 0.1 to 0.18 pF of wire straight from
the pin (``rst_n`` 150 um), and the model of ``flash_rsp_data[14]`` was
91 ps off the routed setup slack at ss.

A view that is missing or can't be read, a timer session that ends early and
a line of the port slacks that can't be parsed each fail the check.

``make check-views-fails`` spoils one view of ss_100C_1v60 in a linked copy of
the views for each case below, and each case must fail on its own item. The
same items must pass on the views as built.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Spoiled view
     - Failing item
   * - ``arc``
     - model with the setup arc of ``s_axi_wdata[0]`` 0.3 ns late
       (``tests/cases/views_late_setup_arc.py``)
     - liberty, that arc
   * - ``arc_any``
     - model with the setup arc of ``m_axi_rdata[5]``, which has no line of
       its own, 0.3 ns late
     - liberty, that arc, and the corner's ``all_arcs`` line naming the port
   * - ``budget``
     - functional SDC with the late output delay of ``s_axi_rdata[0]``
       0.2 ns larger (``tests/cases/views_changed_budget.py``)
     - sdc ports, that port
   * - ``pin``
     - LEF without the pin ``s_axi_rdata[0]``
       (``tests/cases/views_removed_pin.py``)
     - layout pins, that pin missing
   * - ``missing``
     - SPEF removed
     - files, and the timer session
   * - ``unmatched``
     - functional SDC with a line for a port that does not exist
       (``tests/cases/views_unmatched_port.sdc``)
     - sdc read, one warning

Results on the views of both revisions of release 1.3 (run r34, ``make
handoff-base`` and ``make handoff-eco`` on r33's layouts): each passes 115
of 115 items. Every view of three corners and two modes is present, the LEF
and GDS give one top cell over the 3,160.88 x 2,117.12 um outline, and each
corner's model compares 1,886 arcs with the routed block, 30 inputs that load
nothing having no arc, the worst within 6.1 ps at ss, 5.9 ps at tt and
6.0 ps at ff. ``make views-fails-base`` and ``make views-fails-eco`` passed
in the same run: each spoiled case failed on its item.

Open items
----------

These stand open for the hand-off and must be closed or accepted before the
views of the final runs are released.

#. Derates on the timing models. The chip must time the models with a cell
   delay derate and no check derate, as given under derates above. This was
   checked in the static timer only.
#. Pin positions. The view check compares the LEF's pins with the netlist's
   ports by name and checks their layers, but not their positions, so a pin
   moved in the LEF alone would pass it.
#. View check figures. The view check and its bad-view cases ran on both
   revisions' views of release 1.3 in r34. The comparison of the
   un-derated model is from the preliminary layout and was not repeated.
#. Unsealed reset. A core reset or a loss of power without a completed seal
   loses more than the changes since the last record, as described under
   resets. This is a limit of the design.
#. Monotonic value space. The 32-bit monotonic value limits the number of
   commits over the product's life, as derived under seal interval.
#. Snapshots beyond the timer. The rate of full-bank, commanded and retried
   commits under the chip's workload is not measured, so it is not in the
   seal interval.
#. Density. The DRC density deck is not run by the sign-off, and the block
   carries no fill. The chip checks density after its own fill.
