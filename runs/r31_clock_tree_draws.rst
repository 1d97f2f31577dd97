r31: clock tree trials on the frozen outline
============================================

The frozen outline (3,160.88 x 2,117.12 um, 97d4be1) is 31 um wider and
19 um taller than the die of releases 1.1 to 1.2.1. These trials took the
flow to the routed layout on one build folder each, eight threads, first
with the netlist of release 1.2.1 (RTL of 85c2da5) and then with the RTL
after the first four mends (52c6ac4). The insertion figures are the layout
tool's, at ss with derates, at the clock tree stage (placement parasitics)
and after the route repair (the kit's extraction rules), and for three
layouts the own clock report on the parasitics of a ``signoff run --only
slack,clocks``. SRAM paths rest on the typical-only model. Nothing here was
signed off in full.

The tree on the new outline
---------------------------

With the flow of 1.2.1, the layout of 1.2.1's netlist on the frozen outline
(t2) reads 3.929 ns at ss in the own clock report, mean 3.708 ns, against
3.219 ns for 1.2.1 on its own outline (r29). The sign-off slack check
passes (+0.879 ns setup, +0.097 ns hold). The tree is balanced to within
0.07 ns around 3.41 ns at the tree stage, so its depth sets the insertion,
not one late branch. The latest register's clock path runs through eleven
cells, about 4.9 mm of wire from the west pin, each stage 0.4 to 0.48 ns at
ss.

The tree builder sets its depth by the slew that its leaves aim at. Built
again on t2's placement, one session each, the last clk register at the
tree stage came at:

.. list-table::
   :header-rows: 1

   * - leaf slew aim (ns)
     - last clk register at the tree (ns)
     - largest slew at a register (ps, ss)
   * - builder's own, 0.163
     - 3.541
     - 201
   * - 0.17
     - 3.422
     - 173
   * - 0.18
     - 3.060
     - 183
   * - 0.19
     - 3.990
     - 193
   * - 0.20
     - 3.674
     - 208
   * - 0.22
     - 3.205
     - 226
   * - 0.25
     - 2.945
     - 263

There is no trend: each aim gives another depth. Clusters of 32 sinks
within 250 um gave 4.193 ns, a longest stage of 1,200 um changed nothing, a
skew bound of 0.3 or 0.4 ns changed nothing, and clkbuf_8 leaf drivers or
clkbuf_16 root and tree cells gave 4.12 and 5.25 ns. A second tree built in
the same session differs from a first one (the aim of 0.17 ns gave
3.415 ns after the builder's own and 4.317 ns built last), and a first tree
is the same at four and eight threads.

The aim of 0.18 ns (trial G) routed to 3.414 ns in the flow and read
3.458 ns at ss in the own clock report (mean 3.123 ns, 1.900 ns at tt and
1.267 ns at ff). Its sign-off clocks check passed with 131 ps of slew at
the clock pins at tt, against the limit of 150 ps, and a port skew of
0.211 ns. The same tree with the wider clock rule on every level above the
leaf nets (trial H) routed to 3.327 ns in the flow, 0.087 ns earlier, with
no DRC marker and +0.877 ns of setup.

From these the clock tree stage now builds the tree at several aims, each in
a session of its own from the placed database, and keeps the one whose last
clk register comes earliest (1bf0162, d76a7d8); aims stay at 0.19 ns or less
for the slew at tt, and every level above the leaf nets takes the wider rule.

On the mended RTL
-----------------

With the first four mends (b3, six aims, the standard rule) the builder's own
aim came first at 3.130 ns at the tree, the other five at 3.157 to
3.795 ns, and four more at 3.400 to 4.025 ns. It routed to 3.441 ns in the
flow and read 3.510 ns in the own clock report, 10 ps over the limit. With
fifteen aims and the wider rule (b4) the builder's own aim came first again
(3.130 ns, the next 3.168 ns), and the layout routed to 3.400 ns in the flow,
with +0.777 ns of setup, +0.085 ns of hold and no DRC marker. The wider rule
costs routing room: b4 has 25,304 gcell edges over the adjusted capacity at
global route against b3's 18,261 on the same netlist and placement (1.2.1's
netlist on the new outline, t2: 13,419), for 0.04 ns of insertion there.
This was seen only after r33 had started, and the rule is kept in 1.3. The late
change's ECO on b3 routed with +0.367 ns of setup.

What was not run: the own clock report and the sign-off on b4, and any trial
on the RTL of the fifth mend. The margin under 3.5 ns still rests on the
draw: fifteen aims give fifteen draws of one placement, not a tree of a
known depth.
