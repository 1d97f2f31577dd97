// Counter unit: in-order lookup pipeline over the node cache with increment and forwarding.
module mie_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ACCEPTED ACCESSES, IN ORDER
  input  logic         acc_valid,
  output logic         acc_ready,
  input  logic         acc_write,
  input  logic [1:0]   acc_buf,
  input  logic [19:0]  acc_line,

  // WRITE LINE STATUS
  input  logic         wline_done,
  input  logic [1:0]   wline_buf,
  input  logic         wline_ok,

  // SESSION AND ROOT
  input  logic [31:0]  session,      // monotonic value committed when the root was opened
  input  logic [127:0] root_block,

  // WALKER OPERATIONS
  input  logic         wop_valid,
  output logic         wop_ready,
  input  logic [2:0]   wop_kind,     // probe, increment or clean
  input  logic [19:0]  wop_node,     // level 6 is the root
  input  logic [2:0]   wop_slot,
  input  logic         wop_log,      // an increment that dirties a clean block is logged, a clean sets dirty

  // ISSUE CONTROL
  input  logic         hold,         // the walker wants the cache to itself
  output logic         idle,         // nothing in the pipeline
  output logic         iss_valid,    // next access in line to be looked up
  output logic         iss_write,
  output logic [19:0]  iss_line,
  input  logic         iss_stall,    // walker: that access must wait
  input  logic         iss_refuse,   // walker: a block above that line is on its last majors
  output logic         writes_queued,

  // MISS HANDLING
  output logic         miss_valid,
  output logic [19:0]  miss_node,
  input  logic         fill_done,
  input  logic         fill_fail,

  // NODE CACHE PIPELINE PORT
  output logic [19:0]  hash_node,
  input  logic [7:0]   hash_set,
  output logic         p_tag_rd,
  output logic         p_tag_wr,
  output logic         p_tag_way,
  output logic [7:0]   p_tag_set,
  output logic [31:0]  p_tag_wdata,
  output logic         p_data_rd,
  output logic         p_data_wr,
  output logic [8:0]   p_data_addr,
  output logic [127:0] p_data_wdata,
  input  logic [31:0]  tag0_q,
  input  logic [31:0]  tag1_q,
  input  logic [127:0] data_q,
  output logic         touch_valid,
  output logic [7:0]   touch_set,
  output logic         touch_way,

  // RESULTS
  output logic         res_valid,
  output logic         res_acc,      // an accepted access, else a walker operation
  output logic [2:0]   res_kind,
  output logic [1:0]   res_buf,
  output logic [19:0]  res_node,
  output logic [2:0]   res_slot,
  output logic         res_hit,
  output logic         res_way,
  output logic [7:0]   res_set,
  output logic [31:0]  res_tag,      // tag word before the update
  output logic [127:0] res_old,      // counter block before the update
  output logic [127:0] res_new,
  output logic         res_overflow,
  output logic         res_dirtied,  // a clean block became dirty and must be logged
  output logic         res_held      // the increment was not applied, since its wrap would carry
);

  // OPERATION KINDS
  localparam logic [2:0] K_READ  = 3'd0;
  localparam logic [2:0] K_WRITE = 3'd1;
  localparam logic [2:0] K_BAD   = 3'd2;
  localparam logic [2:0] K_FAIL  = 3'd3;
  localparam logic [2:0] K_PROBE = 3'd4;
  localparam logic [2:0] K_INC   = 3'd5;
  localparam logic [2:0] K_CLEAN = 3'd6;

  // ACCESS QUEUE
  logic        queue_write [4];
  logic [1:0]  queue_buf   [4];
  logic [19:0] queue_line  [4];
  logic [2:0]  head_ptr;
  logic [2:0]  issue_ptr;
  logic [2:0]  tail_ptr;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        waiting;                 // the access at issue_ptr missed
  logic        failed;                  // its fill failed
  logic [3:0]  wdone;
  logic [3:0]  wok;

  assign queue_count = tail_ptr - head_ptr;
  assign acc_ready   = (queue_count != 3'd4);
  assign queue_push = acc_valid & acc_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_write[tail_ptr[1:0]] <= acc_write;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic entry_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_push & (tail_ptr[1:0] == 2'(k))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue_buf[k]  <= acc_buf;
      queue_line[k] <= acc_line;
    end
  end

  // PIPELINE REGISTERS
  // s1: tag read done, s2: compare and data read, s3: data read done, s4: increment, r: write-back
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [19:0] s1_node;
  logic [2:0]  s1_slot;
  logic [1:0]  s1_buf;
  logic [2:0]  s1_qidx;
  logic        s1_log;
  logic [7:0]  s1_set;

  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic [19:0] s2_node;
  logic [2:0]  s2_slot;
  logic [1:0]  s2_buf;
  logic [2:0]  s2_qidx;
  logic        s2_log;
  logic [7:0]  s2_set;

  logic        s3_valid;
  logic [2:0]  s3_kind;
  logic [19:0] s3_node;
  logic [2:0]  s3_slot;
  logic [1:0]  s3_buf;
  logic        s3_log;
  logic [7:0]  s3_set;
  logic        s3_hit;
  logic        s3_way;
  logic        s3_root;
  logic [31:0] s3_tag;
  logic        s3_writer;

  logic        s4_valid;
  logic [2:0]  s4_kind;
  logic [19:0] s4_node;
  logic [2:0]  s4_slot;
  logic [1:0]  s4_buf;
  logic        s4_log;
  logic [7:0]  s4_set;
  logic        s4_hit;
  logic        s4_way;
  logic        s4_root;
  logic [31:0] s4_tag;
  logic        s4_writer;
  logic        fwd_r;                   // forward selects, decided one stage early
  logic        fwd_h1;
  logic        dirty_r;
  logic        dirty_h1;
  logic        dirty_h2;
  logic        dirty_h3;

  logic         r_valid;
  logic [2:0]   r_kind;
  logic [19:0]  r_node;
  logic [2:0]   r_slot;
  logic [1:0]   r_buf;
  logic [7:0]   r_set;
  logic         r_hit;
  logic         r_way;
  logic         r_write;
  logic [31:0]  r_tag_old;
  logic [31:0]  r_tag_new;
  logic [127:0] r_old;
  logic [127:0] r_new;
  logic         r_overflow;
  logic         r_dirtied;
  logic         r_held;

  // Write history, for the forward mux: h1 written last cycle, h2 and h3 before.
  logic         h1_valid;
  logic [8:0]   h1_addr;
  logic [127:0] h1_data;
  logic         h1_dirty;
  logic         h2_valid;
  logic [8:0]   h2_addr;
  logic         h2_dirty;
  logic         h3_dirty;

  // ISSUE
  // A write-back owns both ports in its cycle, so nothing issues whose tag read
  // meets r's tag write or whose data read would meet s3's data write.
  logic        port_free;
  logic        acc_candidate;
  logic [2:0]  acc_kind;
  logic        issue_walker;
  logic        issue_acc;
  logic        issue;
  logic [2:0]  issue_kind;
  logic [19:0] issue_node;
  logic [2:0]  issue_slot;
  logic        miss_now;
  logic [1:0]  issue_buf_sel;

  assign port_free = !hold & !(s3_valid & s3_writer) & !(r_valid & r_write);

  // The gated entries are read through copies of the whole arrays. Read by index alone, each array is
  // taken for a memory with a write clock for each row, which the open tools' memory mapping refuses.
  logic [1:0]  queue_buf_copy  [4];
  logic [19:0] queue_line_copy [4];

  assign queue_buf_copy  = queue_buf;
  assign queue_line_copy = queue_line;

  assign iss_valid     = (issue_ptr != tail_ptr);
  assign iss_write     = queue_write[issue_ptr[1:0]];
  assign iss_line      = queue_line_copy[issue_ptr[1:0]];
  assign issue_buf_sel = queue_buf_copy[issue_ptr[1:0]];

  always_comb begin
    if (failed) begin
      acc_kind = iss_write ? K_BAD : K_FAIL;
    end else if (!iss_write) begin
      acc_kind = K_READ;
    end else if (wok[issue_buf_sel] & !iss_refuse) begin
      acc_kind = K_WRITE;
    end else begin
      acc_kind = K_BAD;
    end
  end

  // One accepted write at a time in the pipeline, and nothing behind it to the
  // same block, because its result may overflow and start a re-sign.
  logic write_in_flight;
  logic block_in_flight;

  always_comb begin
    write_in_flight = 1'b0;
    block_in_flight = 1'b0;
    if (s1_valid && s1_kind == K_WRITE) begin
      write_in_flight = 1'b1;
      block_in_flight = block_in_flight | (s1_node[16:0] == iss_line[19:3]);
    end
    if (s2_valid && s2_kind == K_WRITE) begin
      write_in_flight = 1'b1;
      block_in_flight = block_in_flight | (s2_node[16:0] == iss_line[19:3]);
    end
    if (s3_valid && s3_kind == K_WRITE) begin
      write_in_flight = 1'b1;
      block_in_flight = block_in_flight | (s3_node[16:0] == iss_line[19:3]);
    end
    if (s4_valid && s4_kind == K_WRITE) begin
      write_in_flight = 1'b1;
      block_in_flight = block_in_flight | (s4_node[16:0] == iss_line[19:3]);
    end
    if (r_valid && r_kind == K_WRITE) begin
      write_in_flight = 1'b1;
      block_in_flight = block_in_flight | (r_node[16:0] == iss_line[19:3]);
    end
  end

  assign acc_candidate = iss_valid & !waiting & !iss_stall & !block_in_flight
                       & !(iss_write & write_in_flight)
                       & (!iss_write | wdone[issue_buf_sel] | failed);
  assign wop_ready     = port_free;
  assign issue_walker  = wop_valid & port_free;
  assign issue_acc     = !wop_valid & acc_candidate & port_free;
  assign issue         = issue_walker | issue_acc;

  always_comb begin
    if (issue_walker) begin
      issue_kind = wop_kind;
      issue_node = wop_node;
      issue_slot = wop_slot;
    end else begin
      issue_kind = acc_kind;
      issue_node = {3'd0, iss_line[19:3]};
      issue_slot = iss_line[2:0];
    end
  end

  assign hash_node = issue_node;
  assign p_tag_rd  = issue & (issue_node[19:17] != 3'd6);
  assign p_tag_set = r_valid & r_write ? r_set : hash_set;

  // COMPARE
  logic        hit0;
  logic        hit1;
  logic        s2_root;
  logic        s2_lookup;
  logic        s2_hit;
  logic        s2_way;
  logic [31:0] s2_tag;

  assign s2_root   = (s2_node[19:17] == 3'd6);
  assign s2_lookup = (s2_kind != K_BAD) & (s2_kind != K_FAIL);
  assign hit0      = tag0_q[0] & (tag0_q[4:2] == s2_node[19:17]) & (tag0_q[21:5] == s2_node[16:0]);
  assign hit1      = tag1_q[0] & (tag1_q[4:2] == s2_node[19:17]) & (tag1_q[21:5] == s2_node[16:0]);
  assign s2_hit    = s2_root | !s2_lookup | hit0 | hit1;
  assign s2_way    = !hit0;
  assign s2_tag    = hit0 ? tag0_q : tag1_q;
  assign miss_now  = s2_valid & !s2_hit & (s2_kind == K_READ || s2_kind == K_WRITE);

  assign p_data_rd   = s2_valid & s2_lookup & !s2_root & (hit0 | hit1);
  assign touch_valid = p_data_rd;
  assign touch_set   = s2_set;
  assign touch_way   = s2_way;
  assign miss_valid  = miss_now;
  assign miss_node   = s2_node;

  // INCREMENT
  // The loop: r_new through the forward mux, the minor and major increment and back to r_new.
  logic [127:0] fwd_data;
  logic         fwd_dirty;
  logic [63:0]  major;
  logic [7:0]   minor;
  logic         session_bad;
  logic         wrap;
  logic         overflow;
  logic         exhausted;
  logic [63:0]  major_next;
  logic [7:0]   minor_next;
  logic [127:0] inc_block;
  logic [127:0] new_block;
  logic [31:0]  new_tag;
  logic         s4_write;
  logic         s4_inc;
  logic         s4_apply;

  always_comb begin
    if (s4_root) begin
      fwd_data = root_block;
    end else if (fwd_r) begin
      fwd_data = r_new;
    end else if (fwd_h1) begin
      fwd_data = h1_data;
    end else begin
      fwd_data = data_q;
    end
  end

  always_comb begin
    if (dirty_r) begin
      fwd_dirty = r_tag_new[1];
    end else if (dirty_h1) begin
      fwd_dirty = h1_dirty;
    end else if (dirty_h2) begin
      fwd_dirty = h2_dirty;
    end else if (dirty_h3) begin
      fwd_dirty = h3_dirty;
    end else begin
      fwd_dirty = s4_tag[1];
    end
  end

  assign major       = fwd_data[63:0];
  assign minor       = fwd_data[64 + 8 * s4_slot +: 8];
  assign session_bad = (major[63:32] != session);
  assign wrap        = (minor == 8'hff);
  assign overflow    = session_bad | wrap;
  assign exhausted   = !session_bad & wrap & (&major[31:0]);

  // A plain wrap adds to major[31:0] alone, so it can never carry into the session bits.
  always_comb begin
    if (session_bad) begin
      major_next = {session, 32'd0};
    end else if (wrap) begin
      major_next = {major[63:32], major[31:0] + 32'd1};
    end else begin
      major_next = major;
    end
  end

  assign minor_next = overflow ? 8'd1 : minor + 8'd1;

  // Slots at constant offsets: Yosys turns a write at a variable offset into a shift that simulates as zero.
  always_comb begin
    inc_block       = fwd_data;
    inc_block[63:0] = major_next;
    for (int i = 0; i < 8; i++) begin
      if (s4_slot == 3'(i)) begin
        inc_block[64 + 8 * i +: 8] = minor_next;
      end else if (overflow) begin
        inc_block[64 + 8 * i +: 8] = 8'd0;
      end
    end
  end

  // A wrap at major[31:0] all ones is never applied. The block is written back
  // unchanged, so the forward still holds, and the line write is refused.
  assign s4_inc    = s4_valid & s4_hit & ((s4_kind == K_WRITE) | (s4_kind == K_INC));
  assign s4_apply  = s4_inc & !exhausted;
  assign s4_write  = s4_valid & s4_hit & !s4_root & s4_writer;
  assign new_block = s4_apply ? inc_block : fwd_data;

  always_comb begin
    new_tag    = s4_tag;
    new_tag[1] = fwd_dirty;
    if (s4_apply) begin
      new_tag[1] = 1'b1;
    end else if (s4_kind == K_CLEAN) begin
      new_tag[1] = s4_log;
    end
  end

  // WRITE-BACK
  assign p_tag_wr     = r_valid & r_write;
  assign p_tag_way    = r_way;
  assign p_tag_wdata  = r_tag_new;
  assign p_data_wr    = r_valid & r_write;
  assign p_data_addr  = (r_valid & r_write) ? {r_way, r_set} : {s2_way, s2_set};
  assign p_data_wdata = r_new;

  // PIPELINE ADVANCE
  logic s1_take;

  assign s1_take = issue & !(issue_acc & miss_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      r_valid    <= 1'b0;
      r_write    <= 1'b0;
      h1_valid   <= 1'b0;
      h2_valid   <= 1'b0;
      fwd_r      <= 1'b0;
      fwd_h1     <= 1'b0;
      dirty_r    <= 1'b0;
      dirty_h1   <= 1'b0;
      dirty_h2   <= 1'b0;
      dirty_h3   <= 1'b0;
      s3_writer  <= 1'b0;
      s4_writer  <= 1'b0;
      r_dirtied  <= 1'b0;
      r_overflow <= 1'b0;
      r_held     <= 1'b0;
    end else begin
      s1_valid  <= s1_take;
      s2_valid  <= s1_valid & !(miss_now & (s1_kind < K_PROBE));
      s3_valid  <= s2_valid & !miss_now;
      s3_writer <= s2_valid & !miss_now & ((s2_kind == K_WRITE) | (s2_kind == K_INC) | (s2_kind == K_CLEAN));
      s4_valid  <= s3_valid;
      s4_writer <= s3_writer;
      r_valid   <= s4_valid;
      r_write   <= s4_write;

      // Forward selects for the op now in s3, seen in s4 next cycle.
      fwd_r    <= s3_valid & !s3_root & s4_write & ({s3_way, s3_set} == {s4_way, s4_set});
      fwd_h1   <= s3_valid & !s3_root & r_valid & r_write & ({s3_way, s3_set} == {r_way, r_set});
      dirty_r  <= s3_valid & !s3_root & s4_write & ({s3_way, s3_set} == {s4_way, s4_set});
      dirty_h1 <= s3_valid & !s3_root & r_valid & r_write & ({s3_way, s3_set} == {r_way, r_set});
      dirty_h2 <= s3_valid & !s3_root & h1_valid & ({s3_way, s3_set} == h1_addr);
      dirty_h3 <= s3_valid & !s3_root & h2_valid & ({s3_way, s3_set} == h2_addr);

      h1_valid <= r_valid & r_write;
      h2_valid <= h1_valid;

      r_overflow <= s4_apply & overflow;
      r_dirtied  <= s4_apply & !s4_root & !fwd_dirty & ((s4_kind == K_WRITE) | s4_log);
      r_held     <= s4_inc & exhausted;
    end
  end

  logic s1_clock;

  mie_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s1_take),
    .test_en (scan_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_kind <= issue_kind;
    s1_node <= issue_node;
    s1_slot <= issue_slot;
    s1_buf  <= issue_buf_sel;
    s1_qidx <= issue_ptr;
    s1_log  <= issue_walker & wop_log;
    s1_set  <= hash_set;
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_node <= s1_node;
    s2_slot <= s1_slot;
    s2_buf  <= s1_buf;
    s2_qidx <= s1_qidx;
    s2_log  <= s1_log;
    s2_set  <= s1_set;

    s3_kind <= s2_kind;
    s3_node <= s2_node;
    s3_slot <= s2_slot;
    s3_buf  <= s2_buf;
    s3_log  <= s2_log;
    s3_set  <= s2_set;
    s3_hit  <= s2_hit;
    s3_way  <= s2_way;
    s3_root <= s2_root;
    s3_tag  <= s2_tag;

    s4_kind <= s3_kind;
    s4_node <= s3_node;
    s4_slot <= s3_slot;
    s4_buf  <= s3_buf;
    s4_log  <= s3_log;
    s4_set  <= s3_set;
    s4_hit  <= s3_hit;
    s4_way  <= s3_way;
    s4_root <= s3_root;
    s4_tag  <= s3_tag;

    r_kind    <= s4_kind;
    r_node    <= s4_node;
    r_slot    <= s4_slot;
    r_buf     <= s4_buf;
    r_set     <= s4_set;
    r_hit     <= s4_hit;
    r_way     <= s4_way;
    r_tag_old <= {s4_tag[31:2], fwd_dirty, s4_tag[0]};
    r_tag_new <= new_tag;
    r_old     <= fwd_data;
    r_new     <= new_block;

    h1_addr  <= {r_way, r_set};
    h1_data  <= r_new;
    h1_dirty <= r_tag_new[1];
    h2_addr  <= h1_addr;
    h2_dirty <= h1_dirty;
    h3_dirty <= h2_dirty;
  end

  // QUEUE POINTERS
  logic r_acc;

  assign r_acc     = r_valid & (r_kind < K_PROBE);
  assign queue_pop = r_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr    <= '0;
      issue_ptr   <= '0;
      tail_ptr    <= '0;
      waiting     <= 1'b0;
      failed      <= 1'b0;
      wdone       <= '0;
      wok         <= '0;
    end else begin
      if (queue_push) begin
        tail_ptr <= tail_ptr + 3'd1;
      end
      if (queue_pop) begin
        head_ptr <= head_ptr + 3'd1;
      end

      if (miss_now) begin
        issue_ptr <= s2_qidx;
      end else if (issue_acc) begin
        issue_ptr <= issue_ptr + 3'd1;
      end

      if (miss_now) begin
        waiting <= 1'b1;
      end else if (fill_done) begin
        waiting <= 1'b0;
      end

      if (fill_done & fill_fail) begin
        failed <= 1'b1;
      end else if (issue_acc) begin
        failed <= 1'b0;
      end

      for (int b = 0; b < 4; b++) begin
        if (wline_done && wline_buf == 2'(b)) begin
          wdone[b] <= 1'b1;
          wok[b]   <= wline_ok;
        end else if (r_acc && queue_write[head_ptr[1:0]] && r_buf == 2'(b)) begin
          wdone[b] <= 1'b0;
        end
      end
    end
  end

  // WRITES STILL TO BE COMMITTED
  always_comb begin
    writes_queued = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < queue_count && queue_write[2'(head_ptr[1:0] + 2'(i))]) begin
        writes_queued = 1'b1;
      end
    end
  end

  assign idle = !(s1_valid | s2_valid | s3_valid | s4_valid | r_valid);

  // RESULTS
  assign res_valid    = r_valid;
  assign res_acc      = r_acc;
  assign res_kind     = (r_held & (r_kind == K_WRITE)) ? K_BAD : r_kind;
  assign res_buf      = r_buf;
  assign res_node     = r_node;
  assign res_slot     = r_slot;
  assign res_hit      = r_hit;
  assign res_way      = r_way;
  assign res_set      = r_set;
  assign res_tag      = r_tag_old;
  assign res_old      = r_old;
  assign res_new      = r_new;
  assign res_overflow = r_overflow;
  assign res_dirtied  = r_dirtied;
  assign res_held     = r_held;

endmodule
