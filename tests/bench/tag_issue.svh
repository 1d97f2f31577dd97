// TAG WRITE HELD BEHIND A READ OF ITS BEAT
// Write commands at the DRAM port
int          tag_issue_aw_cycle [$];
logic [31:0] tag_issue_aw_addr [$];

always @(posedge clk)
  if (rst_n && !test_mode && m_axi_awvalid && m_axi_awready) begin
    tag_issue_aw_cycle.push_back(int'(cycle));
    tag_issue_aw_addr.push_back(m_axi_awaddr);
  end

// Cycle of AW number k (from 0) to an address at or after a cycle, or -1
function automatic int tag_issue_aw(input logic [31:0] addr, input int from, input int k);
  int seen;
  seen = 0;
  foreach (tag_issue_aw_cycle[i])
    if (tag_issue_aw_cycle[i] >= from && tag_issue_aw_addr[i] == addr) begin
      if (seen == k)
        return tag_issue_aw_cycle[i];
      seen++;
    end
  return -1;
endfunction

function automatic int tag_issue_aws_after(input int from);
  int count;
  count = 0;
  foreach (tag_issue_aw_cycle[i])
    if (tag_issue_aw_cycle[i] >= from)
      count++;
  return count;
endfunction

task automatic test_tag_issue();
  int line;
  int first;
  int second;
  int read;
  int count;
  int start;
  int data_aw [2];
  int tag_aw [2];
  int seal_request;
  logic [31:0] beat;
  bring_up();

  // L and L + 1 share one tag beat, so the read of L + 1 holds the tag write of L at the master
  line = 32'h4e202;
  beat = tag_addr(line) & ~32'hf;
  void'(axi_write(line, random_line(), 4'h1));
  void'(axi_write(line + 1, random_line(), 4'h2));
  void'(axi_write(line + 2, random_line(), 4'h2));
  quiesce("tag issue: lines written");

  // B no earlier than the tag beat on m_axi_w
  dram_read_latency = 200;
  count = tag_write_count.exists(line) ? tag_write_count[line] : 0;
  first = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h3, 0, 0, 0, EXP_OK);
  read = axi_read_raw(32'(line + 1) << 6, 8'd3, 3'd4, 2'b01, 4'h4, 8, EXP_OK);
  quiesce("tag issue: write then read of the shared beat");
  if (!tag_write_count.exists(line) || tag_write_count[line] != count + 1)
    fail($sformatf("tag issue: expected one tag write for line %0d", line));
  else if (wr_tab[first].done_cycle < tag_beat_cycle[line])
    fail($sformatf("tag issue: B of line %0d at cycle %0d, before its tag beat on m_axi_w at %0d", line,
                   wr_tab[first].done_cycle, tag_beat_cycle[line]));
  note($sformatf("tag beat at %0d, B at %0d, read accepted at %0d", tag_beat_cycle[line], wr_tab[first].done_cycle,
                 rd_tab[read].accept_cycle));

  // Every command of the first write before any of the second
  dram_read_latency = 150;
  start = int'(cycle);
  first = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h5, 0, 0, 0, EXP_OK);
  read = axi_read_raw(32'(line + 1) << 6, 8'd3, 3'd4, 2'b01, 4'h6, 2, EXP_OK);
  second = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h7, 8, 8, 0, EXP_OK);
  quiesce("tag issue: two writes around a read of the shared beat");
  for (int k = 0; k < 2; k++) begin
    data_aw[k] = tag_issue_aw(line_addr(line), start, k);
    tag_aw[k] = tag_issue_aw(beat, start, k);
  end
  note($sformatf("accepted at %0d, %0d, %0d; line AWs at %0d and %0d, tag AWs at %0d and %0d",
                 wr_tab[first].accept_cycle, rd_tab[read].accept_cycle, wr_tab[second].accept_cycle,
                 data_aw[0], data_aw[1], tag_aw[0], tag_aw[1]));
  if (data_aw[1] < 0 || tag_aw[1] < 0)
    fail($sformatf("tag issue: line AWs at %0d and %0d, tag AWs at %0d and %0d, expected two of each",
                   data_aw[0], data_aw[1], tag_aw[0], tag_aw[1]));
  else if (data_aw[1] <= tag_aw[0])
    fail($sformatf("tag issue: second write's line AW at %0d before the first write's tag AW at %0d", data_aw[1], tag_aw[0]));
  if (wr_tab[first].accept_cycle > rd_tab[read].accept_cycle || rd_tab[read].accept_cycle > wr_tab[second].accept_cycle)
    fail("tag issue: the read was not accepted between the two writes");
  if (tag_aw[0] >= 0 && wr_tab[first].done_cycle <= tag_aw[0])
    fail($sformatf("tag issue: B of the first write at %0d, before its tag AW at %0d", wr_tab[first].done_cycle, tag_aw[0]));

  // The order holds while later accesses to other lines are taken
  start = int'(cycle);
  first = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h5, 0, 0, 0, EXP_OK);
  read = axi_read_raw(32'(line + 1) << 6, 8'd3, 3'd4, 2'b01, 4'h6, 2, EXP_OK);
  second = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h7, 8, 8, 0, EXP_OK);
  void'(axi_read_raw(32'(line + 2) << 6, 8'd3, 3'd4, 2'b01, 4'h8, 30, EXP_OK));
  quiesce("tag issue: two writes around a read of the shared beat, then a read of another line");
  for (int k = 0; k < 2; k++) begin
    data_aw[k] = tag_issue_aw(line_addr(line), start, k);
    tag_aw[k] = tag_issue_aw(beat, start, k);
  end
  note($sformatf("with a later read: line AWs at %0d and %0d, tag AWs at %0d and %0d", data_aw[0], data_aw[1],
                 tag_aw[0], tag_aw[1]));
  if (data_aw[1] < 0 || tag_aw[1] < 0)
    fail($sformatf("tag issue: line AWs at %0d and %0d, tag AWs at %0d and %0d, expected two of each",
                   data_aw[0], data_aw[1], tag_aw[0], tag_aw[1]));
  else if (data_aw[1] <= tag_aw[0])
    fail($sformatf("tag issue: with a later read, second write's line AW at %0d before the first write's tag AW at %0d",
                   data_aw[1], tag_aw[0]));

  // The seal after B waits for the tag write, and nothing is written after it
  dram_read_latency = 1500;
  reg_write(REG_FLASH_TIMEOUT, 32'd5000);
  start = int'(cycle);
  first = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h8, 0, 0, 0, EXP_OK);
  read = axi_read_raw(32'(line + 1) << 6, 8'd3, 3'd4, 2'b01, 4'h9, 8, EXP_OK);
  while (wr_tab[first].status == TX_PENDING && int'(cycle) - start < 20000)
    @(posedge clk);
  if (wr_tab[first].status != TX_OK)
    fatal("tag issue: the write before the warning got no OKAY");
  brownout_warn = 1'b1;
  wait_status(32'h1 << ST_SEALED, 32'h1 << ST_SEALED, 100000, "tag issue: seal");
  seal_request = flash_write_request_cycle;
  tag_aw[0] = tag_issue_aw(beat, start, 0);
  note($sformatf("B at %0d, tag AW at %0d, seal's flash request at %0d, sealed seen at %0d", wr_tab[first].done_cycle,
                 tag_aw[0], seal_request, int'(cycle)));
  if (tag_aw[0] < 0 || tag_aw[0] > seal_request)
    fail($sformatf("tag issue: tag write of line %0d not issued before the seal's flash request at %0d", line, seal_request));
  if (tag_issue_aws_after(seal_request) != 0)
    fail($sformatf("tag issue: %0d DRAM writes after the seal's flash request", tag_issue_aws_after(seal_request)));

  // Power lost at the seal, then the line read back after a restore
  keep_sealed_counters();
  dram_read_latency = 12;
  brownout_warn = 1'b0;
  core_restart(1, "tag issue: restore after the seal");
  void'(axi_read(line, 4'ha));
  void'(axi_read(line + 1, 4'hb));
  quiesce("tag issue: reads after the restore");
  audit_lines("tag issue");
endtask

`MIE_TEST("tag_issue", test_tag_issue())
