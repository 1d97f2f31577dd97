// Unit testbench of the DRAM master.
`timescale 1ns / 1ps

module tb_axi_master;

  localparam real HALF_PERIOD = 6.41;
  localparam bit [31:0] DATA_BASE = 32'h0100_0000;
  localparam bit [31:0] TAG_BASE  = 32'h0080_0000;
  localparam bit [31:0] NODE_BASE = 32'h0090_0000;

  logic clk;
  logic rst_n;
  logic test_mode;

  // DUT PORTS
  logic [3:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic         rd_valid;
  logic         rd_ready;
  logic [1:0]   rd_kind;
  logic [19:0]  rd_index;
  logic [2:0]   rd_tag;
  logic         rdata_valid;
  logic [1:0]   rdata_kind;
  logic [2:0]   rdata_tag;
  logic [1:0]   rdata_beat;
  logic         rdata_last;
  logic [127:0] rdata_data;
  logic         rdata_err;
  logic         wr_valid;
  logic         wr_ready;
  logic [1:0]   wr_kind;
  logic [19:0]  wr_index;
  logic [2:0]   wr_tag;
  logic [1:0]   wr_buf;
  logic [255:0] wr_data;
  logic [3:0]   wbuf_raddr;
  logic [127:0] wbuf_rdata;
  logic         wresp_valid;
  logic [1:0]   wresp_kind;
  logic [2:0]   wresp_tag;
  logic         wresp_err;

  mie_axi_master dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_bid     (bid),
    .m_axi_bresp   (bresp),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rid     (rid),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .data_base     (DATA_BASE),
    .tag_base      (TAG_BASE),
    .node_base     (NODE_BASE),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_kind       (rd_kind),
    .rd_index      (rd_index),
    .rd_tag        (rd_tag),
    .rdata_valid   (rdata_valid),
    .rdata_kind    (rdata_kind),
    .rdata_tag     (rdata_tag),
    .rdata_beat    (rdata_beat),
    .rdata_last    (rdata_last),
    .rdata_data    (rdata_data),
    .rdata_err     (rdata_err),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_kind       (wr_kind),
    .wr_index      (wr_index),
    .wr_tag        (wr_tag),
    .wr_buf        (wr_buf),
    .wr_data       (wr_data),
    .wbuf_raddr    (wbuf_raddr),
    .wbuf_rdata    (wbuf_rdata),
    .wresp_valid   (wresp_valid),
    .wresp_kind    (wresp_kind),
    .wresp_tag     (wresp_tag),
    .wresp_err     (wresp_err)
  );

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  int cycle;
  int errors;
  string fault;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(200000);
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR [cycle %0d] %s", cycle, what);
    end
  endtask

  function automatic bit [127:0] buffer_beat(input bit [3:0] address);
    return {32'hB0FF_E400, 28'd0, address, 32'h5555_0000, 28'd0, address};
  endfunction

  assign wbuf_rdata = buffer_beat(wbuf_raddr);

  function automatic bit [31:0] node_address(input int level, input int index);
    int offset[6] = '{0, 131072, 147456, 149504, 149760, 149792};
    return NODE_BASE + 32'(32 * (offset[level] + index));
  endfunction

  // DRAM MODEL
  // Beats are stored by 16-byte block. Each request waits its latency, which
  // is long for addresses in the slow set, and responses leave in the order
  // their latencies expire. The model runs on the rising edge like a register
  // stage, so it sees each handshake exactly as the DUT does.
  typedef struct {
    bit [3:0]  id;
    bit [31:0] addr;
    bit [7:0]  len;
    int        due;
  } request_t;

  typedef struct {
    string     kind;
    bit [3:0]  id;
    bit [31:0] addr;
    int        at;
  } event_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  strobe;
    bit         last;
  } data_beat_t;

  data_beat_t write_data_beats[$];
  bit [127:0] memory [bit [27:0]];
  bit         slow [bit [27:0]];
  bit         error_block [bit [27:0]];
  request_t   read_pending[$];
  request_t   write_addresses[$];
  request_t   write_pending[$];
  event_t     events[$];
  int         stall_percent;
  bit         read_active;
  request_t   read_current;
  int         read_beat;
  int         write_beat;

  function automatic int latency(input bit [31:0] addr);
    return slow.exists(addr[31:4]) ? 80 : 4;
  endfunction

  function automatic bit random_ready();
    return ($urandom_range(99) >= stall_percent);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      bvalid  <= 1'b0;
      read_active = 1'b0;
      write_beat  = 0;
    end else begin
      if (arvalid && arready) begin
        read_pending.push_back('{arid, araddr, arlen, cycle + latency(araddr)});
        events.push_back('{"AR", arid, araddr, cycle});
      end
      if (awvalid && awready) begin
        write_addresses.push_back('{awid, awaddr, awlen, 0});
        events.push_back('{"AW", awid, awaddr, cycle});
      end
      if (wvalid && wready) begin
        write_data_beats.push_back('{wdata, wstrb, wlast});
      end
      while ((write_addresses.size() != 0) && (write_data_beats.size() != 0)) begin
        request_t   head;
        data_beat_t beat;
        bit [27:0]  block;
        head  = write_addresses[0];
        beat  = write_data_beats.pop_front();
        block = head.addr[31:4] + 28'(write_beat);
        if (!memory.exists(block)) begin
          memory[block] = '0;
        end
        for (int k = 0; k < 16; k++) begin
          if (beat.strobe[k]) begin
            memory[block][8 * k +: 8] = beat.data[8 * k +: 8];
          end
        end
        check(beat.last == (write_beat == int'(head.len)), "WLAST on the last beat");
        if (write_beat == int'(head.len)) begin
          head.due = cycle + latency(head.addr);
          write_pending.push_back(head);
          void'(write_addresses.pop_front());
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end
      if (bvalid && bready) begin
        events.push_back('{"B", bid, 32'd0, cycle});
        bvalid <= 1'b0;
      end
      if (rvalid && rready) begin
        if (rlast) begin
          events.push_back('{"RLAST", rid, read_current.addr, cycle});
          read_active = 1'b0;
        end else begin
          read_beat++;
        end
        rvalid <= 1'b0;
      end
      if (!read_active) begin
        for (int i = 0; i < read_pending.size(); i++) begin
          if (read_pending[i].due <= cycle) begin
            read_current = read_pending[i];
            read_pending.delete(i);
            read_active  = 1'b1;
            read_beat    = 0;
            break;
          end
        end
      end
      if (read_active && (!rvalid || rready) && random_ready()) begin
        bit [27:0] block;
        block  = read_current.addr[31:4] + 28'(read_beat);
        rvalid <= 1'b1;
        rid    <= read_current.id;
        rdata  <= memory.exists(block) ? memory[block] : 128'd0;
        rresp  <= error_block.exists(read_current.addr[31:4]) ? 2'b10 : 2'b00;
        rlast  <= (read_beat == int'(read_current.len));
      end
      if (!bvalid || bready) begin
        for (int i = 0; i < write_pending.size(); i++) begin
          if (write_pending[i].due <= cycle) begin
            bvalid <= 1'b1;
            bid    <= write_pending[i].id;
            bresp  <= error_block.exists(write_pending[i].addr[31:4]) ? 2'b10 : 2'b00;
            write_pending.delete(i);
            break;
          end
        end
      end
      arready <= random_ready();
      awready <= random_ready();
      wready  <= random_ready();
    end
  end

  // CALLER SIDE
  typedef struct {
    bit [1:0]   kind;
    bit [2:0]   tag;
    bit [1:0]   beat;
    bit         last;
    bit [127:0] data;
    bit         err;
  } beat_t;

  typedef struct {
    bit [1:0] kind;
    bit [2:0] tag;
    bit       err;
  } wresp_t;

  beat_t  read_beats[$];
  wresp_t write_responses[$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (rdata_valid) begin
        read_beats.push_back('{rdata_kind, rdata_tag, rdata_beat, rdata_last, rdata_data, rdata_err});
      end
      if (wresp_valid) begin
        write_responses.push_back('{wresp_kind, wresp_tag, wresp_err});
      end
      if (test_mode) begin
        check(!arvalid && !awvalid && !wvalid, "valid outputs low in test mode");
      end
    end
  end

  task automatic read_command(input bit [1:0] kind, input bit [19:0] index, input bit [2:0] tag);
    @(negedge clk);
    rd_valid = 1'b1;
    rd_kind  = kind;
    rd_index = index;
    rd_tag   = tag;
    while (!rd_ready) @(negedge clk);
    @(negedge clk);
    rd_valid = 1'b0;
  endtask

  task automatic write_command(input bit [1:0] kind, input bit [19:0] index, input bit [2:0] tag,
                               input bit [1:0] buffer, input bit [255:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_kind  = kind;
    wr_index = index;
    wr_tag   = tag;
    wr_buf   = buffer;
    wr_data  = data;
    while (!wr_ready) @(negedge clk);
    @(negedge clk);
    wr_valid = 1'b0;
    wr_data  = 'x;
  endtask

  task automatic wait_reads(input int count);
    int limit;
    limit = cycle + 400;
    while ((read_beats.size() < count) && (cycle < limit)) @(negedge clk);
    check(read_beats.size() >= count, $sformatf("expected %0d read beats, saw %0d", count, read_beats.size()));
  endtask

  task automatic wait_writes(input int count);
    int limit;
    limit = cycle + 400;
    while ((write_responses.size() < count) && (cycle < limit)) @(negedge clk);
    check(write_responses.size() >= count, $sformatf("expected %0d write responses, saw %0d", count, write_responses.size()));
  endtask

  function automatic int find_event(input string kind, input bit [31:0] addr, input int nth = 0);
    int seen;
    seen = 0;
    foreach (events[i]) begin
      if ((events[i].kind == kind) && (events[i].addr == addr)) begin
        if (seen == nth) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int completion_of(input int request);
    string done_kind;
    done_kind = (events[request].kind == "AR") ? "RLAST" : "B";
    for (int i = request + 1; i < events.size(); i++) begin
      if ((events[i].kind == done_kind) && (events[i].id == events[request].id)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic clear_logs();
    read_beats.delete();
    write_responses.delete();
    events.delete();
  endtask

  // TESTS
  task automatic test_kinds();
    bit [255:0] node_data;
    bit [1:0]   line_kind;
    int         request;
    node_data = {128'hC0DE_0001_0000_0000_0000_0000_0000_0011, 128'hC0DE_0000_0000_0000_0000_0000_0000_0010};
    line_kind = (fault == "kinds") ? 2'd2 : 2'd0;
    clear_logs();
    write_command(line_kind, 20'd5, 3'd1, 2'd2, '0);
    write_command(2'd1, 20'd7, 3'd2, 2'd0, {192'd0, 64'h1122_3344_5566_7788});
    write_command(2'd1, 20'd6, 3'd3, 2'd0, {192'd0, 64'hAABB_CCDD_EEFF_0099});
    write_command(2'd2, {3'd2, 17'd9}, 3'd4, 2'd0, node_data);
    wait_writes(4);
    request = find_event("AW", DATA_BASE + 32'h140);
    check(request >= 0, "line write at DATA_BASE + 64 * line");
    check(find_event("AW", TAG_BASE + 32'h30, 0) >= 0 && find_event("AW", TAG_BASE + 32'h30, 1) >= 0, "tag writes at the 16-byte block of TAG_BASE + 8 * line");
    check(find_event("AW", node_address(2, 9)) >= 0, "node write at NODE_BASE + 32 * (OFFSET + index)");
    for (int beat = 0; beat < 4; beat++) begin
      check(memory[(DATA_BASE[31:4] + 28'h14 + 28'(beat))] == buffer_beat({2'd2, 2'(beat)}), $sformatf("line beat %0d from the write buffer", beat));
    end
    check(memory[TAG_BASE[31:4] + 28'h3] == 128'h1122_3344_5566_7788_AABB_CCDD_EEFF_0099, "two tags share one beat by strobes");
    check(memory[node_address(2, 9) >> 4] == node_data[127:0], "node beat 0");
    check(memory[(node_address(2, 9) >> 4) + 1] == node_data[255:128], "node beat 1");
    foreach (write_responses[i]) begin
      check(!write_responses[i].err, "write responses OKAY");
    end
    check(write_responses[0].kind == 2'd0 && write_responses[0].tag == 3'd1, "line write response kind and tag");

    read_command(2'd0, 20'd5, 3'd5);
    wait_reads(4);
    for (int beat = 0; beat < 4; beat++) begin
      check(read_beats[beat].kind == 2'd0 && read_beats[beat].tag == 3'd5, "line read kind and tag");
      check(read_beats[beat].beat == 2'(beat) && read_beats[beat].last == (beat == 3), "line read beat numbers");
      check(read_beats[beat].data == buffer_beat({2'd2, 2'(beat)}), "line read data");
    end
    read_command(2'd1, 20'd7, 3'd6);
    wait_reads(5);
    check(read_beats[4].kind == 2'd1 && read_beats[4].last, "tag read is one beat");
    check(read_beats[4].data == 128'h1122_3344_5566_7788, "odd line tag in [63:0]");
    read_command(2'd1, 20'd6, 3'd7);
    wait_reads(6);
    check(read_beats[5].data == 128'hAABB_CCDD_EEFF_0099, "even line tag in [63:0]");
    read_command(2'd2, {3'd2, 17'd9}, 3'd0);
    wait_reads(8);
    check(read_beats[6].kind == 2'd2 && read_beats[7].last && !read_beats[6].last, "node read is two beats");
    check({read_beats[7].data, read_beats[6].data} == node_data, "node read data");
    check(find_event("AR", TAG_BASE + 32'h30) >= 0, "tag read address");
  endtask

  task automatic test_order();
    int write_x;
    int read_x;
    int read_y;
    int read_l;
    int write_l;
    int write_m;
    int tag_first;
    int tag_second;
    bit [31:0] node_x;
    bit [31:0] node_y;
    clear_logs();
    node_x = node_address(1, 100);
    node_y = node_address(1, 101);
    slow[node_x[31:4]] = 1'b1;

    // Read after write of one node
    if (fault == "order") begin
      fork
        read_command(2'd2, {3'd1, 17'd100}, 3'd1);
        begin
          @(negedge clk);
          write_command(2'd2, {3'd1, 17'd100}, 3'd1, 2'd0, {2{128'h1234}});
        end
      join
    end else begin
      write_command(2'd2, {3'd1, 17'd100}, 3'd1, 2'd0, {2{128'h1234}});
      read_command(2'd2, {3'd1, 17'd100}, 3'd1);
    end
    read_command(2'd2, {3'd1, 17'd101}, 3'd2);
    wait_reads(4);
    wait_writes(1);
    write_x = find_event("AW", node_x);
    read_x  = find_event("AR", node_x);
    read_y  = find_event("AR", node_y);
    check(write_x >= 0 && read_x >= 0 && read_y >= 0, "order test requests seen");
    check(completion_of(write_x) >= 0 && completion_of(write_x) < read_x, "read of a node waits for the earlier write's B");
    check(events[read_y].at < events[completion_of(write_x)].at, "read of another node is not held");
    check(read_beats[0].data == 128'h1234 || read_beats[2].data == 128'h1234, "read returns the written node");

    // Write after read of one line
    clear_logs();
    slow[(DATA_BASE[31:4] + 28'd4 * 28'd40)] = 1'b1;
    read_command(2'd0, 20'd40, 3'd3);
    write_command(2'd0, 20'd40, 3'd4, 2'd1, '0);
    write_command(2'd0, 20'd41, 3'd5, 2'd1, '0);
    wait_writes(2);
    wait_reads(4);
    read_l  = find_event("AR", DATA_BASE + 32'(64 * 40));
    write_l = find_event("AW", DATA_BASE + 32'(64 * 40));
    write_m = find_event("AW", DATA_BASE + 32'(64 * 41));
    check(read_l >= 0 && write_l >= 0 && write_m >= 0, "write after read requests seen");
    check(completion_of(read_l) >= 0 && completion_of(read_l) < write_l, "write of a line waits for the earlier read's last beat");
    check(events[write_m].at < events[completion_of(read_l)].at, "write of another line is not held");

    // Write after write of two tags in one beat
    clear_logs();
    slow[TAG_BASE[31:4] + 28'd1] = 1'b1;
    write_command(2'd1, 20'd2, 3'd6, 2'd0, {192'd0, 64'h2222});
    write_command(2'd1, 20'd3, 3'd7, 2'd0, {192'd0, 64'h3333});
    wait_writes(2);
    tag_first  = find_event("AW", TAG_BASE + 32'h10, 0);
    tag_second = find_event("AW", TAG_BASE + 32'h10, 1);
    check(tag_first >= 0 && tag_second >= 0, "tag writes seen");
    check(completion_of(tag_first) < tag_second, "second write to one beat waits for the first B");
    check(memory[TAG_BASE[31:4] + 28'd1] == {64'h3333, 64'h2222}, "both tags stored");
  endtask

  task automatic test_outstanding();
    clear_logs();
    for (int i = 0; i < 6; i++) begin
      read_command(2'd0, 20'd200 + 20'(i), 3'(i));
    end
    for (int i = 0; i < 6; i++) begin
      write_command(2'd0, 20'd300 + 20'(i), 3'(i), 2'(i), '0);
    end
    wait_reads(24);
    wait_writes(6);
    for (int i = 0; i < 6; i++) begin
      check(memory[DATA_BASE[31:4] + 28'(4 * (300 + i))] == buffer_beat({2'(i), 2'd0}), "line written from its own buffer");
    end
  endtask

  task automatic test_test_mode_hold();
    clear_logs();
    test_mode = 1'b1;
    read_command(2'd2, {3'd3, 17'd5}, 3'd1);
    write_command(2'd1, 20'd99, 3'd2, 2'd0, {192'd0, 64'h9999});
    write_command(2'd0, 20'd98, 3'd3, 2'd3, '0);
    repeat (15) @(negedge clk);
    if (fault == "test_mode") begin
      test_mode = 1'b0;
      @(negedge clk);
      test_mode = 1'b1;
    end
    repeat (15) @(negedge clk);
    check(events.size() == 0, "no request leaves in test mode");
    test_mode = 1'b0;
    wait_reads(2);
    wait_writes(2);
    check(memory[TAG_BASE[31:4] + 28'd49][127:64] == 64'h9999, "held tag write completes");
  endtask

  task automatic test_errors();
    clear_logs();
    error_block[node_address(4, 3) >> 4] = 1'b1;
    error_block[(DATA_BASE >> 4) + 28'd4 * 28'd500] = 1'b1;
    read_command(2'd2, {3'd4, 17'd3}, 3'd2);
    write_command(2'd0, 20'd500, 3'd1, 2'd0, '0);
    wait_reads(2);
    wait_writes(1);
    check(read_beats[0].err && read_beats[1].err, "read SLVERR reported on each beat");
    check(write_responses[0].err, "write SLVERR reported");
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    errors        = 0;
    cycle         = 0;
    stall_percent = 25;
    rst_n         = 1'b0;
    test_mode     = 1'b0;
    rd_valid      = 1'b0;
    rd_kind       = '0;
    rd_index      = '0;
    rd_tag        = '0;
    wr_valid      = 1'b0;
    wr_kind       = '0;
    wr_index      = '0;
    wr_tag        = '0;
    wr_buf        = '0;
    wr_data       = '0;
    repeat (4) @(negedge clk);
    check(!rd_ready && !wr_ready && !rready && !bready, "no command or response taken during reset");
    rst_n = 1'b1;
    test_kinds();
    test_order();
    test_outstanding();
    test_test_mode_hold();
    test_errors();
    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_axi_master fault=%s", fault);
      $finish;
    end else begin
      $display("FAIL tb_axi_master fault=%s errors=%0d", fault, errors);
      $fatal(1, "checks failed");
    end
  end

endmodule
