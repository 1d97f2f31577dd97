// Directed checks of the counter pipeline over the node cache.
`timescale 1ns / 1ps
module counter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic         acc_valid;
  logic         acc_ready;
  logic         acc_write;
  logic [1:0]   acc_buf;
  logic [19:0]  acc_line;
  logic         wline_done;
  logic [1:0]   wline_buf;
  logic         wline_ok;
  logic [127:0] root_block;
  logic         wop_valid;
  logic         wop_ready;
  logic [2:0]   wop_kind;
  logic [19:0]  wop_node;
  logic [2:0]   wop_slot;
  logic         wop_log;
  logic         hold;
  logic         idle;
  logic         iss_valid;
  logic         iss_write;
  logic [19:0]  iss_line;
  logic         iss_stall;
  logic         writes_queued;
  logic         miss_valid;
  logic [19:0]  miss_node;
  logic         fill_done;
  logic         fill_fail;
  logic [19:0]  hash_node_a;
  logic [7:0]   hash_set_a;
  logic [19:0]  hash_node_b;
  logic [7:0]   hash_set_b;
  logic         p_tag_rd;
  logic         p_tag_wr;
  logic         p_tag_way;
  logic [7:0]   p_tag_set;
  logic [31:0]  p_tag_wdata;
  logic         p_data_rd;
  logic         p_data_wr;
  logic [8:0]   p_data_addr;
  logic [127:0] p_data_wdata;
  logic         w_own;
  logic         w_tag_rd;
  logic         w_tag_wr;
  logic [1:0]   w_tag_ways;
  logic [7:0]   w_tag_set;
  logic [31:0]  w_tag_wdata;
  logic         w_data_wr;
  logic [8:0]   w_data_addr;
  logic [127:0] w_data_wdata;
  logic         w_touch_valid;
  logic         w_touch_way;
  logic [31:0]  tag0_q;
  logic [31:0]  tag1_q;
  logic [127:0] data_q;
  logic [7:0]   lru_set;
  logic         lru_way;
  logic         touch_valid;
  logic [7:0]   touch_set;
  logic         touch_way;
  logic         lru_clear;
  logic         res_valid;
  logic         res_acc;
  logic [2:0]   res_kind;
  logic [1:0]   res_buf;
  logic [19:0]  res_node;
  logic [2:0]   res_slot;
  logic         res_hit;
  logic         res_way;
  logic [7:0]   res_set;
  logic [31:0]  res_tag;
  logic [127:0] res_old;
  logic [127:0] res_new;
  logic         res_overflow;
  logic         res_dirtied;
  logic         res_held;

  localparam logic [31:0] SESSION = 32'd7;

  mie_counter u_counter (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .acc_valid (acc_valid), .acc_ready (acc_ready), .acc_write (acc_write), .acc_buf (acc_buf), .acc_line (acc_line),
    .wline_done (wline_done), .wline_buf (wline_buf), .wline_ok (wline_ok),
    .session (SESSION), .root_block (root_block),
    .wop_valid (wop_valid), .wop_ready (wop_ready), .wop_kind (wop_kind), .wop_node (wop_node),
    .wop_slot (wop_slot), .wop_log (wop_log),
    .hold (hold), .idle (idle), .iss_valid (iss_valid), .iss_write (iss_write), .iss_line (iss_line),
    .iss_stall (iss_stall), .iss_refuse (1'b0), .writes_queued (writes_queued),
    .miss_valid (miss_valid), .miss_node (miss_node), .fill_done (fill_done), .fill_fail (fill_fail),
    .hash_node (hash_node_a), .hash_set (hash_set_a),
    .p_tag_rd (p_tag_rd), .p_tag_wr (p_tag_wr), .p_tag_way (p_tag_way), .p_tag_set (p_tag_set),
    .p_tag_wdata (p_tag_wdata), .p_data_rd (p_data_rd), .p_data_wr (p_data_wr), .p_data_addr (p_data_addr),
    .p_data_wdata (p_data_wdata), .tag0_q (tag0_q), .tag1_q (tag1_q), .data_q (data_q),
    .touch_valid (touch_valid), .touch_set (touch_set), .touch_way (touch_way),
    .res_valid (res_valid), .res_acc (res_acc), .res_kind (res_kind), .res_buf (res_buf), .res_node (res_node),
    .res_slot (res_slot), .res_hit (res_hit), .res_way (res_way), .res_set (res_set), .res_tag (res_tag),
    .res_old (res_old), .res_new (res_new), .res_overflow (res_overflow), .res_dirtied (res_dirtied),
    .res_held (res_held)
  );

  mie_node_cache u_cache (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .hash_node_a (hash_node_a), .hash_set_a (hash_set_a), .hash_node_b (hash_node_b), .hash_set_b (hash_set_b),
    .p_tag_rd (p_tag_rd), .p_tag_wr (p_tag_wr), .p_tag_way (p_tag_way), .p_tag_set (p_tag_set),
    .p_tag_wdata (p_tag_wdata), .p_data_rd (p_data_rd), .p_data_wr (p_data_wr), .p_data_addr (p_data_addr),
    .p_data_wdata (p_data_wdata),
    .w_own (w_own), .w_tag_rd (w_tag_rd), .w_tag_wr (w_tag_wr), .w_tag_ways (w_tag_ways), .w_tag_set (w_tag_set),
    .w_tag_wdata (w_tag_wdata), .w_data_wr (w_data_wr), .w_data_addr (w_data_addr), .w_data_wdata (w_data_wdata),
    .w_touch_valid (w_touch_valid), .w_touch_way (w_touch_way),
    .tag0_q (tag0_q), .tag1_q (tag1_q), .data_q (data_q),
    .lru_set (lru_set), .lru_way (lru_way), .touch_valid (touch_valid), .touch_set (touch_set),
    .touch_way (touch_way), .lru_clear (lru_clear)
  );

  // REFERENCE COUNTERS
  // Counter blocks as the pipeline must hand them out, keyed by level and index,
  // and the dirty bit of each block's tag.
  logic [127:0] model [int];
  logic         dirty [int];
  int           errors = 0;
  int           results = 0;
  int           held = 0;
  int           dirtied = 0;

  function automatic logic [127:0] bump(input logic [127:0] block, input logic [2:0] slot);
    logic [127:0] next;
    next = block;
    if (block[63:32] != SESSION) begin
      next = '0;
      next[63:0] = {SESSION, 32'd0};
      next[64 + 8 * slot +: 8] = 8'd1;
    end else if (block[64 + 8 * slot +: 8] == 8'hff) begin
      next = '0;
      next[63:0] = block[63:0] + 64'd1;
      next[64 + 8 * slot +: 8] = 8'd1;
    end else begin
      next[64 + 8 * slot +: 8] = block[64 + 8 * slot +: 8] + 8'd1;
    end
    return next;
  endfunction

  function automatic logic bumps_over(input logic [127:0] block, input logic [2:0] slot);
    return (block[63:32] != SESSION) || (block[64 + 8 * slot +: 8] == 8'hff);
  endfunction

  function automatic logic exhausts(input logic [127:0] block, input logic [2:0] slot);
    return (block[63:32] == SESSION) && (&block[31:0]) && (block[64 + 8 * slot +: 8] == 8'hff);
  endfunction

  // Accesses come out in acceptance order and walker operations in issue order,
  // and each is checked against the reference as updated by every earlier result.
  typedef struct {
    logic        write;
    logic [19:0] line;
    logic        walker;
    logic [2:0]  kind;
    logic [19:0] node;
    logic [2:0]  slot;
    logic        log;
  } expect_t;

  expect_t expected [$];
  expect_t expected_walker [$];

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      expect_t e;
      int      node;
      logic    applied;
      logic    root;
      logic    want_dirtied;
      results++;
      if ((res_acc && expected.size() == 0) || (!res_acc && expected_walker.size() == 0)) begin
        $display("FAIL unexpected result kind %0d node %h", res_kind, res_node);
        errors++;
      end else begin
        e = res_acc ? expected.pop_front() : expected_walker.pop_front();
        applied = 1'b0;
        if (e.walker) begin
          node = int'(e.node);
          if (res_acc || res_kind != e.kind || res_node != e.node) begin
            $display("FAIL walker result kind %0d node %h, wanted kind %0d node %h", res_kind, res_node, e.kind, e.node);
            errors++;
          end else if (e.kind == 3'd5 && exhausts(model[node], e.slot)) begin
            held++;
            if (!res_held || res_old != model[node] || res_new != model[node]) begin
              $display("FAIL held increment of %h: held %b old %h new %h, wanted %h", e.node, res_held, res_old, res_new, model[node]);
              errors++;
            end
          end else if (e.kind == 3'd5) begin
            if (res_old != model[node] || res_new != bump(model[node], e.slot)) begin
              $display("FAIL increment of %h: old %h new %h, wanted old %h", e.node, res_old, res_new, model[node]);
              errors++;
            end
            model[node] = bump(model[node], e.slot);
            applied = 1'b1;
          end else if (res_old != model[node]) begin
            $display("FAIL probe of %h: %h, wanted %h", e.node, res_old, model[node]);
            errors++;
          end
        end else begin
          node = int'({3'd0, e.line[19:3]});
          if (!res_acc || res_node[16:0] != e.line[19:3] || res_slot != e.line[2:0]) begin
            $display("FAIL access result for line %h, wanted line %h", {res_node[16:0], res_slot}, e.line);
            errors++;
          end else if (e.write && exhausts(model[node], e.line[2:0])) begin
            held++;
            if (res_kind != 3'd2 || !res_held || res_overflow || res_old != model[node] || res_new != model[node]) begin
              $display("FAIL held write of line %h: kind %0d held %b overflow %b old %h new %h, wanted %h",
                       e.line, res_kind, res_held, res_overflow, res_old, res_new, model[node]);
              errors++;
            end
          end else if (e.write) begin
            if (res_kind != 3'd1 || res_old != model[node] || res_new != bump(model[node], e.line[2:0])
                || res_overflow != bumps_over(model[node], e.line[2:0])) begin
              $display("FAIL write of line %h: old %h new %h overflow %b, wanted old %h new %h",
                       e.line, res_old, res_new, res_overflow, model[node], bump(model[node], e.line[2:0]));
              errors++;
            end
            model[node] = bump(model[node], e.line[2:0]);
            applied = 1'b1;
          end else begin
            if (res_kind != 3'd0 || res_old != model[node]) begin
              $display("FAIL read of line %h: %h, wanted %h", e.line, res_old, model[node]);
              errors++;
            end
          end
        end

        // Only the first applied update of a clean block below the root is logged,
        // an access write always and a walker increment when it asks for it.
        root = e.walker && (e.node[19:17] == 3'd6);
        want_dirtied = applied && !root && !(dirty.exists(node) && dirty[node]) && (!e.walker || e.log);
        if (res_dirtied != want_dirtied) begin
          $display("FAIL dirtied %b on %s of %h (applied %b, root %b, clean %b), wanted %b", res_dirtied,
                   e.walker ? "walker op" : "access", e.walker ? e.node : {3'd0, e.line[19:3]}, applied, root,
                   !(dirty.exists(node) && dirty[node]), want_dirtied);
          errors++;
        end
        if (res_dirtied) begin
          dirtied++;
        end
        if (applied && !root) begin
          dirty[node] = 1'b1;
        end
      end
    end
  end

  // ACCESS DRIVER
  // Stimulus changes on the falling edge only, so the design samples it cleanly.
  logic [19:0] pending_line [$];
  logic        pending_write [$];
  logic [1:0]  next_buf = 2'd0;

  task automatic access(input logic write, input logic [19:0] line);
    acc_valid <= 1'b1;
    acc_write <= write;
    acc_buf   <= next_buf;
    acc_line  <= line;
    #1;
    while (!acc_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    acc_valid <= 1'b0;
    expected.push_back('{write, line, 1'b0, 3'd0, 20'd0, 3'd0, 1'b0});
    if (write) begin
      wline_done <= 1'b1;
      wline_buf  <= next_buf;
      wline_ok   <= 1'b1;
      @(negedge clk);
      wline_done <= 1'b0;
    end
    next_buf = next_buf + 2'd1;
  endtask

  task automatic walker_op(input logic [2:0] kind, input logic [19:0] node, input logic [2:0] slot,
                          input logic log = 1'b0);
    wop_valid <= 1'b1;
    wop_kind  <= kind;
    wop_node  <= node;
    wop_slot  <= slot;
    wop_log   <= log;
    #1;
    while (!wop_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    wop_valid <= 1'b0;
    expected_walker.push_back('{1'b0, 20'd0, 1'b1, kind, node, slot, log});
  endtask

  task automatic drain;
    repeat (3) @(negedge clk);
    while (expected.size() != 0 || expected_walker.size() != 0 || !idle) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  // RAW CACHE ACCESS, AS THE WALKER DOES IT
  task automatic raw_install(input logic [19:0] node, input logic way, input logic [127:0] block);
    hold <= 1'b1;
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
    end
    hash_node_b  <= node;
    @(negedge clk);
    w_own        <= 1'b1;
    w_tag_wr     <= 1'b1;
    w_tag_ways   <= way ? 2'b10 : 2'b01;
    w_tag_set    <= hash_set_b;
    w_tag_wdata  <= {6'd0, 4'd0, node[16:0], node[19:17], 1'b0, 1'b1};
    w_data_wr    <= 1'b1;
    w_data_addr  <= {way, hash_set_b};
    w_data_wdata <= block;
    @(negedge clk);
    w_own     <= 1'b0;
    w_tag_wr  <= 1'b0;
    w_data_wr <= 1'b0;
    hold      <= 1'b0;
    model[int'(node)] = block;
    dirty[int'(node)] = 1'b0;
  endtask

  task automatic raw_drop(input logic [19:0] node, input logic way);
    hold <= 1'b1;
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
    end
    hash_node_b <= node;
    @(negedge clk);
    w_own       <= 1'b1;
    w_tag_wr    <= 1'b1;
    w_tag_ways  <= way ? 2'b10 : 2'b01;
    w_tag_set   <= hash_set_b;
    w_tag_wdata <= '0;
    @(negedge clk);
    w_own    <= 1'b0;
    w_tag_wr <= 1'b0;
    hold     <= 1'b0;
  endtask

  task automatic clear_cache;
    hold <= 1'b1;
    @(negedge clk);
    for (int s = 0; s < 256; s++) begin
      w_own       <= 1'b1;
      w_tag_wr    <= 1'b1;
      w_tag_ways  <= 2'b11;
      w_tag_set   <= 8'(s);
      w_tag_wdata <= '0;
      @(negedge clk);
    end
    w_own    <= 1'b0;
    w_tag_wr <= 1'b0;
    hold     <= 1'b0;
  endtask

  // Stand-in walker: a missed leaf is filled with the reference block.
  logic [19:0] fill_queue [$];

  always @(negedge clk) begin
    if (rst_n && miss_valid) begin
      fill_queue.push_back(miss_node);
    end
  end

  int misses = 0;

  initial begin : filler
    forever begin
      @(negedge clk);
      if (fill_queue.size() != 0) begin
        logic [19:0] node;
        node = fill_queue.pop_front();
        misses++;
        repeat (4) @(negedge clk);
        raw_install(node, lru_way, model.exists(int'(node)) ? model[int'(node)] : 128'd0);
        fill_done <= 1'b1;
        @(negedge clk);
        fill_done <= 1'b0;
      end
    end
  end

  // REFERENCE LRU BITS
  // A touch marks the other way of its set least recently used, and a clear
  // marks way 0 of every set.
  logic [255:0] lru_model;
  int           lru_checks = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru_model <= '0;
    end else if (lru_clear) begin
      lru_model <= '0;
    end else if (w_own && w_touch_valid) begin
      lru_model[w_tag_set] <= !w_touch_way;
    end else if (!w_own && touch_valid) begin
      lru_model[touch_set] <= !touch_way;
    end
  end

  task automatic check_lru(input logic [7:0] set, input logic want);
    lru_set = set;
    #1;
    lru_checks++;
    if (lru_way !== want) begin
      $display("FAIL lru way %b for set %0d, wanted %b", lru_way, set, want);
      errors++;
    end
  endtask

  task automatic check_every_lru;
    @(negedge clk);
    for (int s = 0; s < 256; s++) begin
      check_lru(8'(s), lru_model[s]);
    end
    lru_set = '0;
  endtask

  // Walker port touch, as an install does it
  task automatic raw_touch(input logic [7:0] set, input logic way);
    hold <= 1'b1;
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
    end
    w_own         <= 1'b1;
    w_tag_set     <= set;
    w_touch_valid <= 1'b1;
    w_touch_way   <= way;
    @(negedge clk);
    w_own         <= 1'b0;
    w_touch_valid <= 1'b0;
    hold          <= 1'b0;
  endtask

  function automatic logic [127:0] block_of(input logic [63:0] major, input logic [7:0] minor_value);
    logic [127:0] b;
    b = '0;
    b[63:0] = major;
    for (int i = 0; i < 8; i++) begin
      b[64 + 8 * i +: 8] = minor_value;
    end
    return b;
  endfunction

  // TESTS
  localparam logic [19:0] LEAF_A = {3'd0, 17'h00005};
  localparam logic [19:0] LEAF_X = {3'd0, 17'h00009};
  localparam logic [19:0] LEAF_B = {3'd0, 17'h00041};
  localparam logic [19:0] NODE_C = {3'd1, 17'h00011};
  localparam logic [19:0] ROOT   = {3'd6, 17'h00000};
  localparam logic [19:0] LEAF_P = {3'd0, 17'h00017};
  localparam logic [19:0] LEAF_Q = {3'd0, 17'h00096};   // same set as LEAF_P

  logic [127:0] last_block;
  logic [7:0]   pair_set;

  initial begin
    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_buf = '0;
    acc_line = '0;
    wline_done = 1'b0;
    wline_buf = '0;
    wline_ok = 1'b0;
    root_block = '0;
    wop_valid = 1'b0;
    wop_kind = '0;
    wop_node = '0;
    wop_slot = '0;
    wop_log = 1'b0;
    hold = 1'b0;
    iss_stall = 1'b0;
    fill_fail = 1'b0;
    fill_done = 1'b0;
    hash_node_b = '0;
    w_own = 1'b0;
    w_tag_rd = 1'b0;
    w_tag_wr = 1'b0;
    w_tag_ways = '0;
    w_tag_set = '0;
    w_tag_wdata = '0;
    w_data_wr = 1'b0;
    w_data_addr = '0;
    w_data_wdata = '0;
    w_touch_valid = 1'b0;
    w_touch_way = 1'b0;
    lru_set = '0;
    lru_clear = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clear_cache();

    raw_install(LEAF_A, 1'b0, block_of({SESSION, 32'd40}, 8'd3));
    raw_install(LEAF_X, 1'b1, block_of({SESSION, 32'd90}, 8'd250));

    // A, X, A at every spacing
    for (int gap = 0; gap <= 4; gap++) begin
      access(1'b1, {LEAF_A[16:0], 3'd1});
      repeat (gap) @(negedge clk);
      access(1'b1, {LEAF_X[16:0], 3'd2});
      repeat (gap) @(negedge clk);
      access(1'b1, {LEAF_A[16:0], 3'd1});
      access(1'b0, {LEAF_A[16:0], 3'd1});
      drain();
    end

    // runs of one block, reads between
    for (int i = 0; i < 6; i++) begin
      access(1'b1, {LEAF_A[16:0], 3'(i)});
      access(1'b0, {LEAF_A[16:0], 3'(i)});
    end
    drain();

    // walker increments and cleans behind an accepted write, spacings 0 to 4
    for (int gap = 0; gap <= 4; gap++) begin
      fork
        access(1'b1, {LEAF_A[16:0], 3'd4});
        begin
          repeat (gap + 1) @(negedge clk);
          walker_op(3'd5, LEAF_A, 3'd4);
          walker_op(3'd5, LEAF_A, 3'd4);
          walker_op(3'd4, LEAF_A, 3'd0);
        end
      join
      drain();
    end

    // minor wrap: line 2 of X goes from 250 past 255
    for (int i = 0; i < 8; i++) begin
      access(1'b1, {LEAF_X[16:0], 3'd2});
    end
    drain();

    // session rule: a block of an older session
    raw_install({3'd0, 17'h00021}, 1'b0, block_of({32'd3, 32'd17}, 8'd9));
    access(1'b1, {17'h00021, 3'd6});
    access(1'b0, {17'h00021, 3'd6});
    access(1'b0, {17'h00021, 3'd5});
    drain();

    // misses: a leaf not in the cache, then evicted and refetched
    model[int'({3'd0, 17'h00033})] = block_of({SESSION, 32'd5}, 8'd1);
    access(1'b0, {17'h00033, 3'd0});
    access(1'b1, {17'h00033, 3'd1});
    access(1'b0, {LEAF_A[16:0], 3'd1});
    drain();
    walker_op(3'd4, {3'd0, 17'h00033}, 3'd0);
    drain();
    raw_drop({3'd0, 17'h00033}, lru_way);
    drain();

    // dirty reports: a probe asking to log, a root increment, then on a clean leaf
    // with its last major a held write, the first applied write and a later one
    last_block = block_of({SESSION, 32'hffff_ffff}, 8'd10);
    last_block[64 + 8 * 3 +: 8] = 8'hff;
    raw_install(LEAF_B, 1'b0, last_block);
    root_block = block_of({SESSION, 32'd12}, 8'd7);
    model[int'(ROOT)] = root_block;
    walker_op(3'd4, LEAF_B, 3'd3, 1'b1);
    walker_op(3'd5, ROOT, 3'd2, 1'b1);
    drain();
    access(1'b1, {LEAF_B[16:0], 3'd3});
    access(1'b1, {LEAF_B[16:0], 3'd1});
    access(1'b1, {LEAF_B[16:0], 3'd2});
    drain();

    // the same for logged walker increments of a clean node above the leaves
    raw_install(NODE_C, 1'b1, last_block);
    walker_op(3'd5, NODE_C, 3'd3, 1'b1);
    walker_op(3'd5, NODE_C, 3'd1, 1'b1);
    walker_op(3'd5, NODE_C, 3'd2, 1'b1);
    drain();

    // LRU bits left by the traffic above
    check_every_lru();

    // two leaves in one set, hit in turn through the pipeline
    raw_install(LEAF_P, 1'b0, block_of({SESSION, 32'd21}, 8'd4));
    pair_set = hash_set_b;
    raw_install(LEAF_Q, 1'b1, block_of({SESSION, 32'd22}, 8'd5));
    if (hash_set_b != pair_set) begin
      $display("FAIL lru leaves in sets %0d and %0d, wanted one set", pair_set, hash_set_b);
      errors++;
    end
    drain();
    check_lru(pair_set, 1'b0);
    access(1'b0, {LEAF_P[16:0], 3'd0});
    drain();
    check_lru(pair_set, 1'b1);
    access(1'b0, {LEAF_Q[16:0], 3'd3});
    drain();
    check_lru(pair_set, 1'b0);
    access(1'b0, {LEAF_P[16:0], 3'd7});
    drain();
    check_lru(pair_set, 1'b1);

    // walker port touches, then the neighbours in the set's group of 32
    raw_touch(pair_set, 1'b1);
    check_lru(pair_set, 1'b0);
    raw_touch(pair_set, 1'b0);
    check_lru(pair_set, 1'b1);
    raw_touch(pair_set + 8'd1, 1'b0);
    raw_touch(pair_set - 8'd1, 1'b0);
    raw_touch(pair_set + 8'd32, 1'b0);
    raw_touch(pair_set, 1'b1);
    check_lru(pair_set, 1'b0);
    check_lru(pair_set + 8'd1, 1'b1);
    check_every_lru();

    // clear
    @(negedge clk);
    lru_clear <= 1'b1;
    @(negedge clk);
    lru_clear <= 1'b0;
    check_lru(pair_set + 8'd1, 1'b0);
    check_every_lru();

    $display("counter_tb: %0d results, %0d misses filled, %0d held, %0d dirtied, %0d lru checks, %0d errors",
             results, misses, held, dirtied, lru_checks, errors);
    if (errors == 0 && results > 60 && misses >= 1 && held >= 2 && dirtied >= 6 && lru_checks > 700) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
