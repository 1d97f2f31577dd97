// DRAM AXI4 master for lines, line tags and counter nodes.
module mie_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,     // AWVALID, WVALID and ARVALID forced low
  input  logic         scan_en,

  // DRAM AXI4 MASTER
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // REGION BASES
  input  logic [31:0]  data_base,
  input  logic [31:0]  tag_base,
  input  logic [31:0]  node_base,

  // READ COMMANDS
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [1:0]   rd_kind,       // 0 line, 1 line tag, 2 node
  input  logic [19:0]  rd_index,      // line index, or {level, index in level} for a node
  input  logic [2:0]   rd_tag,        // returned with the data

  // READ DATA
  output logic         rdata_valid,
  output logic [1:0]   rdata_kind,
  output logic [2:0]   rdata_tag,
  output logic [1:0]   rdata_beat,
  output logic         rdata_last,
  output logic [127:0] rdata_data,    // a line tag in [63:0]
  output logic         rdata_err,     // SLVERR or DECERR on this beat

  // WRITE COMMANDS
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [1:0]   wr_kind,
  input  logic [19:0]  wr_index,
  input  logic [2:0]   wr_tag,
  input  logic [1:0]   wr_buf,        // line: the slave's write buffer
  input  logic [255:0] wr_data,       // node: {beat 1, beat 0}; line tag: [63:0]

  // LINE DATA FROM THE SLAVE'S WRITE BUFFER
  output logic [3:0]   wbuf_raddr,
  input  logic [127:0] wbuf_rdata,

  // WRITE RESPONSES
  output logic         wresp_valid,
  output logic [1:0]   wresp_kind,
  output logic [2:0]   wresp_tag,
  output logic         wresp_err,

  // COMMANDS AT THE PORT
  output logic         rsent_valid,   // an AR is loaded into the pin register
  output logic [1:0]   rsent_kind,
  output logic [2:0]   rsent_tag,
  output logic         wsent_valid,   // the last W beat of a burst is loaded into the pin register
  output logic [1:0]   wsent_kind,
  output logic [2:0]   wsent_tag
);

  localparam logic [1:0] KIND_LINE  = 2'd0;
  localparam logic [1:0] KIND_TAG   = 2'd1;
  localparam logic [1:0] KIND_NODE  = 2'd2;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [2:0] SIZE_16    = 3'd4;

  // ADDRESS OF A COMMAND
  // Addresses are kept as 16-byte block numbers, bits [31:4]
  function automatic logic [17:0] level_offset(input logic [2:0] level);
    case (level)
      3'd0:    level_offset = 18'd0;
      3'd1:    level_offset = 18'd131072;
      3'd2:    level_offset = 18'd147456;
      3'd3:    level_offset = 18'd149504;
      3'd4:    level_offset = 18'd149760;
      3'd5:    level_offset = 18'd149792;
      default: level_offset = 18'd0;
    endcase
  endfunction

  function automatic logic [27:0] block_address(input logic [1:0] kind, input logic [19:0] index,
                                                input logic [31:0] data_base_in, input logic [31:0] tag_base_in,
                                                input logic [31:0] node_base_in);
    logic [17:0] node_number;
    node_number = level_offset(index[19:17]) + {1'b0, index[16:0]};
    case (kind)
      KIND_TAG:  block_address = tag_base_in[31:4] + {9'd0, index[19:1]};
      KIND_NODE: block_address = node_base_in[31:4] + {9'd0, node_number, 1'b0};
      default:   block_address = data_base_in[31:4] + {6'd0, index, 2'b00};
    endcase
  endfunction

  // Aligned blocks of 64, 32 or 16 bytes overlap when they agree above the larger one
  function automatic logic blocks_overlap(input logic [27:0] address_a, input logic [1:0] kind_a,
                                          input logic [27:0] address_b, input logic [1:0] kind_b);
    logic upper_equal;
    logic bit5_equal;
    logic bit4_equal;
    upper_equal    = (address_a[27:2] == address_b[27:2]);
    bit5_equal     = (address_a[1] == address_b[1]) | (kind_a == KIND_LINE) | (kind_b == KIND_LINE);
    bit4_equal     = (address_a[0] == address_b[0]) | (kind_a != KIND_TAG) | (kind_b != KIND_TAG);
    blocks_overlap = upper_equal & bit5_equal & bit4_equal;
  endfunction

  function automatic logic [1:0] last_beat(input logic [1:0] kind);
    case (kind)
      KIND_TAG:  last_beat = 2'd0;
      KIND_NODE: last_beat = 2'd1;
      default:   last_beat = 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] first_free(input logic [3:0] busy);
    if (!busy[0]) begin
      first_free = 2'd0;
    end else if (!busy[1]) begin
      first_free = 2'd1;
    end else if (!busy[2]) begin
      first_free = 2'd2;
    end else begin
      first_free = 2'd3;
    end
  endfunction

  // PIN REGISTERS
  logic         b_valid_in;
  logic [1:0]   b_slot_in;
  logic [1:0]   b_resp_in;
  logic         r_valid_in;
  logic [1:0]   r_slot_in;
  logic [127:0] r_data_in;
  logic [1:0]   r_resp_in;
  logic         r_last_in;
  logic         b_ready_last;
  logic         r_ready_last;
  logic         b_taken;
  logic         r_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_in   <= 1'b0;
      r_valid_in   <= 1'b0;
      m_axi_bready <= 1'b0;
      m_axi_rready <= 1'b0;
      b_ready_last <= 1'b0;
      r_ready_last <= 1'b0;
    end else begin
      b_valid_in   <= m_axi_bvalid;
      r_valid_in   <= m_axi_rvalid;
      m_axi_bready <= 1'b1;
      m_axi_rready <= 1'b1;
      b_ready_last <= m_axi_bready;
      r_ready_last <= m_axi_rready;
    end
  end

  // IDs carry the slot number in bits [1:0]; bits [3:2] are always zero
  always_ff @(posedge clk) begin
    b_slot_in <= m_axi_bid[1:0];
    b_resp_in <= m_axi_bresp;
    r_slot_in <= m_axi_rid[1:0];
    r_data_in <= m_axi_rdata;
    r_resp_in <= m_axi_rresp;
    r_last_in <= m_axi_rlast;
  end

  assign b_taken = b_valid_in & b_ready_last;
  assign r_taken = r_valid_in & r_ready_last;

  // SLOT TABLES
  logic [3:0]   read_busy;
  logic [3:0]   read_new;
  logic [3:0]   read_issued;
  logic [1:0]   read_kind    [4];
  logic [2:0]   read_tag     [4];
  logic [3:0]   read_half;
  logic [27:0]  read_address [4];
  logic [3:0]   read_wait    [4];    // older overlapping writes, one bit a write slot
  logic [1:0]   read_beat    [4];

  logic [3:0]   write_busy;
  logic [3:0]   write_new;
  logic [3:0]   write_issued;
  logic [1:0]   write_kind    [4];
  logic [2:0]   write_tag     [4];
  logic [3:0]   write_half;
  logic [1:0]   write_buffer  [4];
  logic [27:0]  write_address [4];
  logic [3:0]   write_wait_read  [4];
  logic [3:0]   write_wait_write [4];
  logic [255:0] write_data    [4];

  // COMMAND ACCEPTANCE
  logic       read_accept;
  logic       write_accept;
  logic [1:0] read_alloc_slot;
  logic [1:0] write_alloc_slot;
  logic [3:0] read_alloc;
  logic [3:0] write_alloc;
  logic [3:0] read_complete;
  logic [3:0] write_complete;
  logic [3:0] read_busy_next;
  logic [3:0] write_busy_next;

  assign read_accept      = rd_valid & rd_ready;
  assign write_accept     = wr_valid & wr_ready;
  assign read_alloc_slot  = first_free(read_busy);
  assign write_alloc_slot = first_free(write_busy);
  assign read_alloc       = read_accept ? (4'b0001 << read_alloc_slot) : 4'b0000;
  assign write_alloc      = write_accept ? (4'b0001 << write_alloc_slot) : 4'b0000;
  assign read_complete    = (r_taken && r_last_in) ? (4'b0001 << r_slot_in) : 4'b0000;
  assign write_complete   = b_taken ? (4'b0001 << b_slot_in) : 4'b0000;
  assign read_busy_next   = (read_busy | read_alloc) & ~read_complete;
  assign write_busy_next  = (write_busy | write_alloc) & ~write_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      rd_ready <= ~&read_busy_next;
      wr_ready <= ~&write_busy_next;
    end
  end

  // ORDER CHECK OF NEW COMMANDS
  // A command is new in the cycle after its acceptance. A read accepted in
  // the same cycle as a write counts as the earlier of the two. A new write's
  // address and kind are kept in flops of their own, equal to its slot's,
  // because its compare leads to the write data select.
  logic [1:0]  new_read_slot;
  logic [27:0] new_write_address;
  logic [1:0]  new_write_kind;
  logic [3:0]  new_read_wait;
  logic [3:0]  new_write_wait_read;
  logic [3:0]  new_write_wait_write;

  logic        new_write_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_read_slot <= '0;
    end else if (read_accept) begin
      new_read_slot <= read_alloc_slot;
    end
  end

  mie_clock_gate u_new_write_gate (
    .clk     (clk),
    .en      (write_accept),
    .test_en (scan_en),
    .gclk    (new_write_clock)
  );

  always_ff @(posedge new_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      new_write_address <= '0;
      new_write_kind    <= KIND_LINE;
    end else begin
      new_write_address <= block_address(wr_kind, wr_index, data_base, tag_base, node_base);
      new_write_kind    <= wr_kind;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_read_wait[i]        = write_busy[i] & ~write_new[i] & ~write_complete[i]
                              & blocks_overlap(read_address[new_read_slot], read_kind[new_read_slot],
                                               write_address[i], write_kind[i]);
      new_write_wait_read[i]  = read_busy[i] & ~read_complete[i]
                              & blocks_overlap(new_write_address, new_write_kind, read_address[i], read_kind[i]);
      new_write_wait_write[i] = write_busy[i] & ~write_new[i] & ~write_complete[i]
                              & blocks_overlap(new_write_address, new_write_kind, write_address[i], write_kind[i]);
    end
  end

  // READ SLOTS
  logic [3:0] read_can_issue;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (read_new[i]) begin
        read_can_issue[i] = read_busy[i] & ~read_issued[i] & (new_read_wait == 4'd0);
      end else begin
        read_can_issue[i] = read_busy[i] & ~read_issued[i] & (read_wait[i] == 4'd0);
      end
    end
  end

  logic       ar_valid_out;
  logic       ar_fire;
  logic       ar_load;
  logic [1:0] ar_slot;

  assign ar_fire = m_axi_arvalid & m_axi_arready;
  assign ar_load = (|read_can_issue) & (~ar_valid_out | ar_fire);
  assign ar_slot = first_free(~read_can_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy   <= '0;
      read_new    <= '0;
      read_issued <= '0;
      read_half   <= '0;
      for (int i = 0; i < 4; i++) begin
        read_wait[i] <= '0;
        read_beat[i] <= '0;
      end
    end else begin
      read_busy <= read_busy_next;
      read_new  <= read_alloc;
      for (int i = 0; i < 4; i++) begin
        if (read_new[i]) begin
          read_wait[i] <= new_read_wait & ~write_complete;
        end else begin
          read_wait[i] <= read_wait[i] & ~write_complete;
        end
        if (r_taken && (r_slot_in == 2'(i))) begin
          read_beat[i] <= read_beat[i] + 2'd1;
        end
        if (read_alloc[i]) begin
          read_issued[i] <= 1'b0;
          read_half[i]   <= rd_index[0];
          read_beat[i]   <= '0;
        end else if (ar_load && (ar_slot == 2'(i))) begin
          read_issued[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_slot
    logic slot_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (read_alloc[i]),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_kind[i]    <= KIND_LINE;
        read_tag[i]     <= '0;
        read_address[i] <= '0;
      end else begin
        read_kind[i]    <= rd_kind;
        read_tag[i]     <= rd_tag;
        read_address[i] <= block_address(rd_kind, rd_index, data_base, tag_base, node_base);
      end
    end
  end

  // FIXED BURST FIELDS
  assign m_axi_arsize  = SIZE_16;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_awsize  = SIZE_16;
  assign m_axi_awburst = BURST_INCR;

  // READ ADDRESS CHANNEL
  logic ar_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_out <= 1'b0;
    end else if (ar_load) begin
      ar_valid_out <= 1'b1;
    end else if (ar_fire) begin
      ar_valid_out <= 1'b0;
    end
  end

  mie_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (ar_load),
    .test_en (scan_en),
    .gclk    (ar_clock)
  );

  always_ff @(posedge ar_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arid   <= '0;
      m_axi_araddr <= '0;
      m_axi_arlen  <= '0;
    end else begin
      m_axi_arid   <= {2'b00, ar_slot};
      m_axi_araddr <= {read_address[ar_slot], 4'd0};
      m_axi_arlen  <= {6'd0, last_beat(read_kind[ar_slot])};
    end
  end

  // Test mode holds the request back at the pin and keeps it queued inside
  assign m_axi_arvalid = ar_valid_out & ~test_mode;

  assign rsent_valid = ar_load;
  assign rsent_kind  = read_kind[ar_slot];
  assign rsent_tag   = read_tag[ar_slot];

  // READ DATA TO THE CALLER
  logic [1:0] r_kind;

  assign r_kind      = read_kind[r_slot_in];
  assign rdata_valid = r_taken & read_busy[r_slot_in];
  assign rdata_kind  = r_kind;
  assign rdata_tag   = read_tag[r_slot_in];
  assign rdata_beat  = read_beat[r_slot_in];
  assign rdata_last  = r_last_in;
  assign rdata_err   = r_resp_in[1];

  always_comb begin
    if (r_kind != KIND_TAG) begin
      rdata_data = r_data_in;
    end else if (read_half[r_slot_in]) begin
      rdata_data = {64'd0, r_data_in[127:64]};
    end else begin
      rdata_data = {64'd0, r_data_in[63:0]};
    end
  end

  // WRITE SLOTS
  logic [3:0] write_can_issue;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (write_new[i]) begin
        write_can_issue[i] = write_busy[i] & ~write_issued[i]
                           & (new_write_wait_read == 4'd0) & (new_write_wait_write == 4'd0);
      end else begin
        write_can_issue[i] = write_busy[i] & ~write_issued[i]
                           & (write_wait_read[i] == 4'd0) & (write_wait_write[i] == 4'd0);
      end
    end
  end

  logic       aw_valid_out;
  logic       aw_fire;
  logic       aw_load;
  logic [1:0] aw_slot;

  assign aw_fire = m_axi_awvalid & m_axi_awready;
  assign aw_load = (|write_can_issue) & (~aw_valid_out | aw_fire);
  assign aw_slot = first_free(~write_can_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy   <= '0;
      write_new    <= '0;
      write_issued <= '0;
      write_half   <= '0;
      for (int i = 0; i < 4; i++) begin
        write_wait_read[i]  <= '0;
        write_wait_write[i] <= '0;
      end
    end else begin
      write_busy <= write_busy_next;
      write_new  <= write_alloc;
      for (int i = 0; i < 4; i++) begin
        if (write_new[i]) begin
          write_wait_read[i]  <= new_write_wait_read & ~read_complete;
          write_wait_write[i] <= new_write_wait_write & ~write_complete;
        end else begin
          write_wait_read[i]  <= write_wait_read[i] & ~read_complete;
          write_wait_write[i] <= write_wait_write[i] & ~write_complete;
        end
        if (write_alloc[i]) begin
          write_issued[i] <= 1'b0;
          write_half[i]   <= wr_index[0];
        end else if (aw_load && (aw_slot == 2'(i))) begin
          write_issued[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_slot
    logic slot_clock;
    logic data_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (write_alloc[i]),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        write_kind[i]    <= KIND_LINE;
        write_tag[i]     <= '0;
        write_buffer[i]  <= '0;
        write_address[i] <= '0;
      end else begin
        write_kind[i]    <= wr_kind;
        write_tag[i]     <= wr_tag;
        write_buffer[i]  <= wr_buf;
        write_address[i] <= block_address(wr_kind, wr_index, data_base, tag_base, node_base);
      end
    end

    // Node and tag data are taken with the command, so the caller can reuse its copy at once
    mie_clock_gate u_data_gate (
      .clk     (clk),
      .en      (write_alloc[i] & (wr_kind != KIND_LINE)),
      .test_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      write_data[i] <= wr_data;
    end
  end

  // WRITE ADDRESS CHANNEL
  logic aw_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid_out <= 1'b0;
    end else if (aw_load) begin
      aw_valid_out <= 1'b1;
    end else if (aw_fire) begin
      aw_valid_out <= 1'b0;
    end
  end

  mie_clock_gate u_aw_gate (
    .clk     (clk),
    .en      (aw_load),
    .test_en (scan_en),
    .gclk    (aw_clock)
  );

  always_ff @(posedge aw_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awid   <= '0;
      m_axi_awaddr <= '0;
      m_axi_awlen  <= '0;
    end else begin
      m_axi_awid   <= {2'b00, aw_slot};
      m_axi_awaddr <= {write_address[aw_slot], 4'd0};
      m_axi_awlen  <= {6'd0, last_beat(write_kind[aw_slot])};
    end
  end

  assign m_axi_awvalid = aw_valid_out & ~test_mode;

  // WRITE DATA ORDER
  // Bursts follow AW order. A node or tag burst whose AW is loaded while no
  // burst is waiting starts in the same cycle, which saves a cycle on the tag
  // write that ends a line. Line bursts always start from the queue, so that
  // the write buffer address comes from a flop.
  logic [1:0] data_queue [4];
  logic [1:0] data_queue_read_ptr;
  logic [1:0] data_queue_write_ptr;
  logic [2:0] data_queue_count;
  logic       data_queue_empty;
  logic       data_bypass;
  logic       data_head_valid;
  logic [1:0] data_head_slot;
  logic [1:0] data_head_kind;
  logic [1:0] data_beat;
  logic       data_head_last;
  logic       w_valid_out;
  logic       w_fire;
  logic       w_load;
  logic       data_pop;

  assign data_queue_empty = (data_queue_count == 3'd0);
  assign data_bypass      = data_queue_empty & aw_load & (write_kind[aw_slot] != KIND_LINE);
  assign data_head_valid  = ~data_queue_empty | data_bypass;
  assign data_head_slot   = data_queue_empty ? aw_slot : data_queue[data_queue_read_ptr];
  assign data_head_kind   = write_kind[data_head_slot];
  assign data_head_last   = (data_beat == last_beat(data_head_kind));
  assign w_fire           = m_axi_wvalid & m_axi_wready;
  assign w_load           = data_head_valid & (~w_valid_out | w_fire);
  assign data_pop         = w_load & data_head_last;
  assign wbuf_raddr       = {write_buffer[data_queue[data_queue_read_ptr]], data_beat};

  always_ff @(posedge clk) begin
    if (aw_load && !(data_queue_empty && data_pop)) begin
      data_queue[data_queue_write_ptr] <= aw_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_queue_read_ptr  <= '0;
      data_queue_write_ptr <= '0;
      data_queue_count     <= '0;
      data_beat            <= '0;
    end else begin
      if (aw_load && !(data_queue_empty && data_pop)) begin
        data_queue_write_ptr <= data_queue_write_ptr + 2'd1;
      end
      if (data_pop && !data_queue_empty) begin
        data_queue_read_ptr <= data_queue_read_ptr + 2'd1;
      end
      data_queue_count <= data_queue_count + {2'd0, aw_load} - {2'd0, data_pop};
      if (w_load) begin
        if (data_head_last) begin
          data_beat <= '0;
        end else begin
          data_beat <= data_beat + 2'd1;
        end
      end
    end
  end

  // WRITE DATA CHANNEL
  logic [127:0] w_beat_data;
  logic [15:0]  w_beat_strobe;
  logic [255:0] write_data_copy [4];
  logic [255:0] head_data;

  // The rows are read through a copy of the whole array. Read by index alone, the array is taken for a
  // memory with a write clock for each row, which the open tools' memory mapping refuses.
  assign write_data_copy = write_data;
  assign head_data       = write_data_copy[data_head_slot];

  always_comb begin
    case (data_head_kind)
      KIND_TAG: begin
        if (write_half[data_head_slot]) begin
          w_beat_data   = {head_data[63:0], 64'd0};
          w_beat_strobe = 16'hFF00;
        end else begin
          w_beat_data   = {64'd0, head_data[63:0]};
          w_beat_strobe = 16'h00FF;
        end
      end
      KIND_NODE: begin
        w_beat_data   = data_beat[0] ? head_data[255:128] : head_data[127:0];
        w_beat_strobe = 16'hFFFF;
      end
      default: begin
        w_beat_data   = wbuf_rdata;
        w_beat_strobe = 16'hFFFF;
      end
    endcase
  end

  logic w_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid_out <= 1'b0;
    end else if (w_load) begin
      w_valid_out <= 1'b1;
    end else if (w_fire) begin
      w_valid_out <= 1'b0;
    end
  end

  mie_clock_gate u_w_gate (
    .clk     (clk),
    .en      (w_load),
    .test_en (scan_en),
    .gclk    (w_clock)
  );

  always_ff @(posedge w_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wstrb <= '0;
      m_axi_wlast <= 1'b0;
    end else begin
      m_axi_wstrb <= w_beat_strobe;
      m_axi_wlast <= data_head_last;
    end
  end

  always_ff @(posedge w_clock) begin
    m_axi_wdata <= w_beat_data;
  end

  assign m_axi_wvalid = w_valid_out & ~test_mode;

  assign wsent_valid = data_pop;
  assign wsent_kind  = data_head_kind;
  assign wsent_tag   = write_tag[data_head_slot];

  // WRITE RESPONSES TO THE CALLER
  assign wresp_valid = b_taken & write_busy[b_slot_in];
  assign wresp_kind  = write_kind[b_slot_in];
  assign wresp_tag   = write_tag[b_slot_in];
  assign wresp_err   = (b_resp_in != 2'b00);

endmodule
