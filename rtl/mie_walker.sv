// Tree walker: access tracking, DRAM commands, fills, evictions, write-backs, re-signs and flushes.
module mie_walker #(
  parameter int ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // COUNTER UNIT
  output logic                   wop_valid,
  input  logic                   wop_ready,
  output logic [2:0]             wop_kind,
  output logic [19:0]            wop_node,
  output logic [2:0]             wop_slot,
  output logic                   wop_log,
  output logic                   hold,
  input  logic                   idle,
  input  logic                   iss_valid,
  input  logic                   iss_write,
  input  logic [19:0]            iss_line,
  output logic                   iss_stall,
  output logic                   iss_refuse,
  input  logic                   writes_queued,
  input  logic                   miss_valid,
  input  logic [19:0]            miss_node,
  output logic                   fill_done,
  output logic                   fill_fail,
  input  logic                   res_valid,
  input  logic                   res_acc,
  input  logic [2:0]             res_kind,
  input  logic [1:0]             res_buf,
  input  logic [19:0]            res_node,
  input  logic [2:0]             res_slot,
  input  logic                   res_hit,
  input  logic                   res_way,
  input  logic [7:0]             res_set,
  input  logic [31:0]            res_tag,
  input  logic [127:0]           res_old,
  input  logic [127:0]           res_new,
  input  logic                   res_overflow,
  input  logic                   res_dirtied,
  input  logic                   res_held,

  // NODE CACHE WALKER PORT
  output logic [19:0]            hash_node,
  input  logic [7:0]             hash_set,
  output logic                   w_own,
  output logic                   w_tag_rd,
  output logic                   w_tag_wr,
  output logic [1:0]             w_tag_ways,
  output logic [7:0]             w_tag_set,
  output logic [31:0]            w_tag_wdata,
  output logic                   w_data_wr,
  output logic [8:0]             w_data_addr,
  output logic [127:0]           w_data_wdata,
  output logic                   w_touch_valid,
  output logic                   w_touch_way,
  input  logic [31:0]            tag0_q,
  input  logic [31:0]            tag1_q,
  output logic [7:0]             lru_set,
  input  logic                   lru_way,
  output logic                   lru_clear,

  // DISPATCH
  output logic [3:0]             wctr_valid,
  output logic [511:0]           wctr_beat,
  output logic [3:0]             wcancel,
  output logic                   stage_set,
  output logic [1:0]             stage_idx,
  output logic [1:0]             stage_id,
  output logic [127:0]           stage_ctr,
  output logic [127:0]           stage_new,
  output logic                   stage_resign,
  output logic                   stage_zero,
  input  logic [2:0]             stage_release,
  output logic                   node_valid,
  input  logic                   node_ready,
  output logic [127:0]           node_b0,
  output logic [127:0]           node_b1,
  output logic [127:0]           node_b1new,
  output logic                   node_resign,
  input  logic                   node_done,
  input  logic [63:0]            node_tag,
  input  logic [63:0]            node_tag_old,
  input  logic [ENGINES-1:0]     line_done,
  input  logic [2*ENGINES-1:0]   line_kind,
  input  logic [2*ENGINES-1:0]   line_idx,
  input  logic [64*ENGINES-1:0]  line_tag,
  input  logic [64*ENGINES-1:0]  line_tag_old,

  // DRAM MASTER
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [1:0]             rd_kind,
  output logic [19:0]            rd_index,
  output logic [2:0]             rd_tag,
  input  logic                   rdata_valid,
  input  logic [1:0]             rdata_kind,
  input  logic [2:0]             rdata_tag,
  input  logic [1:0]             rdata_beat,
  input  logic [127:0]           rdata_data,
  input  logic                   rdata_err,
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [1:0]             wr_kind,
  output logic [19:0]            wr_index,
  output logic [2:0]             wr_tag,
  output logic [1:0]             wr_buf,
  output logic [255:0]           wr_data,
  input  logic                   wresp_valid,
  input  logic [1:0]             wresp_kind,
  input  logic [2:0]             wresp_tag,
  input  logic                   wresp_err,
  input  logic                   rsent_valid,
  input  logic [1:0]             rsent_kind,
  input  logic [2:0]             rsent_tag,
  input  logic                   wsent_valid,
  input  logic [1:0]             wsent_kind,
  input  logic [2:0]             wsent_tag,
  output logic                   zero_line,     // the line write in flight carries zeros

  // SLAVE
  output logic                   rbuf_we,
  output logic [3:0]             rbuf_waddr,
  output logic [127:0]           rbuf_wdata,
  output logic                   bdone_valid,
  output logic [1:0]             bdone_buf,
  output logic                   bdone_ok,
  output logic                   rdone_valid,
  output logic [1:0]             rdone_buf,
  output logic                   rdone_ok,
  output logic                   rdone_zero,
  input  logic                   acc_write_waiting,

  // SEALER
  input  logic [31:0]            generation,
  input  logic [31:0]            session,
  input  logic [127:0]           root_block,
  output logic                   root_write,
  output logic [127:0]           root_wdata,
  output logic                   writes_idle,
  input  logic                   cache_clear,
  output logic                   log_valid,
  output logic [19:0]            log_node,
  input  logic                   log_ready,
  input  logic                   flush_valid,
  input  logic [19:0]            flush_node,
  output logic                   flush_ready,
  output logic                   flush_done,
  output logic                   flush_error,

  // EVENTS
  output logic                   ev_integrity,
  output logic [19:0]            ev_integrity_index,
  output logic                   ev_dram_error,
  output logic                   counter_limit  // a line write is or will be refused for its counters
);

  // CONSTANTS
  localparam logic [2:0] K_READ  = 3'd0;
  localparam logic [2:0] K_WRITE = 3'd1;
  localparam logic [2:0] K_BAD   = 3'd2;
  localparam logic [2:0] K_FAIL  = 3'd3;
  localparam logic [2:0] K_PROBE = 3'd4;
  localparam logic [2:0] K_INC   = 3'd5;
  localparam logic [2:0] K_CLEAN = 3'd6;

  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_TAG  = 2'd1;
  localparam logic [1:0] KIND_NODE = 2'd2;

  localparam logic [19:0] ROOT = {3'd6, 17'd0};

  function automatic logic [127:0] reverse_bytes(input logic [127:0] beat);
    for (int k = 0; k < 16; k++) begin
      reverse_bytes[127 - 8 * k -: 8] = beat[8 * k +: 8];
    end
  endfunction

  function automatic logic [7:0] minor_of(input logic [127:0] block, input logic [2:0] slot);
    minor_of = block[64 + 8 * slot +: 8];
  endfunction

  function automatic logic [127:0] line_beat(input logic [127:0] block, input logic [2:0] slot,
                                             input logic [19:0] line, input logic [31:0] gen);
    line_beat = {block[63:0], block[64 + 8 * slot +: 8], gen, line, 4'h1};
  endfunction

  function automatic logic [127:0] node_beat(input logic [19:0] node, input logic [127:0] parent,
                                             input logic [31:0] gen);
    node_beat = {parent[63:0], parent[64 + 8 * node[2:0] +: 8], gen, node[16:0], node[19:17], 4'h2};
  endfunction

  function automatic logic [19:0] parent_of(input logic [19:0] node);
    if (node[19:17] == 3'd5) begin
      parent_of = ROOT;
    end else begin
      parent_of = {node[19:17] + 3'd1, 3'd0, node[16:3]};
    end
  endfunction

  function automatic logic [19:0] ancestor(input logic [19:0] node, input logic [2:0] level);
    logic [16:0] index;
    index = node[16:0];
    for (int l = 0; l < 6; l++) begin
      if (3'(l) >= node[19:17] && 3'(l) < level) begin
        index = {3'd0, index[16:3]};
      end
    end
    ancestor = {level, index};
  endfunction

  // EVENTS
  logic        event_read;             // from the read verdicts, this cycle
  logic [19:0] event_read_index;
  logic        event_walk_pending;
  logic [19:0] event_walk_index;
  logic        event_walk_set;
  logic [19:0] event_walk_new;
  logic        event_resign_pending;
  logic [19:0] event_resign_index;
  logic        event_resign_set;
  logic [19:0] event_resign_new;
  logic        dram_error_read;
  logic        dram_error_write;
  logic        dram_error_walk;

  assign ev_integrity       = event_read | event_walk_pending | event_resign_pending;
  assign ev_integrity_index = event_read ? event_read_index
                            : (event_walk_pending ? event_walk_index : event_resign_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_walk_pending   <= 1'b0;
      event_resign_pending <= 1'b0;
      ev_dram_error        <= 1'b0;
    end else begin
      if (event_walk_set) begin
        event_walk_pending <= 1'b1;
      end else if (!event_read) begin
        event_walk_pending <= 1'b0;
      end
      if (event_resign_set) begin
        event_resign_pending <= 1'b1;
      end else if (!event_read && !event_walk_pending) begin
        event_resign_pending <= 1'b0;
      end
      ev_dram_error <= dram_error_read | dram_error_write | dram_error_walk;
    end
  end

  logic        event_walk_clock;
  logic        event_resign_clock;

  mie_clock_gate u_event_walk_gate (
    .clk     (clk),
    .en      (event_walk_set),
    .test_en (scan_en),
    .gclk    (event_walk_clock)
  );

  always_ff @(posedge event_walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_walk_index <= '0;
    end else begin
      event_walk_index <= event_walk_new;
    end
  end

  mie_clock_gate u_event_resign_gate (
    .clk     (clk),
    .en      (event_resign_set),
    .test_en (scan_en),
    .gclk    (event_resign_clock)
  );

  always_ff @(posedge event_resign_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_resign_index <= '0;
    end else begin
      event_resign_index <= event_resign_new;
    end
  end

  // ACCESS ENTRIES
  // Entries 0-3 are the write buffers, 4-7 the read buffers, 8 the re-sign line.
  // An entry's DRAM commands wait for every older entry of the same line whose
  // commands are not all at the DRAM port. The master holds and reorders the
  // commands it has taken, so an entry counts as done only when the master
  // reports each of them at its pins.
  logic [8:0]  entry_active;
  logic [8:0]  entry_pending;
  logic [19:0] entry_line [9];
  logic [8:0]  entry_dep  [9];
  logic [8:0]  entry_blocked;
  logic [8:0]  entry_take;
  logic [19:0] take_line  [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      entry_blocked[i] = |(entry_dep[i] & entry_pending);
    end
  end

  // WRITE ENTRIES
  logic [3:0]   w_committed;
  logic [71:0]  w_count [4];           // {minor, major} committed for the line
  logic [71:0]  w_count_copy [4];
  logic [3:0]   w_line_issued;
  logic [3:0]   w_tag_ready;
  logic [63:0]  w_tag [4];
  logic [63:0]  w_tag_copy [4];
  logic [3:0]   w_tag_issued;
  logic [3:0]   w_line_sent;           // at the DRAM port
  logic [3:0]   w_tag_sent;
  logic [3:0]   w_line_resp;
  logic [3:0]   bdone_pending;
  logic [3:0]   bdone_pending_ok;

  // READ ENTRIES
  logic [3:0]   r_line_issued;
  logic [3:0]   r_tag_issued;
  logic [3:0]   r_line_sent;           // at the DRAM port
  logic [3:0]   r_tag_sent;
  logic [71:0]  r_count [4];           // {minor, major} taken at lookup
  logic [71:0]  r_count_copy [4];
  logic [2:0]   r_beats [4];
  logic [63:0]  r_dram_tag [4];
  logic [63:0]  r_dram_tag_copy [4];
  logic [3:0]   r_dram_tag_valid;
  logic [63:0]  r_mac [4];
  logic [63:0]  r_mac_copy [4];
  logic [3:0]   r_mac_valid;
  logic [3:0]   r_err;
  logic [3:0]   rdone_pending;
  logic [3:0]   rdone_pending_ok;
  logic [3:0]   rdone_pending_zero;
  logic [1:0]   stage_owner [2];
  logic [2:0]   stage_busy;

  // COUNTER RESULTS FOR ACCESSES
  logic [19:0]  res_line;
  logic         res_zero;
  logic         take_write;
  logic         take_read;

  assign res_line   = {res_node[16:0], res_slot};
  assign res_zero   = (res_old[63:0] == 64'd0) & (minor_of(res_old, res_slot) == 8'd0);
  assign take_write = res_valid & res_acc & (res_kind == K_WRITE);
  assign take_read  = res_valid & res_acc & (res_kind == K_READ) & !res_zero;

  // RE-SIGN QUEUE
  logic         queue_valid [2];
  logic [16:0]  queue_leaf  [2];
  logic [2:0]   queue_slot  [2];
  logic [127:0] queue_old   [2];
  logic [127:0] queue_new   [2];
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_count;

  // The gated arrays are read through copies of the whole array. Read by index alone, such an array
  // is taken for a memory with a write clock for each row, which the open tools' memory mapping refuses.
  logic [16:0]  queue_leaf_copy [2];
  logic [2:0]   queue_slot_copy [2];
  logic [127:0] queue_old_copy  [2];
  logic [127:0] queue_new_copy  [2];

  assign queue_leaf_copy = queue_leaf;
  assign queue_slot_copy = queue_slot;
  assign queue_old_copy  = queue_old;
  assign queue_new_copy  = queue_new;
  assign queue_push      = take_write & res_overflow;
  assign queue_count     = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] | queue_push;
        queue_valid[1] <= queue_valid[1] & queue_push;
      end else if (queue_push) begin
        if (queue_valid[0]) begin
          queue_valid[1] <= 1'b1;
        end else begin
          queue_valid[0] <= 1'b1;
        end
      end
    end
  end

  // A pop moves entry 1 down even when it is empty. A push lands in entry 0 when that entry is
  // free after the pop, otherwise in entry 1.
  logic         queue_push_head;
  logic [1:0]   queue_load;
  logic         queue_head_clock;
  logic         queue_tail_clock;

  assign queue_push_head = queue_push & !(queue_pop ? queue_valid[1] : queue_valid[0]);
  assign queue_load[0]   = queue_pop | queue_push_head;
  assign queue_load[1]   = queue_push & !queue_push_head;

  mie_clock_gate u_queue_head_gate (
    .clk     (clk),
    .en      (queue_load[0]),
    .test_en (scan_en),
    .gclk    (queue_head_clock)
  );

  always_ff @(posedge queue_head_clock) begin
    if (queue_push_head) begin
      queue_leaf[0] <= res_node[16:0];
      queue_slot[0] <= res_slot;
      queue_old[0]  <= res_old;
      queue_new[0]  <= res_new;
    end else begin
      queue_leaf[0] <= queue_leaf_copy[1];
      queue_slot[0] <= queue_slot_copy[1];
      queue_old[0]  <= queue_old_copy[1];
      queue_new[0]  <= queue_new_copy[1];
    end
  end

  mie_clock_gate u_queue_tail_gate (
    .clk     (clk),
    .en      (queue_load[1]),
    .test_en (scan_en),
    .gclk    (queue_tail_clock)
  );

  always_ff @(posedge queue_tail_clock) begin
    queue_leaf[1] <= res_node[16:0];
    queue_slot[1] <= res_slot;
    queue_old[1]  <= res_old;
    queue_new[1]  <= res_new;
  end

  // LOG FIFO
  logic [19:0] log_fifo [4];
  logic [19:0] log_fifo_copy [4];
  logic [1:0]  log_read_ptr;
  logic [1:0]  log_write_ptr;
  logic [2:0]  log_count;
  logic        log_push;
  logic        log_pop;
  logic        log_stuck;             // no room for a write-back record until the banks swap

  assign log_push      = res_valid & res_dirtied;
  assign log_valid     = (log_count != 3'd0);
  assign log_fifo_copy = log_fifo;
  assign log_node      = log_fifo_copy[log_read_ptr];
  assign log_pop       = log_valid & log_ready;
  assign log_stuck     = (log_count > 3'd1) & !log_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_read_ptr  <= '0;
      log_write_ptr <= '0;
      log_count     <= '0;
    end else begin
      if (log_push) begin
        log_write_ptr <= log_write_ptr + 2'd1;
      end
      if (log_pop) begin
        log_read_ptr <= log_read_ptr + 2'd1;
      end
      log_count <= log_count + {2'd0, log_push} - {2'd0, log_pop};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_log_entry
    logic entry_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (log_push & (log_write_ptr == 2'(k))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      log_fifo[k] <= res_node;
    end
  end

  // ISSUE STALL
  // Accesses to a block under re-sign wait, and a write waits for room in the
  // re-sign queue and the log FIFO, since its result may need both.
  logic stall_block;

  always_comb begin
    stall_block = 1'b0;
    for (int q = 0; q < 2; q++) begin
      if (queue_valid[q] && queue_leaf_copy[q] == iss_line[19:3]) begin
        stall_block = 1'b1;
      end
    end
  end

  assign iss_stall = iss_valid & stall_block | (iss_write & ((queue_count == 2'd2) | (log_count > 3'd1)));

  // LINE TAGS FROM DISPATCH
  logic [3:0]  write_tag_in;
  logic [63:0] write_tag_value [4];
  logic [3:0]  read_mac_in;
  logic [63:0] read_mac_value [4];
  logic        resign_tag_in;
  logic [63:0] resign_tag_new;
  logic [63:0] resign_tag_old;

  always_comb begin
    write_tag_in   = '0;
    read_mac_in    = '0;
    resign_tag_in  = 1'b0;
    resign_tag_new = '0;
    resign_tag_old = '0;
    for (int b = 0; b < 4; b++) begin
      write_tag_value[b] = '0;
      read_mac_value[b]  = '0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (line_done[e]) begin
        case (line_kind[2 * e +: 2])
          2'd0: begin
            write_tag_in[line_idx[2 * e +: 2]]    = 1'b1;
            write_tag_value[line_idx[2 * e +: 2]] = line_tag[64 * e +: 64];
          end
          2'd1: begin
            read_mac_in[line_idx[2 * e +: 2]]    = 1'b1;
            read_mac_value[line_idx[2 * e +: 2]] = line_tag[64 * e +: 64];
          end
          default: begin
            resign_tag_in  = 1'b1;
            resign_tag_new = line_tag[64 * e +: 64];
            resign_tag_old = line_tag_old[64 * e +: 64];
          end
        endcase
      end
    end
  end

  // WALKER STATES
  localparam logic [5:0] S_CLEAR_WAIT = 6'd0;
  localparam logic [5:0] S_CLEAR      = 6'd1;
  localparam logic [5:0] S_IDLE       = 6'd2;
  localparam logic [5:0] S_CLIMB      = 6'd3;
  localparam logic [5:0] S_CLIMB_WAIT = 6'd4;
  localparam logic [5:0] S_FILL       = 6'd5;
  localparam logic [5:0] S_FETCH      = 6'd6;
  localparam logic [5:0] S_FETCH_WAIT = 6'd7;
  localparam logic [5:0] S_VERIFY     = 6'd8;
  localparam logic [5:0] S_VERIFY_WAIT= 6'd9;
  localparam logic [5:0] S_FAIL       = 6'd10;
  localparam logic [5:0] S_PLACE_HOLD = 6'd11;
  localparam logic [5:0] S_PLACE_READ = 6'd12;
  localparam logic [5:0] S_PLACE_GAP  = 6'd13;
  localparam logic [5:0] S_PLACE      = 6'd14;
  localparam logic [5:0] S_INSTALL    = 6'd15;
  localparam logic [5:0] S_UP_READ    = 6'd16;
  localparam logic [5:0] S_UP_GAP     = 6'd17;
  localparam logic [5:0] S_UP_WRITE   = 6'd18;
  localparam logic [5:0] S_NEXT       = 6'd19;
  localparam logic [5:0] S_CASCADE    = 6'd20;
  localparam logic [5:0] S_CASCADE_WAIT = 6'd21;
  localparam logic [5:0] S_CHILD      = 6'd22;
  localparam logic [5:0] S_CHILD_WAIT = 6'd23;
  localparam logic [5:0] S_EV_PROBE   = 6'd24;
  localparam logic [5:0] S_EV_PROBE_WAIT = 6'd25;
  localparam logic [5:0] S_EV_PARENT  = 6'd26;
  localparam logic [5:0] S_EV_PARENT_WAIT = 6'd27;
  localparam logic [5:0] S_EV_HOLD    = 6'd28;
  localparam logic [5:0] S_EV_DROP    = 6'd29;
  localparam logic [5:0] S_DOWN_READ  = 6'd30;
  localparam logic [5:0] S_DOWN_GAP   = 6'd31;
  localparam logic [5:0] S_DOWN_WRITE = 6'd32;
  localparam logic [5:0] S_WB_INC     = 6'd33;
  localparam logic [5:0] S_WB_INC_WAIT= 6'd34;
  localparam logic [5:0] S_WB_SIGN    = 6'd35;
  localparam logic [5:0] S_WB_SIGN_WAIT = 6'd36;
  localparam logic [5:0] S_WB_WRITE   = 6'd37;
  localparam logic [5:0] S_RS_NEXT    = 6'd38;
  localparam logic [5:0] S_RS_FETCH   = 6'd39;
  localparam logic [5:0] S_RS_FETCH_WAIT = 6'd40;
  localparam logic [5:0] S_RS_JOB     = 6'd41;
  localparam logic [5:0] S_RS_JOB_WAIT= 6'd42;
  localparam logic [5:0] S_RS_WRITE   = 6'd43;
  localparam logic [5:0] S_FL_CLEAN   = 6'd44;
  localparam logic [5:0] S_FL_CLEAN_WAIT = 6'd45;
  localparam logic [5:0] S_FL_UP      = 6'd46;
  localparam logic [5:0] S_FL_WAIT    = 6'd47;
  localparam logic [5:0] S_HALT       = 6'd48;

  logic [5:0]   state;
  logic [5:0]   evict_return;
  logic [5:0]   wb_return;

  logic [19:0]  target;                 // missed leaf
  logic [2:0]   level;                  // level being filled
  logic [127:0] parent_block;
  logic         parent_root;
  logic         parent_way;
  logic [7:0]   parent_set;
  logic [19:0]  fill_node;
  logic [127:0] fill_block;
  logic [63:0]  fill_tag;
  logic [1:0]   fill_beats;
  logic         fill_err;
  logic         place_way;
  logic [7:0]   place_set;

  logic [19:0]  cascade_node;
  logic [2:0]   cascade_child;

  logic [19:0]  evict_node;
  logic         evict_way;
  logic [7:0]   evict_set;
  logic         evict_dirty;
  logic [127:0] evict_block;
  logic         evict_parent_way;
  logic [7:0]   evict_parent_set;

  logic [19:0]  wb_node;
  logic [127:0] wb_block;
  logic         wb_log;
  logic         wb_flush;
  logic [127:0] wb_old_parent;
  logic [127:0] wb_new_parent;
  logic         wb_overflow;
  logic [63:0]  wb_tag;

  logic [3:0]   sibling;
  logic [19:0]  sibling_node;
  logic [127:0] sibling_block;
  logic [63:0]  sibling_tag;
  logic [1:0]   sibling_beats;
  logic         sibling_err;
  logic         sibling_zero;

  logic [19:0]  flush_cursor;
  logic [3:0]   flush_writes;           // node writes of the flush still out
  logic         flush_failed;
  logic         flush_marking;          // second pass of a failed flush, marking its path dirty again
  logic         flush_accept;

  logic [7:0]   clear_set;
  logic         clear_request;
  logic         miss_pending;
  logic [19:0]  miss_target;

  // Victim choice from the two tags of the set.
  logic [31:0]  way_tag [2];
  logic [1:0]   way_valid;
  logic [1:0]   way_pinned;
  logic [1:0]   way_ancestor;
  logic [19:0]  way_node [2];

  assign way_tag[0] = tag0_q;
  assign way_tag[1] = tag1_q;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_valid[w]    = way_tag[w][0];
      way_node[w]     = {way_tag[w][4:2], way_tag[w][21:5]};
      way_ancestor[w] = way_valid[w] & (way_tag[w][4:2] > fill_node[19:17])
                      & (ancestor(fill_node, way_tag[w][4:2]) == way_node[w]);
      way_pinned[w]   = way_ancestor[w] | (way_tag[w][25:22] != 4'd0);
    end
  end

  // CACHE PORT
  always_comb begin
    w_own        = 1'b0;
    w_tag_rd     = 1'b0;
    w_tag_wr     = 1'b0;
    w_tag_ways   = 2'b00;
    w_tag_set    = place_set;
    w_tag_wdata  = '0;
    w_data_wr    = 1'b0;
    w_data_addr  = {place_way, place_set};
    w_data_wdata = fill_block;
    w_touch_valid = 1'b0;
    w_touch_way  = place_way;
    hold         = 1'b0;
    lru_clear    = 1'b0;
    case (state)
      S_CLEAR_WAIT, S_PLACE_HOLD, S_EV_HOLD: begin
        hold = 1'b1;
      end
      S_CLEAR: begin
        hold       = 1'b1;
        w_own      = 1'b1;
        w_tag_wr   = 1'b1;
        w_tag_ways = 2'b11;
        w_tag_set  = clear_set;
        lru_clear  = (clear_set == 8'hff);
      end
      S_PLACE_READ: begin
        hold     = 1'b1;
        w_own    = 1'b1;
        w_tag_rd = 1'b1;
      end
      S_PLACE_GAP, S_PLACE, S_UP_GAP, S_DOWN_GAP: begin
        hold  = 1'b1;
        w_own = 1'b1;
      end
      S_INSTALL: begin
        hold          = 1'b1;
        w_own         = 1'b1;
        w_tag_wr      = 1'b1;
        w_tag_ways    = place_way ? 2'b10 : 2'b01;
        w_tag_wdata   = {6'd0, 4'd0, fill_node[16:0], fill_node[19:17], 1'b0, 1'b1};
        w_data_wr     = 1'b1;
        w_touch_valid = 1'b1;
      end
      S_UP_READ: begin
        hold      = 1'b1;
        w_own     = 1'b1;
        w_tag_rd  = 1'b1;
        w_tag_set = parent_set;
      end
      S_UP_WRITE: begin
        hold        = 1'b1;
        w_own       = 1'b1;
        w_tag_wr    = 1'b1;
        w_tag_set   = parent_set;
        w_tag_ways  = parent_way ? 2'b10 : 2'b01;
        w_tag_wdata = way_tag[parent_way];
        w_tag_wdata[25:22] = way_tag[parent_way][25:22] + 4'd1;
      end
      S_EV_DROP: begin
        hold       = 1'b1;
        w_own      = 1'b1;
        w_tag_wr   = 1'b1;
        w_tag_set  = evict_set;
        w_tag_ways = evict_way ? 2'b10 : 2'b01;
      end
      S_DOWN_READ: begin
        hold      = 1'b1;
        w_own     = 1'b1;
        w_tag_rd  = 1'b1;
        w_tag_set = evict_parent_set;
      end
      S_DOWN_WRITE: begin
        hold        = 1'b1;
        w_own       = 1'b1;
        w_tag_wr    = 1'b1;
        w_tag_set   = evict_parent_set;
        w_tag_ways  = evict_parent_way ? 2'b10 : 2'b01;
        w_tag_wdata = way_tag[evict_parent_way];
        w_tag_wdata[25:22] = way_tag[evict_parent_way][25:22] - 4'd1;
      end
      default: begin
      end
    endcase
  end

  assign hash_node = fill_node;
  assign lru_set   = place_set;

  // WALKER OPERATIONS
  always_comb begin
    wop_valid = 1'b0;
    wop_kind  = K_PROBE;
    wop_node  = fill_node;
    wop_slot  = 3'd0;
    wop_log   = 1'b0;
    case (state)
      S_CLIMB: begin
        wop_valid = 1'b1;
        wop_node  = ancestor(target, level);
      end
      S_CASCADE: begin
        wop_valid = 1'b1;
        wop_node  = cascade_node;
      end
      S_CHILD: begin
        wop_valid = 1'b1;
        wop_node  = {cascade_node[19:17] - 3'd1, cascade_node[13:0], cascade_child};
      end
      S_EV_PROBE: begin
        wop_valid = 1'b1;
        wop_node  = evict_node;
      end
      S_EV_PARENT: begin
        wop_valid = 1'b1;
        wop_node  = parent_of(evict_node);
      end
      S_WB_INC: begin
        wop_valid = !wb_log | (log_count < 3'd2);
        wop_kind  = K_INC;
        wop_node  = parent_of(wb_node);
        wop_slot  = wb_node[2:0];
        wop_log   = wb_log;
      end
      S_FL_CLEAN: begin
        wop_valid = 1'b1;
        wop_kind  = K_CLEAN;
        wop_node  = flush_cursor;
        wop_log   = flush_marking;
      end
      default: begin
      end
    endcase
  end

  logic walker_result;

  assign walker_result = res_valid & !res_acc;

  // NODE JOBS
  // The blocks stay on the port until the tag is back, because dispatch feeds
  // them from here.
  always_comb begin
    node_valid  = 1'b0;
    node_b0     = reverse_bytes(fill_block);
    node_b1     = reverse_bytes(node_beat(fill_node, parent_block, generation));
    node_b1new  = reverse_bytes(node_beat(sibling_node, wb_new_parent, generation));
    node_resign = 1'b0;
    case (state)
      S_VERIFY: begin
        node_valid = 1'b1;
      end
      S_WB_SIGN, S_WB_SIGN_WAIT: begin
        node_valid = (state == S_WB_SIGN);
        node_b0    = reverse_bytes(wb_block);
        node_b1    = reverse_bytes(node_beat(wb_node, wb_new_parent, generation));
      end
      S_RS_JOB, S_RS_JOB_WAIT: begin
        node_valid  = (state == S_RS_JOB);
        node_b0     = reverse_bytes(sibling_block);
        node_b1     = reverse_bytes(node_beat(sibling_node, sibling_zero ? wb_new_parent : wb_old_parent, generation));
        node_resign = !sibling_zero;
      end
      default: begin
      end
    endcase
  end

  // RE-SIGN SEQUENCER STATE (declared here, driven below)
  logic [2:0]   x_state;
  logic [3:0]   x_line_slot;
  logic [19:0]  x_line;
  logic         x_zero;
  logic         x_beats_done;
  logic [63:0]  x_dram_tag;
  logic         x_dram_tag_valid;
  logic         x_err;
  logic [63:0]  x_tag;
  logic [63:0]  x_tag_old;
  logic         x_tag_valid;
  logic [3:0]   line_writes_out;        // line writes at the master, for the zero-line select

  logic [19:0]  next_line;
  logic         next_zero;
  logic [127:0] next_old_beat;
  logic [127:0] next_new_beat;

  localparam logic [2:0] X_IDLE   = 3'd0;
  localparam logic [2:0] X_NEXT   = 3'd1;
  localparam logic [2:0] X_READ   = 3'd2;
  localparam logic [2:0] X_TAG    = 3'd3;
  localparam logic [2:0] X_WAIT   = 3'd4;
  localparam logic [2:0] X_ZERO   = 3'd5;
  localparam logic [2:0] X_WRITE  = 3'd6;
  localparam logic [2:0] X_SENT   = 3'd7;

  // DRAM READ PORT
  // Walker fetches first, then the re-sign line, then accesses.
  logic [1:0] free_stage;
  logic       stage_free;
  logic [3:0] read_line_want;
  logic [3:0] read_tag_want;
  logic [1:0] read_pick;
  logic       read_pick_line;
  logic       read_pick_valid;
  logic       rd_walk;
  logic       rd_resign_line;
  logic       rd_resign_tag;

  assign stage_free = !stage_busy[0] | !stage_busy[1];
  assign free_stage = stage_busy[0] ? 2'd1 : 2'd0;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      read_line_want[r] = entry_active[4 + r] & !r_line_issued[r] & !entry_blocked[4 + r] & stage_free;
      read_tag_want[r]  = entry_active[4 + r] & r_line_issued[r] & !r_tag_issued[r] & !entry_blocked[4 + r];
    end
    read_pick       = '0;
    read_pick_line  = 1'b0;
    read_pick_valid = 1'b0;
    for (int r = 3; r >= 0; r--) begin
      if (read_tag_want[r]) begin
        read_pick       = 2'(r);
        read_pick_line  = 1'b0;
        read_pick_valid = 1'b1;
      end
    end
    for (int r = 3; r >= 0; r--) begin
      if (read_line_want[r] && !read_pick_valid) begin
        read_pick       = 2'(r);
        read_pick_line  = 1'b1;
      end
    end
    if (|read_line_want) begin
      read_pick_valid = 1'b1;
    end
  end

  assign rd_walk        = (state == S_FETCH) | (state == S_RS_FETCH);
  assign rd_resign_line = (x_state == X_READ) & !entry_blocked[8] & !stage_busy[2];
  assign rd_resign_tag  = (x_state == X_TAG) & !entry_blocked[8];

  always_comb begin
    rd_valid = 1'b0;
    rd_kind  = KIND_NODE;
    rd_index = fill_node;
    rd_tag   = 3'd0;
    if (rd_walk) begin
      rd_valid = 1'b1;
      rd_index = (state == S_FETCH) ? fill_node : sibling_node;
      rd_tag   = (state == S_FETCH) ? 3'd0 : 3'd1;
    end else if (rd_resign_line) begin
      rd_valid = 1'b1;
      rd_kind  = KIND_LINE;
      rd_index = x_line;
      rd_tag   = 3'd2;
    end else if (rd_resign_tag) begin
      rd_valid = 1'b1;
      rd_kind  = KIND_TAG;
      rd_index = x_line;
      rd_tag   = 3'd4;
    end else if (read_pick_valid) begin
      rd_valid = 1'b1;
      rd_kind  = read_pick_line ? KIND_LINE : KIND_TAG;
      rd_index = entry_line[4 + read_pick];
      rd_tag   = read_pick_line ? {1'b0, free_stage} : {1'b0, read_pick};
    end
  end

  logic rd_accept;
  logic rd_accept_read_line;
  logic rd_accept_read_tag;
  logic rd_accept_resign_line;
  logic rd_accept_resign_tag;
  logic rd_accept_walk;

  assign rd_accept             = rd_valid & rd_ready;
  assign rd_accept_walk        = rd_accept & rd_walk;
  assign rd_accept_resign_line = rd_accept & !rd_walk & rd_resign_line;
  assign rd_accept_resign_tag  = rd_accept & !rd_walk & !rd_resign_line & rd_resign_tag;
  assign rd_accept_read_line   = rd_accept & !rd_walk & !rd_resign_line & !rd_resign_tag & read_pick_line;
  assign rd_accept_read_tag    = rd_accept & !rd_walk & !rd_resign_line & !rd_resign_tag & !read_pick_line;

  // Staging of a read is set up as its line read is taken, and of a re-sign
  // line as its read is taken (or at once for a never-written line).
  logic x_stage_zero;

  // A read's line read takes the stage port first, so a zero line waits for the next cycle.
  assign x_stage_zero = (x_state == X_NEXT) & next_zero & !stage_busy[2] & (x_line_slot != 4'd8)
                      & (x_line_slot[2:0] != queue_slot_copy[0]) & !rd_accept_read_line;

  always_comb begin
    stage_set    = 1'b0;
    stage_idx    = free_stage;
    stage_id     = read_pick;
    stage_ctr    = {r_count_copy[read_pick][63:0], r_count_copy[read_pick][71:64], generation,
                    entry_line[4 + read_pick], 4'h1};
    stage_new    = next_new_beat;
    stage_resign = 1'b0;
    stage_zero   = 1'b0;
    if (rd_accept_read_line) begin
      stage_set = 1'b1;
    end else if (rd_accept_resign_line) begin
      stage_set    = 1'b1;
      stage_idx    = 2'd2;
      stage_ctr    = next_old_beat;
      stage_resign = 1'b1;
    end else if (x_stage_zero) begin
      stage_set  = 1'b1;
      stage_idx  = 2'd2;
      stage_ctr  = next_new_beat;
      stage_zero = 1'b1;
    end
  end

  // DRAM WRITE PORT
  logic [3:0] write_line_want;
  logic [3:0] write_tag_want;
  logic [1:0] write_pick;
  logic       write_pick_line;
  logic       write_pick_valid;
  logic       wr_walk;
  logic       wr_resign_zero;
  logic       wr_resign_tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_line_want[b] = entry_active[b] & w_committed[b] & !w_line_issued[b] & !entry_blocked[b] & !zero_line;
      write_tag_want[b]  = entry_active[b] & w_line_issued[b] & (w_tag_ready[b] | write_tag_in[b])
                         & !w_tag_issued[b] & !entry_blocked[b];
    end
    write_pick       = '0;
    write_pick_line  = 1'b0;
    write_pick_valid = 1'b0;
    for (int b = 3; b >= 0; b--) begin
      if (write_line_want[b]) begin
        write_pick       = 2'(b);
        write_pick_line  = 1'b1;
        write_pick_valid = 1'b1;
      end
    end
    for (int b = 3; b >= 0; b--) begin
      if (write_tag_want[b]) begin
        write_pick       = 2'(b);
        write_pick_line  = 1'b0;
        write_pick_valid = 1'b1;
      end
    end
  end

  assign wr_walk        = (state == S_WB_WRITE) | (state == S_RS_WRITE);
  assign wr_resign_zero = (x_state == X_ZERO) & !entry_blocked[8] & (line_writes_out == 4'd0) & !zero_line;
  assign wr_resign_tag  = (x_state == X_WRITE) & !entry_blocked[8] & !zero_line;

  always_comb begin
    wr_valid = 1'b0;
    wr_kind  = KIND_NODE;
    wr_index = wb_node;
    wr_tag   = {2'd0, wb_flush};
    wr_buf   = write_pick;
    wr_data  = {64'd0, wb_tag, wb_block};
    if (wr_walk) begin
      wr_valid = 1'b1;
      if (state == S_RS_WRITE) begin
        wr_index = sibling_node;
        wr_data  = {64'd0, sibling_tag, sibling_block};
      end
    end else if (wr_resign_zero) begin
      wr_valid = 1'b1;
      wr_kind  = KIND_LINE;
      wr_index = x_line;
      wr_tag   = 3'd4;
    end else if (wr_resign_tag) begin
      wr_valid = 1'b1;
      wr_kind  = KIND_TAG;
      wr_index = x_line;
      wr_tag   = 3'd4;
      wr_data  = {192'd0, x_tag};
    end else if (write_pick_valid) begin
      wr_valid = 1'b1;
      wr_kind  = write_pick_line ? KIND_LINE : KIND_TAG;
      wr_index = entry_line[4'(write_pick)];
      wr_tag   = {1'b0, write_pick};
      wr_data  = {192'd0, w_tag_ready[write_pick] ? w_tag_copy[write_pick] : write_tag_value[write_pick]};
    end
  end

  logic wr_accept;
  logic wr_accept_walk;
  logic wr_accept_zero;
  logic wr_accept_resign_tag;
  logic wr_accept_write_line;
  logic wr_accept_write_tag;

  assign wr_accept            = wr_valid & wr_ready;
  assign wr_accept_walk       = wr_accept & wr_walk;
  assign wr_accept_zero       = wr_accept & !wr_walk & wr_resign_zero;
  assign wr_accept_resign_tag = wr_accept & !wr_walk & !wr_resign_zero & wr_resign_tag;
  assign wr_accept_write_line = wr_accept & !wr_walk & !wr_resign_zero & !wr_resign_tag & write_pick_line;
  assign wr_accept_write_tag  = wr_accept & !wr_walk & !wr_resign_zero & !wr_resign_tag & !write_pick_line;

  // READ DATA
  logic read_line_beat;
  logic read_tag_beat;

  assign read_line_beat = rdata_valid & (rdata_kind == KIND_LINE) & (rdata_tag[1:0] != 2'd2);
  assign read_tag_beat  = rdata_valid & (rdata_kind == KIND_TAG) & !rdata_tag[2];
  assign rbuf_we        = read_line_beat;
  assign rbuf_waddr     = {stage_owner[rdata_tag[0]], rdata_beat};
  assign rbuf_wdata     = rdata_data;

  // ENTRY BOOKKEEPING
  logic [3:0] read_verdict_ready;

  always_comb begin
    entry_take = '0;
    for (int i = 0; i < 9; i++) begin
      take_line[i] = res_line;
    end
    if (take_write) begin
      entry_take[4'(res_buf)] = 1'b1;
    end
    if (take_read) begin
      entry_take[4 + res_buf] = 1'b1;
    end
    if (x_state == X_NEXT && x_line_slot != 4'd8 && x_line_slot[2:0] != queue_slot_copy[0]
        && (!next_zero || x_stage_zero)) begin
      entry_take[8] = 1'b1;
      take_line[8]  = {queue_leaf_copy[0], x_line_slot[2:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      entry_pending[b]     = entry_active[b] & !(w_line_sent[b] & w_tag_sent[b]);
      entry_pending[4 + b] = entry_active[4 + b] & !(r_line_sent[b] & r_tag_sent[b]);
    end
    entry_pending[8] = entry_active[8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_active <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (entry_take[i]) begin
          entry_active[i] <= 1'b1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (bdone_valid && bdone_buf == 2'(b)) begin
          entry_active[b] <= 1'b0;
        end
        if (rdone_valid && rdone_buf == 2'(b)) begin
          entry_active[4 + b] <= 1'b0;
        end
      end
      if (x_state == X_WAIT && !x_zero && x_tag_valid && x_beats_done && x_dram_tag_valid
          && (x_err || x_tag_old != x_dram_tag)) begin
        entry_active[8] <= 1'b0;
      end
      if (wsent_valid && wsent_kind == KIND_TAG && wsent_tag == 3'd4) begin
        entry_active[8] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_entry_line
    logic line_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_take[i]),
      .test_en (scan_en),
      .gclk    (line_clock)
    );

    always_ff @(posedge line_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_line[i] <= '0;
      end else begin
        entry_line[i] <= take_line[i];
      end
    end
  end

  // Every take opens the dependence gate, but a row loads only when its own entry or the entry of
  // that column is taken, so the bits keep their hold.
  logic entry_dep_clock;

  mie_clock_gate u_entry_dep_gate (
    .clk     (clk),
    .en      (|entry_take),
    .test_en (scan_en),
    .gclk    (entry_dep_clock)
  );

  always_ff @(posedge entry_dep_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        entry_dep[i] <= '0;
      end
    end else begin
      // A dependence ends when its entry is taken again, because the new
      // occupant is younger than every entry that waited on the old one.
      for (int i = 0; i < 9; i++) begin
        for (int j = 0; j < 9; j++) begin
          if (entry_take[i]) begin
            entry_dep[i][j] <= (j != i) & entry_pending[j] & (entry_line[j] == take_line[i]);
          end else if (entry_take[j]) begin
            entry_dep[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // WRITE ENTRY STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_committed      <= '0;
      w_line_issued    <= '0;
      w_tag_ready      <= '0;
      w_tag_issued     <= '0;
      w_line_sent      <= '0;
      w_tag_sent       <= '0;
      w_line_resp      <= '0;
      bdone_pending    <= '0;
      bdone_pending_ok <= '0;
      wcancel          <= '0;
    end else begin
      wcancel <= '0;
      for (int b = 0; b < 4; b++) begin
        if (take_write && res_buf == 2'(b)) begin
          w_committed[b]   <= 1'b1;
          w_line_issued[b] <= 1'b0;
          w_tag_issued[b]  <= 1'b0;
          w_line_sent[b]   <= 1'b0;
          w_tag_sent[b]    <= 1'b0;
          w_line_resp[b]   <= 1'b0;
        end
        if (write_tag_in[b]) begin
          w_tag_ready[b] <= 1'b1;
        end
        if (wr_accept_write_line && write_pick == 2'(b)) begin
          w_line_issued[b] <= 1'b1;
        end
        if (wr_accept_write_tag && write_pick == 2'(b)) begin
          w_tag_issued[b] <= 1'b1;
        end
        if (wsent_valid && wsent_kind == KIND_LINE && wsent_tag == {1'b0, 2'(b)}) begin
          w_line_sent[b] <= 1'b1;
        end
        if (wsent_valid && wsent_kind == KIND_TAG && wsent_tag == {1'b0, 2'(b)}) begin
          w_tag_sent[b] <= 1'b1;
        end
        if (wresp_valid && wresp_tag == {1'b0, 2'(b)} && wresp_kind == KIND_LINE) begin
          w_line_resp[b] <= 1'b1;
        end

        // verdicts
        if (res_valid && res_acc && res_buf == 2'(b) && res_kind == K_BAD) begin
          bdone_pending[b]    <= 1'b1;
          bdone_pending_ok[b] <= 1'b0;
        end
        // B goes out once the tag beat is on the DRAM port, without its DRAM
        // response. The line's response is awaited because the master reads
        // the line from the write buffer, which B frees.
        if (w_committed[b] && w_line_resp[b] && w_tag_sent[b]) begin
          w_committed[b]      <= 1'b0;
          w_tag_ready[b]      <= 1'b0;
          bdone_pending[b]    <= 1'b1;
          bdone_pending_ok[b] <= 1'b1;
        end
        if (bdone_valid && bdone_buf == 2'(b)) begin
          bdone_pending[b] <= 1'b0;
        end
      end
      if (res_valid && res_acc && res_kind == K_BAD) begin
        wcancel[res_buf] <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_entry
    logic count_clock;
    logic tag_clock;

    mie_clock_gate u_count_gate (
      .clk     (clk),
      .en      (take_write & (res_buf == 2'(b))),
      .test_en (scan_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge count_clock) begin
      w_count[b] <= {minor_of(res_new, res_slot), res_new[63:0]};
    end

    mie_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (write_tag_in[b]),
      .test_en (scan_en),
      .gclk    (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      w_tag[b] <= write_tag_value[b];
    end
  end

  assign w_count_copy = w_count;
  assign w_tag_copy   = w_tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wctr_valid[b]             = w_committed[b];
      wctr_beat[128 * b +: 128] = {w_count_copy[b][63:0], w_count_copy[b][71:64], generation, entry_line[b], 4'h1};
    end
  end

  // READ ENTRY STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_line_issued      <= '0;
      r_tag_issued       <= '0;
      r_line_sent        <= '0;
      r_tag_sent         <= '0;
      r_dram_tag_valid   <= '0;
      r_mac_valid        <= '0;
      r_err              <= '0;
      rdone_pending      <= '0;
      rdone_pending_ok   <= '0;
      rdone_pending_zero <= '0;
      stage_busy         <= '0;
      stage_owner[0]     <= '0;
      stage_owner[1]     <= '0;
      for (int r = 0; r < 4; r++) begin
        r_beats[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (take_read && res_buf == 2'(r)) begin
          r_line_issued[r]    <= 1'b0;
          r_tag_issued[r]     <= 1'b0;
          r_line_sent[r]      <= 1'b0;
          r_tag_sent[r]       <= 1'b0;
          r_dram_tag_valid[r] <= 1'b0;
          r_mac_valid[r]      <= 1'b0;
          r_err[r]            <= 1'b0;
          r_beats[r]          <= '0;
        end
        if (rd_accept_read_line && read_pick == 2'(r)) begin
          r_line_issued[r] <= 1'b1;
        end
        if (rd_accept_read_tag && read_pick == 2'(r)) begin
          r_tag_issued[r] <= 1'b1;
        end
        if (rsent_valid && rsent_kind == KIND_LINE && rsent_tag[1:0] != 2'd2 && stage_owner[rsent_tag[0]] == 2'(r)) begin
          r_line_sent[r] <= 1'b1;
        end
        if (rsent_valid && rsent_kind == KIND_TAG && rsent_tag == {1'b0, 2'(r)}) begin
          r_tag_sent[r] <= 1'b1;
        end
        if (read_line_beat && stage_owner[rdata_tag[0]] == 2'(r)) begin
          r_beats[r] <= r_beats[r] + 3'd1;
          r_err[r]   <= r_err[r] | rdata_err;
        end
        if (read_tag_beat && rdata_tag[1:0] == 2'(r)) begin
          r_dram_tag_valid[r] <= 1'b1;
          r_err[r]            <= r_err[r] | rdata_err;
        end
        if (read_mac_in[r]) begin
          r_mac_valid[r] <= 1'b1;
        end

        if (res_valid && res_acc && res_buf == 2'(r) && res_kind == K_READ && res_zero) begin
          rdone_pending[r]      <= 1'b1;
          rdone_pending_ok[r]   <= 1'b1;
          rdone_pending_zero[r] <= 1'b1;
        end else if (res_valid && res_acc && res_buf == 2'(r) && res_kind == K_FAIL) begin
          rdone_pending[r]      <= 1'b1;
          rdone_pending_ok[r]   <= 1'b0;
          rdone_pending_zero[r] <= 1'b0;
        end else if (read_verdict_ready[r]) begin
          rdone_pending[r]      <= 1'b1;
          rdone_pending_ok[r]   <= !r_err[r] & ((r_mac_valid[r] ? r_mac_copy[r] : read_mac_value[r]) == r_dram_tag_copy[r]);
          rdone_pending_zero[r] <= 1'b0;
          r_mac_valid[r]        <= 1'b0;
        end
        if (rdone_valid && rdone_buf == 2'(r)) begin
          rdone_pending[r] <= 1'b0;
        end
      end

      if (rd_accept_read_line) begin
        stage_busy[free_stage]  <= 1'b1;
        stage_owner[free_stage[0]] <= read_pick;
      end
      if (stage_set && stage_idx == 2'd2) begin
        stage_busy[2] <= 1'b1;
      end
      for (int s = 0; s < 3; s++) begin
        if (stage_release[s]) begin
          stage_busy[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_read_entry
    logic count_clock;
    logic dram_tag_clock;
    logic mac_clock;

    mie_clock_gate u_count_gate (
      .clk     (clk),
      .en      (take_read & (res_buf == 2'(r))),
      .test_en (scan_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge count_clock) begin
      r_count[r] <= {minor_of(res_old, res_slot), res_old[63:0]};
    end

    mie_clock_gate u_dram_tag_gate (
      .clk     (clk),
      .en      (read_tag_beat & (rdata_tag[1:0] == 2'(r))),
      .test_en (scan_en),
      .gclk    (dram_tag_clock)
    );

    always_ff @(posedge dram_tag_clock) begin
      r_dram_tag[r] <= rdata_data[63:0];
    end

    mie_clock_gate u_mac_gate (
      .clk     (clk),
      .en      (read_mac_in[r]),
      .test_en (scan_en),
      .gclk    (mac_clock)
    );

    always_ff @(posedge mac_clock) begin
      r_mac[r] <= read_mac_value[r];
    end
  end

  assign r_count_copy    = r_count;
  assign r_dram_tag_copy = r_dram_tag;
  assign r_mac_copy      = r_mac;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      read_verdict_ready[r] = entry_active[4 + r] & (r_mac_valid[r] | read_mac_in[r]) & r_dram_tag_valid[r]
                            & (r_beats[r] == 3'd4) & !rdone_pending[r];
    end
  end

  // VERDICT PORTS
  always_comb begin
    bdone_valid = 1'b0;
    bdone_buf   = '0;
    bdone_ok    = 1'b0;
    for (int b = 3; b >= 0; b--) begin
      if (bdone_pending[b]) begin
        bdone_valid = 1'b1;
        bdone_buf   = 2'(b);
        bdone_ok    = bdone_pending_ok[b];
      end
    end
    rdone_valid = 1'b0;
    rdone_buf   = '0;
    rdone_ok    = 1'b0;
    rdone_zero  = 1'b0;
    for (int r = 3; r >= 0; r--) begin
      if (rdone_pending[r]) begin
        rdone_valid = 1'b1;
        rdone_buf   = 2'(r);
        rdone_ok    = rdone_pending_ok[r];
        rdone_zero  = rdone_pending_zero[r];
      end
    end
  end

  // Integrity and DRAM errors are reported as the read verdict goes out.
  assign event_read       = rdone_valid & !rdone_ok & !rdone_zero & entry_active[4 + rdone_buf] & !r_err[rdone_buf];
  assign event_read_index = entry_line[4 + rdone_buf];
  assign dram_error_read  = rdone_valid & entry_active[4 + rdone_buf] & r_err[rdone_buf];
  assign dram_error_write = wresp_valid & wresp_err & (wresp_kind != KIND_NODE) & !wresp_tag[2];


  // NODE FETCH DATA
  logic node_beat_fill;
  logic node_beat_sibling;

  assign node_beat_fill    = rdata_valid & (rdata_kind == KIND_NODE) & (rdata_tag == 3'd0);
  assign node_beat_sibling = rdata_valid & (rdata_kind == KIND_NODE) & (rdata_tag == 3'd1);

  // WALKER SEQUENCE
  logic [19:0]  fill_next;
  logic         fill_next_zero;
  logic         lru_victim;
  logic [19:0]  sibling_next;
  logic         sibling_next_zero;
  logic         sibling_skip;

  assign fill_next      = ancestor(target, level);
  assign fill_next_zero = (parent_block[63:0] == 64'd0) & (minor_of(parent_block, fill_next[2:0]) == 8'd0);
  assign lru_victim     = lru_way;
  assign sibling_next   = {wb_node[19:17], wb_node[16:3], sibling[2:0]};
  assign sibling_next_zero = (wb_old_parent[63:0] == 64'd0) & (minor_of(wb_old_parent, sibling[2:0]) == 8'd0);
  assign sibling_skip   = (sibling[2:0] == wb_node[2:0]) | ((wb_node[19:17] == 3'd5) & sibling[2]);

  assign flush_ready = (state == S_IDLE) & !clear_request & (!miss_pending | log_stuck);
  assign flush_accept = flush_valid & flush_ready;
  assign fill_done   = (state == S_FAIL) | ((state == S_NEXT) & (level == 3'd0));
  assign fill_fail   = (state == S_FAIL);
  assign flush_done  = (state == S_FL_WAIT) & (flush_writes == 4'd0) & (!flush_failed | flush_marking);
  assign flush_error = flush_failed;
  assign root_write  = (state == S_WB_INC_WAIT) & walker_result & (wb_node[19:17] == 3'd5);
  assign root_wdata  = res_new;

  always_comb begin
    event_walk_set  = 1'b0;
    event_walk_new  = fill_node;
    dram_error_walk = 1'b0;
    if (state == S_VERIFY_WAIT && node_done && node_tag != fill_tag) begin
      event_walk_set = 1'b1;
    end
    if (state == S_RS_JOB_WAIT && node_done && !sibling_zero && node_tag_old != sibling_tag) begin
      event_walk_set = 1'b1;
      event_walk_new = sibling_node;
    end
    if (state == S_FETCH_WAIT && fill_beats == 2'd2 && fill_err) begin
      dram_error_walk = 1'b1;
    end
    if (state == S_RS_FETCH_WAIT && sibling_beats == 2'd2 && sibling_err) begin
      dram_error_walk = 1'b1;
    end
    if (wresp_valid && wresp_kind == KIND_NODE && wresp_err) begin
      dram_error_walk = 1'b1;
    end
    if (wresp_valid && wresp_kind != KIND_NODE && wresp_tag == 3'd4 && wresp_err) begin
      dram_error_walk = 1'b1;
    end
    if (x_state == X_WAIT && !x_zero && x_tag_valid && x_beats_done && x_dram_tag_valid && x_err) begin
      dram_error_walk = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_CLEAR_WAIT;
      evict_return  <= S_IDLE;
      wb_return     <= S_IDLE;
      clear_set     <= '0;
      clear_request <= 1'b0;
      miss_pending  <= 1'b0;
      level         <= '0;
      parent_root   <= 1'b0;
      parent_way    <= 1'b0;
      fill_beats    <= '0;
      fill_err      <= 1'b0;
      place_way     <= 1'b0;
      cascade_child <= '0;
      evict_way     <= 1'b0;
      evict_dirty   <= 1'b0;
      evict_parent_way <= 1'b0;
      wb_log        <= 1'b0;
      wb_flush      <= 1'b0;
      wb_overflow   <= 1'b0;
      sibling       <= '0;
      sibling_beats <= '0;
      sibling_err   <= 1'b0;
      sibling_zero  <= 1'b0;
      flush_writes  <= '0;
      flush_failed  <= 1'b0;
      flush_marking <= 1'b0;
    end else begin
      if (cache_clear) begin
        clear_request <= 1'b1;
      end
      if (miss_valid) begin
        miss_pending <= 1'b1;
      end

      // node fetch beats
      if (node_beat_fill) begin
        fill_beats <= fill_beats + 2'd1;
        fill_err   <= fill_err | rdata_err;
      end
      if (node_beat_sibling) begin
        sibling_beats <= sibling_beats + 2'd1;
        sibling_err   <= sibling_err | rdata_err;
      end

      // flush writes out
      flush_writes <= flush_writes
                    + {3'd0, wr_accept_walk & wb_flush}
                    - {3'd0, wresp_valid & (wresp_kind == KIND_NODE) & (wresp_tag == 3'd1)};
      if (wresp_valid && wresp_kind == KIND_NODE && wresp_tag == 3'd1 && wresp_err) begin
        flush_failed <= 1'b1;
      end

      case (state)
        S_CLEAR_WAIT: begin
          clear_set <= '0;
          if (idle) begin
            state <= S_CLEAR;
          end
        end
        S_CLEAR: begin
          clear_set <= clear_set + 8'd1;
          if (clear_set == 8'hff) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (clear_request) begin
            clear_request <= 1'b0;
            state         <= S_CLEAR_WAIT;
          end else if (miss_pending && !flush_accept) begin
            miss_pending <= miss_valid;
            level        <= 3'd1;
            state        <= S_CLIMB;
          end else if (flush_accept) begin
            flush_failed <= 1'b0;
            state        <= S_FL_CLEAN;
          end
        end

        // climb to the first cached ancestor
        S_CLIMB: begin
          if (wop_ready) begin
            state <= S_CLIMB_WAIT;
          end
        end
        S_CLIMB_WAIT: begin
          if (walker_result) begin
            if (res_hit) begin
              parent_root <= 1'b0;
              parent_way  <= res_way;
              level       <= level - 3'd1;
              state       <= S_FILL;
            end else if (level == 3'd5) begin
              parent_root <= 1'b1;
              state       <= S_FILL;
            end else begin
              level <= level + 3'd1;
              state <= S_CLIMB;
            end
          end
        end

        // fill one level
        S_FILL: begin
          if (fill_next_zero) begin
            state <= S_PLACE_HOLD;
          end else begin
            fill_beats <= '0;
            fill_err   <= 1'b0;
            state      <= S_FETCH;
          end
        end
        S_FETCH: begin
          if (rd_accept_walk) begin
            state <= S_FETCH_WAIT;
          end
        end
        S_FETCH_WAIT: begin
          if (fill_beats == 2'd2) begin
            state <= fill_err ? S_FAIL : S_VERIFY;
          end
        end
        S_VERIFY: begin
          if (node_ready) begin
            state <= S_VERIFY_WAIT;
          end
        end
        S_VERIFY_WAIT: begin
          if (node_done) begin
            state <= (node_tag == fill_tag) ? S_PLACE_HOLD : S_FAIL;
          end
        end
        S_FAIL: begin
          state <= S_IDLE;
        end

        // find a way
        S_PLACE_HOLD: begin
          if (idle) begin
            state <= S_PLACE_READ;
          end
        end
        S_PLACE_READ: begin
          state <= S_PLACE_GAP;
        end
        S_PLACE_GAP: begin
          state <= S_PLACE;
        end
        S_PLACE: begin
          evict_return <= S_PLACE_HOLD;
          if (!way_valid[0]) begin
            place_way <= 1'b0;
            state     <= S_INSTALL;
          end else if (!way_valid[1]) begin
            place_way <= 1'b1;
            state     <= S_INSTALL;
          end else if (!way_pinned[lru_victim] || !way_pinned[!lru_victim]) begin
            state <= S_EV_PROBE;
          end else begin
            state <= S_CASCADE;
          end
        end
        S_INSTALL: begin
          state <= parent_root ? S_NEXT : S_UP_READ;
        end
        S_UP_READ: begin
          state <= S_UP_GAP;
        end
        S_UP_GAP: begin
          state <= S_UP_WRITE;
        end
        S_UP_WRITE: begin
          state <= S_NEXT;
        end
        S_NEXT: begin
          parent_root <= 1'b0;
          parent_way  <= place_way;
          if (level == 3'd0) begin
            state <= S_IDLE;
          end else begin
            level <= level - 3'd1;
            state <= S_FILL;
          end
        end

        // descend to a cached block without cached children
        S_CASCADE: begin
          if (wop_ready) begin
            state <= S_CASCADE_WAIT;
          end
        end
        S_CASCADE_WAIT: begin
          if (walker_result) begin
            if (!res_hit) begin
              state <= S_PLACE_HOLD;
            end else if (res_tag[25:22] == 4'd0) begin
              state <= S_EV_PROBE;
            end else begin
              cascade_child <= '0;
              state         <= S_CHILD;
            end
          end
        end
        S_CHILD: begin
          if (wop_ready) begin
            state <= S_CHILD_WAIT;
          end
        end
        S_CHILD_WAIT: begin
          if (walker_result) begin
            if (res_hit) begin
              cascade_child <= '0;
              if (res_tag[25:22] == 4'd0) begin
                state <= S_EV_PROBE;
              end else begin
                state <= S_CHILD;
              end
            end else if (cascade_child == 3'd7) begin
              state <= S_EV_PROBE;
            end else begin
              cascade_child <= cascade_child + 3'd1;
              state         <= S_CHILD;
            end
          end
        end

        // evict one block
        S_EV_PROBE: begin
          if (wop_ready) begin
            state <= S_EV_PROBE_WAIT;
          end
        end
        S_EV_PROBE_WAIT: begin
          if (walker_result) begin
            if (!res_hit) begin
              state <= evict_return;
            end else begin
              evict_way   <= res_way;
              evict_dirty <= res_tag[1];
              state       <= S_EV_PARENT;
            end
          end
        end
        S_EV_PARENT: begin
          if (wop_ready) begin
            state <= S_EV_PARENT_WAIT;
          end
        end
        S_EV_PARENT_WAIT: begin
          if (walker_result) begin
            evict_parent_way <= res_way;
            if (evict_dirty) begin
              wb_log    <= 1'b1;
              wb_flush  <= 1'b0;
              wb_return <= S_EV_HOLD;
              state     <= S_WB_INC;
            end else begin
              state <= S_EV_HOLD;
            end
          end
        end
        S_EV_HOLD: begin
          if (idle) begin
            state <= S_EV_DROP;
          end
        end
        S_EV_DROP: begin
          state <= (evict_node[19:17] == 3'd5) ? evict_return : S_DOWN_READ;
        end
        S_DOWN_READ: begin
          state <= S_DOWN_GAP;
        end
        S_DOWN_GAP: begin
          state <= S_DOWN_WRITE;
        end
        S_DOWN_WRITE: begin
          state <= evict_return;
        end

        // write back wb_node under its parent's next counter
        // An eviction that cannot log its parent gives the walker up to the flush and the miss starts
        // again afterwards, because the log drains only after the closed bank's flush ends.
        S_WB_INC: begin
          if (wop_valid && wop_ready) begin
            state <= S_WB_INC_WAIT;
          end else if (wb_log && log_stuck && flush_valid) begin
            miss_pending <= 1'b1;
            state        <= S_IDLE;
          end
        end
        // A parent increment that would carry is held, and the walker stops until reset, because a
        // write-back signed under a parent counter already used would let the older copy verify.
        S_WB_INC_WAIT: begin
          if (walker_result && res_held) begin
            state <= S_HALT;
          end else if (walker_result) begin
            wb_overflow <= res_overflow;
            state       <= S_WB_SIGN;
          end
        end
        S_WB_SIGN: begin
          if (node_ready) begin
            state <= S_WB_SIGN_WAIT;
          end
        end
        S_WB_SIGN_WAIT: begin
          if (node_done) begin
            state <= S_WB_WRITE;
          end
        end
        S_WB_WRITE: begin
          if (wr_accept_walk) begin
            sibling <= '0;
            state   <= wb_overflow ? S_RS_NEXT : wb_return;
          end
        end

        // re-sign the siblings after a parent overflow
        S_RS_NEXT: begin
          if (sibling == 4'd8) begin
            state <= wb_return;
          end else if (sibling_skip) begin
            sibling <= sibling + 4'd1;
          end else begin
            sibling_zero  <= sibling_next_zero;
            sibling_beats <= '0;
            sibling_err   <= 1'b0;
            if (sibling_next_zero) begin
              state <= S_RS_JOB;
            end else begin
              state <= S_RS_FETCH;
            end
          end
        end
        S_RS_FETCH: begin
          if (rd_accept_walk) begin
            state <= S_RS_FETCH_WAIT;
          end
        end
        S_RS_FETCH_WAIT: begin
          if (sibling_beats == 2'd2) begin
            if (sibling_err) begin
              sibling <= sibling + 4'd1;
              state   <= S_RS_NEXT;
            end else begin
              state <= S_RS_JOB;
            end
          end
        end
        S_RS_JOB: begin
          if (node_ready) begin
            state <= S_RS_JOB_WAIT;
          end
        end
        S_RS_JOB_WAIT: begin
          if (node_done) begin
            if (!sibling_zero && node_tag_old != sibling_tag) begin
              sibling <= sibling + 4'd1;
              state   <= S_RS_NEXT;
            end else begin
              state <= S_RS_WRITE;
            end
          end
        end
        S_RS_WRITE: begin
          if (wr_accept_walk) begin
            sibling <= sibling + 4'd1;
            state   <= S_RS_NEXT;
          end
        end

        // flush one path
        S_FL_CLEAN: begin
          if (wop_ready) begin
            state <= S_FL_CLEAN_WAIT;
          end
        end
        S_FL_CLEAN_WAIT: begin
          if (walker_result) begin
            if (res_hit && res_tag[1] && !flush_marking) begin
              wb_log    <= 1'b0;
              wb_flush  <= 1'b1;
              wb_return <= S_FL_UP;
              state     <= S_WB_INC;
            end else begin
              state <= S_FL_UP;
            end
          end
        end
        S_FL_UP: begin
          if (flush_cursor[19:17] == 3'd5) begin
            state <= S_FL_WAIT;
          end else begin
            state <= S_FL_CLEAN;
          end
        end
        // The clean step has already cleared the dirty bits, so after a failed write the path is
        // walked again and marked dirty, to be written by the retry before a commit covers it.
        S_FL_WAIT: begin
          if (flush_writes == 4'd0 && flush_failed && !flush_marking) begin
            flush_marking <= 1'b1;
            state         <= S_FL_CLEAN;
          end else if (flush_writes == 4'd0) begin
            wb_flush      <= 1'b0;
            flush_marking <= 1'b0;
            state         <= S_IDLE;
          end
        end
        S_HALT: begin
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // NODE REGISTER LOADS
  logic target_load;
  logic fill_node_load;
  logic evict_node_load;
  logic cascade_node_load;
  logic sibling_node_load;
  logic flush_cursor_load;
  logic parent_block_load;
  logic parent_set_load;
  logic place_set_load;
  logic evict_load;
  logic evict_parent_load;
  logic write_back_load;
  logic wb_parent_load;
  logic wb_tag_load;

  assign target_load       = (state == S_IDLE) & !clear_request & miss_pending & !flush_accept;
  assign fill_node_load    = (state == S_FILL);
  assign evict_node_load   = (state == S_PLACE) & way_valid[0] & way_valid[1]
                           & (!way_pinned[lru_victim] | !way_pinned[!lru_victim])
                           | (state == S_CASCADE_WAIT) & walker_result & res_hit & (res_tag[25:22] == 4'd0)
                           | (state == S_CHILD_WAIT) & walker_result
                           & (res_hit ? (res_tag[25:22] == 4'd0) : (cascade_child == 3'd7));
  assign cascade_node_load = (state == S_PLACE) & way_valid[0] & way_valid[1]
                           & way_pinned[lru_victim] & way_pinned[!lru_victim]
                           | (state == S_CHILD_WAIT) & walker_result & res_hit;
  assign sibling_node_load = (state == S_RS_NEXT) & (sibling != 4'd8) & !sibling_skip;
  assign flush_cursor_load = flush_accept | (state == S_FL_UP) & (flush_cursor[19:17] != 3'd5)
                           | (state == S_FL_WAIT) & (flush_writes == 4'd0) & flush_failed & !flush_marking;
  assign parent_block_load = (state == S_CLIMB_WAIT) & walker_result & (res_hit | (level == 3'd5))
                           | (state == S_NEXT);
  assign parent_set_load   = (state == S_CLIMB_WAIT) & walker_result & res_hit | (state == S_NEXT);
  assign place_set_load    = (state == S_PLACE_HOLD);
  assign evict_load        = (state == S_EV_PROBE_WAIT) & walker_result & res_hit;
  assign evict_parent_load = (state == S_EV_PARENT_WAIT) & walker_result;
  assign write_back_load   = (state == S_EV_PARENT_WAIT) & walker_result & evict_dirty
                           | (state == S_FL_CLEAN_WAIT) & walker_result & res_hit & res_tag[1] & !flush_marking;
  assign wb_parent_load    = (state == S_WB_INC_WAIT) & walker_result & !res_held;
  assign wb_tag_load       = (state == S_WB_SIGN_WAIT) & node_done;

  // NODE REGISTERS
  logic target_clock;
  logic miss_target_clock;
  logic fill_node_clock;
  logic evict_node_clock;
  logic cascade_node_clock;
  logic sibling_node_clock;
  logic flush_cursor_clock;

  mie_clock_gate u_target_gate (
    .clk     (clk),
    .en      (target_load),
    .test_en (scan_en),
    .gclk    (target_clock)
  );

  always_ff @(posedge target_clock or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= miss_target;
    end
  end

  mie_clock_gate u_miss_target_gate (
    .clk     (clk),
    .en      (miss_valid),
    .test_en (scan_en),
    .gclk    (miss_target_clock)
  );

  always_ff @(posedge miss_target_clock or negedge rst_n) begin
    if (!rst_n) begin
      miss_target <= '0;
    end else begin
      miss_target <= miss_node;
    end
  end

  mie_clock_gate u_fill_node_gate (
    .clk     (clk),
    .en      (fill_node_load),
    .test_en (scan_en),
    .gclk    (fill_node_clock)
  );

  always_ff @(posedge fill_node_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_node <= '0;
    end else begin
      fill_node <= fill_next;
    end
  end

  mie_clock_gate u_evict_node_gate (
    .clk     (clk),
    .en      (evict_node_load),
    .test_en (scan_en),
    .gclk    (evict_node_clock)
  );

  always_ff @(posedge evict_node_clock or negedge rst_n) begin
    if (!rst_n) begin
      evict_node <= '0;
    end else if (state == S_PLACE) begin
      evict_node <= way_pinned[lru_victim] ? way_node[!lru_victim] : way_node[lru_victim];
    end else if (state == S_CHILD_WAIT && res_hit) begin
      evict_node <= res_node;
    end else begin
      evict_node <= cascade_node;
    end
  end

  mie_clock_gate u_cascade_node_gate (
    .clk     (clk),
    .en      (cascade_node_load),
    .test_en (scan_en),
    .gclk    (cascade_node_clock)
  );

  always_ff @(posedge cascade_node_clock or negedge rst_n) begin
    if (!rst_n) begin
      cascade_node <= '0;
    end else if (state == S_PLACE) begin
      cascade_node <= way_ancestor[lru_victim] ? way_node[!lru_victim] : way_node[lru_victim];
    end else begin
      cascade_node <= res_node;
    end
  end

  mie_clock_gate u_sibling_node_gate (
    .clk     (clk),
    .en      (sibling_node_load),
    .test_en (scan_en),
    .gclk    (sibling_node_clock)
  );

  always_ff @(posedge sibling_node_clock or negedge rst_n) begin
    if (!rst_n) begin
      sibling_node <= '0;
    end else begin
      sibling_node <= sibling_next;
    end
  end

  mie_clock_gate u_flush_cursor_gate (
    .clk     (clk),
    .en      (flush_cursor_load),
    .test_en (scan_en),
    .gclk    (flush_cursor_clock)
  );

  always_ff @(posedge flush_cursor_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_cursor <= '0;
    end else if (state == S_FL_UP) begin
      flush_cursor <= parent_of(flush_cursor);
    end else begin
      flush_cursor <= flush_node;
    end
  end

  // SET REGISTERS
  logic parent_set_clock;
  logic place_set_clock;
  logic evict_set_clock;
  logic evict_parent_set_clock;

  mie_clock_gate u_parent_set_gate (
    .clk     (clk),
    .en      (parent_set_load),
    .test_en (scan_en),
    .gclk    (parent_set_clock)
  );

  always_ff @(posedge parent_set_clock or negedge rst_n) begin
    if (!rst_n) begin
      parent_set <= '0;
    end else if (state == S_NEXT) begin
      parent_set <= place_set;
    end else begin
      parent_set <= res_set;
    end
  end

  mie_clock_gate u_place_set_gate (
    .clk     (clk),
    .en      (place_set_load),
    .test_en (scan_en),
    .gclk    (place_set_clock)
  );

  always_ff @(posedge place_set_clock or negedge rst_n) begin
    if (!rst_n) begin
      place_set <= '0;
    end else begin
      place_set <= hash_set;
    end
  end

  mie_clock_gate u_evict_set_gate (
    .clk     (clk),
    .en      (evict_load),
    .test_en (scan_en),
    .gclk    (evict_set_clock)
  );

  always_ff @(posedge evict_set_clock or negedge rst_n) begin
    if (!rst_n) begin
      evict_set <= '0;
    end else begin
      evict_set <= res_set;
    end
  end

  mie_clock_gate u_evict_parent_set_gate (
    .clk     (clk),
    .en      (evict_parent_load),
    .test_en (scan_en),
    .gclk    (evict_parent_set_clock)
  );

  always_ff @(posedge evict_parent_set_clock or negedge rst_n) begin
    if (!rst_n) begin
      evict_parent_set <= '0;
    end else begin
      evict_parent_set <= res_set;
    end
  end

  // BLOCK REGISTERS
  logic parent_block_clock;
  logic evict_block_clock;
  logic write_back_clock;
  logic wb_parent_clock;
  logic wb_tag_clock;

  mie_clock_gate u_parent_block_gate (
    .clk     (clk),
    .en      (parent_block_load),
    .test_en (scan_en),
    .gclk    (parent_block_clock)
  );

  always_ff @(posedge parent_block_clock or negedge rst_n) begin
    if (!rst_n) begin
      parent_block <= '0;
    end else if (state == S_NEXT) begin
      parent_block <= fill_block;
    end else if (res_hit) begin
      parent_block <= res_old;
    end else begin
      parent_block <= root_block;
    end
  end

  mie_clock_gate u_evict_block_gate (
    .clk     (clk),
    .en      (evict_load),
    .test_en (scan_en),
    .gclk    (evict_block_clock)
  );

  always_ff @(posedge evict_block_clock or negedge rst_n) begin
    if (!rst_n) begin
      evict_block <= '0;
    end else begin
      evict_block <= res_old;
    end
  end

  mie_clock_gate u_write_back_gate (
    .clk     (clk),
    .en      (write_back_load),
    .test_en (scan_en),
    .gclk    (write_back_clock)
  );

  always_ff @(posedge write_back_clock or negedge rst_n) begin
    if (!rst_n) begin
      wb_node  <= '0;
      wb_block <= '0;
    end else if (state == S_EV_PARENT_WAIT) begin
      wb_node  <= evict_node;
      wb_block <= evict_block;
    end else begin
      wb_node  <= flush_cursor;
      wb_block <= res_old;
    end
  end

  mie_clock_gate u_wb_parent_gate (
    .clk     (clk),
    .en      (wb_parent_load),
    .test_en (scan_en),
    .gclk    (wb_parent_clock)
  );

  always_ff @(posedge wb_parent_clock or negedge rst_n) begin
    if (!rst_n) begin
      wb_old_parent <= '0;
      wb_new_parent <= '0;
    end else begin
      wb_old_parent <= res_old;
      wb_new_parent <= res_new;
    end
  end

  mie_clock_gate u_wb_tag_gate (
    .clk     (clk),
    .en      (wb_tag_load),
    .test_en (scan_en),
    .gclk    (wb_tag_clock)
  );

  always_ff @(posedge wb_tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      wb_tag <= '0;
    end else begin
      wb_tag <= node_tag;
    end
  end

  // FETCHED BLOCKS
  // A never-written block loads zeros in place of its fetch, and a re-signed sibling takes its new tag.
  logic fill_zero_load;
  logic sibling_zero_load;
  logic sibling_sign_load;
  logic fill_block_clock;
  logic fill_tag_clock;
  logic sibling_block_clock;
  logic sibling_tag_clock;

  assign fill_zero_load    = (state == S_FILL) & fill_next_zero;
  assign sibling_zero_load = sibling_node_load & sibling_next_zero;
  assign sibling_sign_load = (state == S_RS_JOB_WAIT) & node_done & (sibling_zero | (node_tag_old == sibling_tag));

  mie_clock_gate u_fill_block_gate (
    .clk     (clk),
    .en      (node_beat_fill & (rdata_beat == 2'd0) | fill_zero_load),
    .test_en (scan_en),
    .gclk    (fill_block_clock)
  );

  always_ff @(posedge fill_block_clock) begin
    fill_block <= fill_zero_load ? '0 : rdata_data;
  end

  mie_clock_gate u_fill_tag_gate (
    .clk     (clk),
    .en      (node_beat_fill & (rdata_beat == 2'd1)),
    .test_en (scan_en),
    .gclk    (fill_tag_clock)
  );

  always_ff @(posedge fill_tag_clock) begin
    fill_tag <= rdata_data[63:0];
  end

  mie_clock_gate u_sibling_block_gate (
    .clk     (clk),
    .en      (node_beat_sibling & (rdata_beat == 2'd0) | sibling_zero_load),
    .test_en (scan_en),
    .gclk    (sibling_block_clock)
  );

  always_ff @(posedge sibling_block_clock) begin
    sibling_block <= sibling_zero_load ? '0 : rdata_data;
  end

  mie_clock_gate u_sibling_tag_gate (
    .clk     (clk),
    .en      (node_beat_sibling & (rdata_beat == 2'd1) | sibling_sign_load),
    .test_en (scan_en),
    .gclk    (sibling_tag_clock)
  );

  always_ff @(posedge sibling_tag_clock) begin
    sibling_tag <= sibling_sign_load ? node_tag : rdata_data[63:0];
  end

  // LINE RE-SIGN SEQUENCE
  logic         x_skip;
  logic         x_done_line;

  assign next_line     = {queue_leaf_copy[0], x_line_slot[2:0]};
  assign next_zero     = (queue_old_copy[0][63:0] == 64'd0) & (minor_of(queue_old_copy[0], x_line_slot[2:0]) == 8'd0);
  assign next_old_beat = line_beat(queue_old_copy[0], x_line_slot[2:0], next_line, generation);
  assign next_new_beat = line_beat(queue_new_copy[0], x_line_slot[2:0], next_line, generation);
  assign x_skip        = (x_line_slot[2:0] == queue_slot_copy[0]) & (x_line_slot != 4'd8);
  assign queue_pop     = (x_state == X_NEXT) & (x_line_slot == 4'd8);
  assign x_done_line   = (x_state == X_WAIT) & x_tag_valid
                       & (x_zero | (x_beats_done & x_dram_tag_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state          <= X_IDLE;
      x_line_slot      <= '0;
      x_zero           <= 1'b0;
      x_dram_tag_valid <= 1'b0;
      x_beats_done     <= 1'b0;
      x_err            <= 1'b0;
      x_tag_valid      <= 1'b0;
      zero_line        <= 1'b0;
      line_writes_out  <= '0;
    end else begin
      if (resign_tag_in) begin
        x_tag_valid <= 1'b1;
      end
      if (rdata_valid && rdata_kind == KIND_LINE && rdata_tag == 3'd2) begin
        x_err <= x_err | rdata_err;
        if (rdata_beat == 2'd3) begin
          x_beats_done <= 1'b1;
        end
      end
      if (rdata_valid && rdata_kind == KIND_TAG && rdata_tag == 3'd4) begin
        x_dram_tag_valid <= 1'b1;
        x_err            <= x_err | rdata_err;
      end

      if (wr_accept_zero) begin
        zero_line <= 1'b1;
      end else if (wresp_valid && wresp_kind == KIND_LINE && wresp_tag == 3'd4) begin
        zero_line <= 1'b0;
      end
      line_writes_out <= line_writes_out
                       + {3'd0, wr_accept & (wr_kind == KIND_LINE)}
                       - {3'd0, wresp_valid & (wresp_kind == KIND_LINE)};

      case (x_state)
        X_IDLE: begin
          x_line_slot <= '0;
          if (queue_valid[0]) begin
            x_state <= X_NEXT;
          end
        end
        X_NEXT: begin
          x_zero           <= next_zero;
          x_tag_valid      <= 1'b0;
          x_dram_tag_valid <= 1'b0;
          x_beats_done     <= 1'b0;
          x_err            <= 1'b0;
          if (x_line_slot == 4'd8) begin
            x_state <= X_IDLE;
          end else if (x_skip) begin
            x_line_slot <= x_line_slot + 4'd1;
          end else if (!next_zero) begin
            x_state <= X_READ;
          end else if (x_stage_zero) begin
            x_state <= X_WAIT;
          end
        end
        X_READ: begin
          if (rd_accept_resign_line) begin
            x_state <= X_TAG;
          end
        end
        X_TAG: begin
          if (rd_accept_resign_tag) begin
            x_state <= X_WAIT;
          end
        end
        X_WAIT: begin
          if (x_done_line) begin
            if (!x_zero && (x_err || x_tag_old != x_dram_tag)) begin
              x_line_slot <= x_line_slot + 4'd1;
              x_state     <= X_NEXT;
            end else begin
              x_state <= x_zero ? X_ZERO : X_WRITE;
            end
          end
        end
        X_ZERO: begin
          if (wr_accept_zero) begin
            x_state <= X_WRITE;
          end
        end
        X_SENT: begin
          if (wsent_valid && wsent_kind == KIND_TAG && wsent_tag == 3'd4) begin
            x_line_slot <= x_line_slot + 4'd1;
            x_state     <= X_NEXT;
          end
        end
        default: begin
          if (wr_accept_resign_tag) begin
            x_state <= X_SENT;
          end
        end
      endcase
    end
  end

  logic x_line_clock;
  logic x_tag_clock;
  logic x_dram_tag_clock;

  mie_clock_gate u_x_line_gate (
    .clk     (clk),
    .en      (x_state == X_NEXT),
    .test_en (scan_en),
    .gclk    (x_line_clock)
  );

  always_ff @(posedge x_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      x_line <= '0;
    end else begin
      x_line <= next_line;
    end
  end

  mie_clock_gate u_x_tag_gate (
    .clk     (clk),
    .en      (resign_tag_in),
    .test_en (scan_en),
    .gclk    (x_tag_clock)
  );

  always_ff @(posedge x_tag_clock) begin
    x_tag     <= resign_tag_new;
    x_tag_old <= resign_tag_old;
  end

  mie_clock_gate u_x_dram_tag_gate (
    .clk     (clk),
    .en      (rdata_valid & (rdata_kind == KIND_TAG) & (rdata_tag == 3'd4)),
    .test_en (scan_en),
    .gclk    (x_dram_tag_clock)
  );

  always_ff @(posedge x_dram_tag_clock) begin
    x_dram_tag <= rdata_data[63:0];
  end

  assign event_resign_set = (x_state == X_WAIT) & x_done_line & !x_zero & !x_err & (x_tag_old != x_dram_tag);
  assign event_resign_new = x_line;

  // BLOCKS ON THEIR LAST MAJORS
  // A line write is refused while a block above its leaf has major[31:0] at 2^32 - 4 or more in
  // this session, so that the write-backs still to come cannot bring that block to a carry. Blocks
  // are found as they are installed or incremented and kept until restore or format. Two are kept,
  // and a third refuses every line write.

  // The entries are two registers and the valid bits a packed vector, not arrays. The sign-off register
  // comparison pairs an unpacked array's elements crosswise with the netlist's flops, and reads an array
  // with a gate for each row as one flat vector.
  logic [1:0]  last_valid;
  logic [19:0] last_node0;
  logic [19:0] last_node1;
  logic        last_all;
  logic        leaf_refused;
  logic        root_last;
  logic        increment_last;
  logic        install_last;
  logic        found;
  logic [19:0] found_node;
  logic        found_known;
  logic [16:0] issue_leaf;

  assign root_last      = (root_block[63:32] == session) & (&root_block[31:2]);
  assign increment_last = res_valid & !res_acc & (res_kind == K_INC) & !res_held
                        & (res_node[19:17] != 3'd6) & (&res_new[31:2]);
  assign install_last   = (state == S_INSTALL) & (fill_node[19:17] != 3'd0)
                        & (fill_block[63:32] == session) & (&fill_block[31:2]);
  assign found          = increment_last | install_last;
  assign found_node     = increment_last ? res_node : fill_node;
  assign found_known    = (last_valid[0] & (last_node0 == found_node))
                        | (last_valid[1] & (last_node1 == found_node));
  assign issue_leaf     = iss_line[19:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid[0] <= 1'b0;
      last_valid[1] <= 1'b0;
      last_all      <= 1'b0;
      leaf_refused  <= 1'b0;
    end else if (cache_clear) begin
      last_valid[0] <= 1'b0;
      last_valid[1] <= 1'b0;
      last_all      <= 1'b0;
      leaf_refused  <= 1'b0;
    end else begin
      if (found && !found_known) begin
        if (!last_valid[0]) begin
          last_valid[0] <= 1'b1;
        end else if (!last_valid[1]) begin
          last_valid[1] <= 1'b1;
        end else begin
          last_all <= 1'b1;
        end
      end
      if (res_valid && res_held) begin
        if (res_acc) begin
          leaf_refused <= 1'b1;
        end else begin
          last_all <= 1'b1;
        end
      end
    end
  end

  // The enables keep the tests of the valid bits. On found alone, both entries would take the same block.
  logic [1:0]  last_load;

  assign last_load[0] = found & !found_known & !last_valid[0];
  assign last_load[1] = found & !found_known & last_valid[0] & !last_valid[1];

  logic        last_node0_clock;
  logic        last_node1_clock;

  mie_clock_gate u_last_node0_gate (
    .clk     (clk),
    .en      (last_load[0]),
    .test_en (scan_en),
    .gclk    (last_node0_clock)
  );

  always_ff @(posedge last_node0_clock) begin
    last_node0 <= found_node;
  end

  mie_clock_gate u_last_node1_gate (
    .clk     (clk),
    .en      (last_load[1]),
    .test_en (scan_en),
    .gclk    (last_node1_clock)
  );

  always_ff @(posedge last_node1_clock) begin
    last_node1 <= found_node;
  end

  always_comb begin
    iss_refuse = last_all | root_last;
    if (last_valid[0] && ancestor({3'd0, issue_leaf}, last_node0[19:17]) == last_node0) begin
      iss_refuse = 1'b1;
    end
    if (last_valid[1] && ancestor({3'd0, issue_leaf}, last_node1[19:17]) == last_node1) begin
      iss_refuse = 1'b1;
    end
  end

  assign counter_limit = last_valid[0] | last_all | leaf_refused | root_last;

  // NODE WRITES OUT
  logic [2:0] node_writes_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_writes_out <= '0;
    end else begin
      node_writes_out <= node_writes_out
                       + {2'd0, wr_accept_walk}
                       - {2'd0, wresp_valid & (wresp_kind == KIND_NODE)};
    end
  end

  // WRITES IDLE
  // Node writes count too, so that the seal can wait for every write-back to reach the DRAM.
  assign writes_idle = !(|entry_active[3:0]) & !(|w_committed) & !(|bdone_pending)
                     & !queue_valid[0] & (x_state == X_IDLE) & !writes_queued & !acc_write_waiting
                     & (node_writes_out == 3'd0);

endmodule
