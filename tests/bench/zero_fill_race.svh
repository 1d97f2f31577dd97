// ZERO-FILL AGAINST A READ'S LINE READ
// A write to a leaf never written re-signs its seven siblings as zero lines. A hit read issued just after the
// write's AW has its line read taken while the first zero line wants the re-sign stage.
task automatic test_zero_fill_race();
  int parent;
  int slots [7];
  int spacing;
  int written_line;
  int fresh_leaf;
  int first_sibling;
  int write_seq;
  int read_seq;
  int sibling_seq;
  int start;
  string what;
  int meetings;
  bring_up();
  slots = '{1, 0, 2, 3, 4, 6, 7};

  // White-box count of the cycles in which a zero line is ready for the stage port as a read's line read takes it
  meetings = 0;
  fork
    forever begin
      @(posedge clk);
      if (dut.u_walker.x_state == 3'd1 && dut.u_walker.next_zero && !dut.u_walker.stage_busy[2] &&
          dut.u_walker.x_line_slot != 4'd8 && dut.u_walker.x_line_slot[2:0] != dut.u_walker.queue_slot_copy[0] &&
          dut.u_walker.rd_accept_read_line)
        meetings++;
    end
  join_none

  // Parent 0xEA7 holds leaves 0x7538 to 0x753f. Each group of seven first writes line 7 of its slot 5.
  // Read latency 4 to 6, and spacings from the cycle after the AW to 40 cycles later.
  for (int tried = 0; tried < 3 * 41; tried++) begin
    parent = 32'hEA7 + 301 * (tried / 7);
    written_line = (parent * 8 + 5) * 8 + 7;
    if (tried % 7 == 0) begin
      void'(axi_write(written_line, random_line(), 4'h0));
      quiesce($sformatf("zero fill race: first write under parent %04h", parent));
    end
    dram_read_latency = 4 + tried % 3;
    spacing = tried / 3;
    fresh_leaf = parent * 8 + slots[tried % 7];
    first_sibling = fresh_leaf * 8 + ((slots[tried % 7] == 0) ? 1 : 0);
    what = $sformatf("zero fill race: leaf %05h, read latency %0d, read %0d cycles after the AW", fresh_leaf,
                     dram_read_latency, spacing + 1);
    write_seq = axi_write(fresh_leaf * 8 + 4, random_line(), 4'h1);
    start = int'(cycle);
    while (wr_tab[write_seq].accept_cycle == 0 && int'(cycle) - start < 2000)
      @(posedge clk);
    read_seq = axi_read_raw(32'(written_line) << 6, 8'd3, 3'd4, 2'b01, 4'h2, spacing, EXP_OK);
    axi_wait(3000, what);
    if (rd_tab[read_seq].status != TX_OK || wr_tab[write_seq].status != TX_OK)
      fail($sformatf("%s: write or read failed", what));

    // The sibling waits for its zero fill and then reads as zeros
    sibling_seq = axi_read(first_sibling, 4'h3);
    axi_wait(5000, $sformatf("%s, read of line %05h", what, first_sibling));
    if (rd_tab[sibling_seq].status != TX_OK || rd_tab[sibling_seq].data != '0)
      fail($sformatf("%s: line %05h read back %s, expected zeros with OKAY", what, first_sibling,
                     (rd_tab[sibling_seq].status == TX_OK) ? "data" : "an error"));
    wait_dram_quiet(40, 5000, what);
  end
  dram_read_latency = 12;
  note($sformatf("a zero line met a read's line read at the stage port in %0d cycles", meetings));
  if (meetings == 0)
    fail("zero fill race: no zero line met a read's line read at the stage port");
  quiesce("zero fill race");
  audit_lines("zero fill race");
endtask

`MIE_TEST("zero_fill_race", test_zero_fill_race())
