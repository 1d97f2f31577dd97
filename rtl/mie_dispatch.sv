// MAC job dispatch: feeds the CMAC engines block by block and collects their tags.
module mie_dispatch #(
  parameter int ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ENGINES
  output logic [ENGINES-1:0]     nb_write,
  output logic [128*ENGINES-1:0] nb_data,
  output logic [ENGINES-1:0]     nb_chain,
  output logic [ENGINES-1:0]     nb_last,
  output logic [ENGINES-1:0]     nb_node,
  input  logic [ENGINES-1:0]     nb_free,
  input  logic [ENGINES-1:0]     out_valid,
  input  logic [128*ENGINES-1:0] out_data,

  // WRITE BEATS FROM THE SLAVE
  input  logic                   wbeat_valid,
  input  logic [1:0]             wbeat_buf,
  input  logic [1:0]             wbeat_num,
  input  logic [127:0]           wbeat_data,
  input  logic                   wline_done,
  input  logic [1:0]             wline_buf,
  input  logic                   wline_ok,
  output logic [3:0]             wbuf_raddr,
  input  logic [127:0]           wbuf_rdata,

  // WRITE COUNTERS FROM THE WALKER
  input  logic [3:0]             wctr_valid,   // committed counter beat ready
  input  logic [511:0]           wctr_beat,
  input  logic [3:0]             wcancel,      // drop the job of this write buffer

  // DRAM LINE BEATS
  input  logic                   rdata_valid,
  input  logic [1:0]             rdata_kind,
  input  logic [2:0]             rdata_tag,
  input  logic [1:0]             rdata_beat,
  input  logic [127:0]           rdata_data,

  // STAGING BUFFERS: 0 and 1 for reads, 2 for re-signing
  input  logic                   stage_set,
  input  logic [1:0]             stage_idx,
  input  logic [1:0]             stage_id,     // read buffer
  input  logic [127:0]           stage_ctr,    // counter beat to verify under
  input  logic [127:0]           stage_new,    // re-sign: counter beat to sign under
  input  logic                   stage_resign,
  input  logic                   stage_zero,   // never-written line: zero data, sign stage_ctr
  output logic [2:0]             stage_release,

  // NODE JOBS FROM THE WALKER
  input  logic                   node_valid,
  output logic                   node_ready,
  input  logic [127:0]           node_b0,      // AES byte order
  input  logic [127:0]           node_b1,
  input  logic [127:0]           node_b1new,   // re-sign: second block under the new counter
  input  logic                   node_resign,
  output logic                   node_done,
  output logic [63:0]            node_tag,     // re-sign: tag under the new counter
  output logic [63:0]            node_tag_old,

  // RECORD TAG FOR THE SEALER
  input  logic                   seal_job_valid,
  output logic                   seal_job_ready,
  input  logic [255:0]           seal_job_data,
  output logic                   seal_tag_valid,
  output logic [63:0]            seal_tag,

  // L FOR THE KEY STORE
  input  logic                   l_req,
  output logic                   l_valid,
  output logic [127:0]           l_data,
  input  logic [127:0]           sk1,

  input  logic                   hold_nodes,

  // LINE TAGS, ONE PORT PER ENGINE
  output logic [ENGINES-1:0]     line_done,
  output logic [2*ENGINES-1:0]   line_kind,    // 0 write, 1 read, 2 re-sign
  output logic [2*ENGINES-1:0]   line_idx,     // write or read buffer
  output logic [64*ENGINES-1:0]  line_tag,
  output logic [64*ENGINES-1:0]  line_tag_old,
  output logic                   busy
);

  // JOB KINDS
  localparam logic [1:0] J_WRITE = 2'd0;
  localparam logic [1:0] J_STAGE = 2'd1;
  localparam logic [1:0] J_SMALL = 2'd2;
  localparam logic [1:0] J_L     = 2'd3;

  function automatic logic [127:0] reverse_bytes(input logic [127:0] beat);
    for (int k = 0; k < 16; k++) begin
      reverse_bytes[127 - 8 * k -: 8] = beat[8 * k +: 8];
    end
  endfunction

  // Tag byte k is block byte k, and block byte 0 sits in bits [127:120].
  function automatic logic [63:0] tag_of(input logic [127:0] block);
    for (int k = 0; k < 8; k++) begin
      tag_of[8 * k +: 8] = block[127 - 8 * k -: 8];
    end
  endfunction

  // WRITE JOBS
  logic [2:0] write_beats [4];
  logic [3:0] write_pending;
  logic [3:0] write_drop;
  logic [3:0] write_restart;             // preempted once, runs again only with its counter

  always_comb begin
    write_drop = wcancel;
    if (wline_done && !wline_ok) begin
      write_drop[wline_buf] = 1'b1;
    end
  end

  // FIRST BEATS ARRIVING NOW
  // A job whose first beat arrives in this cycle can be picked at once, and its
  // block 0 then goes to the engine straight from the beat.
  logic [3:0] write_fresh;
  logic [2:0] stage_fresh;
  logic [3:0] write_ready;
  logic [2:0] stage_ready;

  always_comb begin
    write_fresh = '0;
    stage_fresh = '0;
    if (wbeat_valid && wbeat_num == 2'd0) begin
      write_fresh[wbeat_buf] = 1'b1;
    end
    if (rdata_valid && rdata_kind == 2'd0 && rdata_tag < 3'd3 && rdata_beat == 2'd0) begin
      stage_fresh[rdata_tag[1:0]] = 1'b1;
    end
  end

  assign write_ready = write_pending | write_fresh;
  assign stage_ready = stage_pending | stage_fresh;

  // STAGING BUFFERS
  logic [127:0] stage_data [3][4];
  logic [2:0]   stage_beats [3];
  logic [2:0]   stage_pending;
  logic [127:0] stage_ctr_q [3];
  logic [127:0] stage_new_q;           // re-sign buffer only
  logic [2:0]   stage_resign_q;
  logic [2:0]   stage_zero_q;
  logic [1:0]   stage_id_q [3];
  logic         stage_beat_in;

  assign stage_beat_in = rdata_valid & (rdata_kind == 2'd0) & (rdata_tag < 3'd3);

  for (genvar s = 0; s < 3; s++) begin : g_stage
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic beat_load;
      logic beat_clk;

      assign beat_load = stage_beat_in & (rdata_tag[1:0] == 2'(s)) & (rdata_beat == 2'(b));

      mie_clock_gate u_gate (
        .clk     (clk),
        .en      (beat_load),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      logic [127:0] beat_data;

      always_ff @(posedge beat_clk) begin
        beat_data <= rdata_data;
      end

      assign stage_data[s][b] = beat_data;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage_counter
    logic counter_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_set & (stage_idx == 2'(s))),
      .test_en (scan_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      stage_ctr_q[s] <= stage_ctr;
      stage_id_q[s]  <= stage_id;
    end
  end

  logic stage_new_clock;

  mie_clock_gate u_stage_new_gate (
    .clk     (clk),
    .en      (stage_set & (stage_idx == 2'd2)),
    .test_en (scan_en),
    .gclk    (stage_new_clock)
  );

  always_ff @(posedge stage_new_clock) begin
    stage_new_q <= stage_new;
  end

  // The gated rows are read through copies of the whole arrays. Read by index
  // alone, each array is taken for a memory with a write clock for each row,
  // which the open tools' memory mapping refuses. The fourth row of the read
  // buffer copy is zero, as release 1.0 synthesized that read past the end.
  logic [127:0] stage_ctr_copy [3];
  logic [1:0]   stage_id_copy  [4];

  assign stage_ctr_copy     = stage_ctr_q;
  assign stage_id_copy[0:2] = stage_id_q;
  assign stage_id_copy[3]   = 2'd0;

  // SMALL JOB: NODE OR RECORD TAG
  logic         small_valid;
  logic         small_started;
  logic         small_node;
  logic         small_resign;
  logic [127:0] small_b0;
  logic [127:0] small_b1;
  logic [127:0] small_b1new;
  logic         small_take_seal;
  logic         small_take_node;
  logic         small_finish;
  logic         l_started;

  assign seal_job_ready  = !small_valid;
  assign node_ready      = !small_valid & !seal_job_valid;
  assign small_take_seal = seal_job_valid & !small_valid;
  assign small_take_node = node_valid & node_ready;

  // The walker and the sealer hold their blocks until the tag is returned.
  assign small_b0    = small_node ? node_b0 : seal_job_data[127:0];
  assign small_b1    = small_node ? node_b1 : seal_job_data[255:128];
  assign small_b1new = node_b1new;

  // ZERO SHORTCUTS
  // A node job whose first block is zero starts from L = AES(K, 0), and a
  // never-written line starts from the chain of four zero blocks, so either
  // costs one block. Both values depend on the key alone.
  logic [127:0] l_value;
  logic [127:0] sk1_unfolded;
  logic [127:0] zero_chain;
  logic         zero_chain_valid;
  logic         small_short;
  logic         zero_capture;

  assign small_short = !small_resign & (small_b0 == 128'd0);

  // L is recovered from SK1 = (L << 1) ^ (L[127] ? 8'h87 : 0), whose bit 0 is L[127].
  assign sk1_unfolded = sk1 ^ {120'd0, sk1[0], 4'd0, sk1[0], sk1[0], sk1[0]};
  assign l_value      = {sk1[0], sk1_unfolded[127:1]};

  // ENGINE CONTEXTS
  logic       feed_valid  [ENGINES];
  logic       feed_short  [ENGINES];   // the job started from a zero shortcut
  logic [1:0] feed_kind   [ENGINES];
  logic [1:0] feed_src    [ENGINES];
  logic [2:0] feed_block  [ENGINES];
  logic       feed_resign [ENGINES];

  // Blocks written but not yet out, oldest first.
  logic [1:0] desc_count  [ENGINES];
  logic [11:0] desc       [ENGINES][2];  // {zero line, read buffer, kind, src, block, resign, capture}
  logic [11:0] desc_in    [ENGINES];

  logic [127:0] chain_value [ENGINES];   // ciphertext kept for a re-sign's second final block
  logic         chain_ready [ENGINES];
  logic [63:0]  first_tag   [ENGINES];   // re-sign: tag under the old counter

  // BLOCK SELECTION
  logic [ENGINES-1:0] want_port;
  logic [ENGINES-1:0] grant_port;
  logic [ENGINES-1:0] block_ready;
  logic [ENGINES-1:0] block_final;       // the job's last block
  logic [ENGINES-1:0] block_capture;
  logic [127:0]       block_data  [ENGINES];

  // Registered source selects of each engine's next block, one-hot or zero
  logic [ENGINES-1:0] take_wbuf;
  logic [3:0]         take_wctr   [ENGINES];
  logic [3:0]         take_stage  [ENGINES][3];   // beat of a staging buffer holding data
  logic [2:0]         take_ctr    [ENGINES];
  logic [ENGINES-1:0] take_zero;                  // counter block XOR the zero chain
  logic [ENGINES-1:0] take_new;                   // re-sign counter block XOR the chain
  logic [ENGINES-1:0] take_b0;
  logic [ENGINES-1:0] take_b1;
  logic [ENGINES-1:0] take_b1_short;
  logic [ENGINES-1:0] take_b1new;
  logic [ENGINES-1:0] beat_stored;                // the write job's next beat is in the buffer
  logic [ENGINES-1:0] block_chain;
  logic [ENGINES-1:0] block_last;
  logic [ENGINES-1:0] block_node;

  always_comb begin
    want_port = '0;
    for (int e = 0; e < ENGINES; e++) begin
      want_port[e] = feed_valid[e] & take_wbuf[e] & nb_free[e] & beat_stored[e];
    end
    grant_port = want_port & ~(want_port - 1'b1);
  end

  always_comb begin
    wbuf_raddr = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (grant_port[e]) begin
        wbuf_raddr = {feed_src[e], feed_block[e][1:0]};
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      block_ready[e]   = 1'b0;
      block_final[e]   = 1'b0;
      block_capture[e] = 1'b0;
      block_chain[e]   = 1'b0;
      block_last[e]    = 1'b0;
      block_node[e]    = 1'b0;
      case (feed_kind[e])
        J_WRITE: begin
          if (feed_block[e] < 3'd4) begin
            block_ready[e] = grant_port[e];
            block_chain[e] = (feed_block[e] != 3'd0);
          end else begin
            block_ready[e] = wctr_valid[feed_src[e]];
            block_chain[e] = 1'b1;
            block_last[e]  = 1'b1;
            block_final[e] = 1'b1;
          end
        end
        J_STAGE: begin
          if (feed_block[e] < 3'd4) begin
            block_ready[e]   = (stage_beats[feed_src[e]] > feed_block[e]);
            block_chain[e]   = (feed_block[e] != 3'd0);
            block_capture[e] = feed_resign[e] & (feed_block[e] == 3'd3);
          end else if (feed_block[e] == 3'd4) begin
            block_ready[e] = 1'b1;
            block_chain[e] = 1'b1;
            block_last[e]  = 1'b1;
            block_final[e] = !feed_resign[e];
          end else if (feed_block[e] == 3'd6) begin
            block_ready[e] = 1'b1;
            block_last[e]  = 1'b1;
            block_final[e] = 1'b1;
          end else begin
            block_ready[e] = chain_ready[e];
            block_last[e]  = 1'b1;
            block_final[e] = 1'b1;
          end
        end
        J_SMALL: begin
          if (feed_block[e] == 3'd0) begin
            block_ready[e]   = 1'b1;
            block_node[e]    = small_node;
            block_capture[e] = feed_resign[e];
          end else if (feed_block[e] == 3'd1) begin
            block_ready[e] = 1'b1;
            block_chain[e] = !feed_short[e];
            block_node[e]  = feed_short[e] & small_node;
            block_last[e]  = 1'b1;
            block_final[e] = !feed_resign[e];
          end else begin
            block_ready[e] = chain_ready[e];
            block_last[e]  = 1'b1;
            block_final[e] = 1'b1;
          end
        end
        default: begin
          block_ready[e] = 1'b1;
          block_final[e] = 1'b1;
        end
      endcase
    end
  end

  // BLOCK DATA
  // Every source word is zero unless its registered select is set, so the
  // words are ORed and the select lines leave flops straight for their 128
  // loads. Only the counter and second-block words take an XOR, which keeps
  // it off the write buffer and beat paths.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [127:0] beat_word;
      logic [127:0] counter_word;
      logic [127:0] mix_word;
      beat_word = {128{take_wbuf[e]}} & wbuf_rdata;
      for (int b = 0; b < 4; b++) begin
        beat_word |= {128{take_wctr[e][b]}} & wctr_beat[128 * b +: 128];
      end
      counter_word = {128{take_new[e]}} & stage_new_q;
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 4; b++) begin
          beat_word |= {128{take_stage[e][s][b]}} & stage_data[s][b];
        end
        counter_word |= {128{take_ctr[e][s]}} & stage_ctr_copy[s];
      end
      mix_word = ({128{take_new[e] | take_b1new[e]}} & chain_value[e]) ^ ({128{take_zero[e]}} & zero_chain)
               ^ ({128{take_b1_short[e]}} & l_value);
      block_data[e] = reverse_bytes(beat_word) | ({128{take_b0[e]}} & small_b0)
                    | ((reverse_bytes(counter_word) | ({128{take_b1[e]}} & small_b1)
                        | ({128{take_b1new[e]}} & small_b1new)) ^ mix_word);
    end
  end

  logic [ENGINES-1:0] direct;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      direct[e] = 1'b0;
      if (pick[e] && nb_free[e]) begin
        if (pick_kind[e] == J_WRITE) begin
          direct[e] = write_fresh[pick_src[e]];
        end else if (pick_kind[e] == J_STAGE) begin
          direct[e] = stage_fresh[pick_src[e]];
        end
      end
    end
  end

  // The block fields are read only with nb_write. A direct block goes only to an
  // engine without a job and any other block only to one with a job, so the
  // fields are selected by the context flop and only nb_write waits for the pick.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      nb_write[e] = direct[e] | (feed_valid[e] & nb_free[e] & block_ready[e]);
      if (!feed_valid[e]) begin
        nb_data[128 * e +: 128] = reverse_bytes((pick_kind[e] == J_WRITE) ? wbeat_data : rdata_data);
        nb_chain[e]             = 1'b0;
        nb_last[e]              = 1'b0;
        nb_node[e]              = 1'b0;
      end else begin
        nb_data[128 * e +: 128] = block_data[e];
        nb_chain[e]             = block_chain[e];
        nb_last[e]              = block_last[e];
        nb_node[e]              = block_node[e];
      end
    end
  end

  // A staging buffer can be taken by the next read while its last block is
  // still in the rounds, so the read buffer travels with the block.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!feed_valid[e]) begin
        desc_in[e] = {1'b0, (pick_kind[e] == J_STAGE) ? stage_id_copy[pick_src[e]] : 2'd0, pick_kind[e], pick_src[e], 3'd0,
                      (pick_kind[e] == J_STAGE) & stage_resign_q[pick_src[e]], 1'b0};
      end else begin
        desc_in[e] = {(feed_kind[e] == J_STAGE) & stage_zero_q[feed_src[e]] & (feed_block[e] == 3'd3),
                      (feed_kind[e] == J_STAGE) ? stage_id_copy[feed_src[e]] : 2'd0, feed_kind[e], feed_src[e],
                      feed_block[e], feed_resign[e], block_capture[e]};
      end
    end
  end

  // JOB SELECTION
  // Lower engines choose first. Node, record and L jobs go ahead of line jobs,
  // and the re-sign buffer ahead of reads and writes.
  logic [ENGINES-1:0] pick;
  logic [1:0]         pick_kind [ENGINES];
  logic [1:0]         pick_src  [ENGINES];
  logic               prefer_write;
  logic               any_free;
  logic               urgent;
  logic [ENGINES-1:0] parked;
  logic [ENGINES-1:0] preempt;

  always_comb begin
    logic       taken_l;
    logic       taken_small;
    logic [2:0] taken_stage;
    logic [3:0] taken_write;
    logic       found;
    taken_l     = 1'b0;
    taken_small = 1'b0;
    taken_stage = '0;
    taken_write = '0;
    for (int e = 0; e < ENGINES; e++) begin
      pick[e]      = 1'b0;
      pick_kind[e] = J_WRITE;
      pick_src[e]  = 2'd0;
      found        = 1'b0;
      if (!feed_valid[e]) begin
        if (e == 0 && l_req && !l_started && !taken_l) begin
          found       = 1'b1;
          pick_kind[e] = J_L;
          taken_l     = 1'b1;
        end
        if (!found && small_valid && !small_started && !taken_small && !(small_node && hold_nodes)) begin
          found        = 1'b1;
          pick_kind[e] = J_SMALL;
          taken_small  = 1'b1;
        end
        if (!found && stage_ready[2] && !taken_stage[2]) begin
          found          = 1'b1;
          pick_kind[e]   = J_STAGE;
          pick_src[e]    = 2'd2;
          taken_stage[2] = 1'b1;
        end
        for (int pass = 0; pass < 2; pass++) begin
          if (!found && (prefer_write == (pass == 0))) begin
            for (int b = 0; b < 4; b++) begin
              if (!found && write_ready[b] && !write_drop[b] && !taken_write[b]
                  && (!write_restart[b] || write_fresh[b] || wctr_valid[b])) begin
                found          = 1'b1;
                pick_kind[e]   = J_WRITE;
                pick_src[e]    = 2'(b);
                taken_write[b] = 1'b1;
              end
            end
          end
          if (!found && (prefer_write != (pass == 0))) begin
            for (int s = 0; s < 2; s++) begin
              if (!found && stage_ready[s] && !taken_stage[s]) begin
                found          = 1'b1;
                pick_kind[e]   = J_STAGE;
                pick_src[e]    = 2'(s);
                taken_stage[s] = 1'b1;
              end
            end
          end
        end
        pick[e] = found;
      end
    end
  end

  // A write waiting for its counter gives way to node, record and L jobs, so
  // a fill can verify while both engines hold speculative line chains.
  always_comb begin
    any_free = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      parked[e] = feed_valid[e] & (feed_kind[e] == J_WRITE) & (feed_block[e] == 3'd4)
                & !wctr_valid[feed_src[e]];
      if (!feed_valid[e]) begin
        any_free = 1'b1;
      end
    end
    urgent  = (small_valid & !small_started & !(small_node & hold_nodes)) | stage_ready[2];
    preempt = '0;
    if (l_req && !l_started && parked[0]) begin
      preempt[0] = 1'b1;
    end else if (urgent && !any_free) begin
      preempt = parked & ~(parked - 1'b1);
    end
  end

  // NEXT CONTEXT
  logic [1:0] feed_kind_next  [ENGINES];
  logic [1:0] feed_src_next   [ENGINES];
  logic [2:0] feed_block_next [ENGINES];
  logic       feed_short_next [ENGINES];
  logic [2:0] stage_zero_next;
  logic [2:0] write_beats_next [4];

  always_comb begin
    stage_zero_next = stage_zero_q;
    if (stage_set) begin
      stage_zero_next[stage_idx] = stage_zero;
    end
    for (int b = 0; b < 4; b++) begin
      write_beats_next[b] = write_beats[b];
    end
    if (wbeat_valid) begin
      write_beats_next[wbeat_buf] = {1'b0, wbeat_num} + 3'd1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      feed_kind_next[e]  = feed_kind[e];
      feed_src_next[e]   = feed_src[e];
      feed_block_next[e] = feed_block[e];
      feed_short_next[e] = feed_short[e];
      if (pick[e]) begin
        feed_kind_next[e]  = pick_kind[e];
        feed_src_next[e]   = pick_src[e];
        feed_short_next[e] = 1'b0;
        if (direct[e]) begin
          feed_block_next[e] = 3'd1;
        end else if (pick_kind[e] == J_SMALL && small_short) begin
          feed_block_next[e] = 3'd1;
          feed_short_next[e] = 1'b1;
        end else if (pick_kind[e] == J_STAGE && stage_zero_q[pick_src[e]] && zero_chain_valid) begin
          feed_block_next[e] = 3'd6;
          feed_short_next[e] = 1'b1;
        end else begin
          feed_block_next[e] = 3'd0;
        end
      end else if (!(feed_valid[e] && feed_kind[e] == J_WRITE && write_drop[feed_src[e]]) && !preempt[e]
                   && nb_write[e]) begin
        feed_block_next[e] = feed_block[e] + 3'd1;
      end
    end
  end

  // SOURCE SELECTS
  // Decoded a cycle ahead from the next context, so that the block data mux
  // and the write buffer address wait only for their own flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_stored   <= '0;
      take_wbuf     <= '1;
      take_zero     <= '0;
      take_new      <= '0;
      take_b0       <= '0;
      take_b1       <= '0;
      take_b1_short <= '0;
      take_b1new    <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        take_wctr[e] <= '0;
        take_ctr[e]  <= '0;
        for (int s = 0; s < 3; s++) begin
          take_stage[e][s] <= '0;
        end
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic write_job;
        logic stage_job;
        logic small_job;
        write_job = (feed_kind_next[e] == J_WRITE);
        stage_job = (feed_kind_next[e] == J_STAGE);
        small_job = (feed_kind_next[e] == J_SMALL);

        take_wbuf[e]   <= write_job & (feed_block_next[e] < 3'd4);
        beat_stored[e] <= (write_beats_next[feed_src_next[e]] > feed_block_next[e]);
        for (int b = 0; b < 4; b++) begin
          take_wctr[e][b] <= write_job & (feed_block_next[e] >= 3'd4) & (feed_src_next[e] == 2'(b));
        end
        for (int s = 0; s < 3; s++) begin
          for (int b = 0; b < 4; b++) begin
            take_stage[e][s][b] <= stage_job & (feed_block_next[e] == 3'(b)) & (feed_src_next[e] == 2'(s))
                                 & !stage_zero_next[s];
          end
          take_ctr[e][s] <= stage_job & ((feed_block_next[e] == 3'd4) | (feed_block_next[e] == 3'd6))
                          & (feed_src_next[e] == 2'(s));
        end
        take_zero[e]     <= stage_job & (feed_block_next[e] == 3'd6);
        take_new[e]      <= stage_job & ((feed_block_next[e] == 3'd5) | (feed_block_next[e] == 3'd7));
        take_b0[e]       <= small_job & (feed_block_next[e] == 3'd0);
        take_b1[e]       <= small_job & (feed_block_next[e] == 3'd1);
        take_b1_short[e] <= small_job & (feed_block_next[e] == 3'd1) & feed_short_next[e];
        take_b1new[e]    <= small_job & (feed_block_next[e] >= 3'd2);
      end
    end
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        feed_valid[e]  <= 1'b0;
        feed_kind[e]   <= J_WRITE;
        feed_src[e]    <= '0;
        feed_block[e]  <= '0;
        feed_resign[e] <= 1'b0;
        feed_short[e]  <= 1'b0;
        desc_count[e]  <= '0;
        desc[e][0]     <= '0;
        desc[e][1]     <= '0;
        chain_ready[e] <= 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        write_beats[b] <= '0;
      end
      write_pending  <= '0;
      write_restart  <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_beats[s] <= '0;
      end
      stage_pending  <= '0;
      stage_resign_q <= '0;
      stage_zero_q   <= '0;
      small_valid    <= 1'b0;
      small_started  <= 1'b0;
      small_node     <= 1'b0;
      small_resign   <= 1'b0;
      l_started      <= 1'b0;
      prefer_write   <= 1'b0;
      zero_chain_valid <= 1'b0;
    end else begin
      // a new key makes the zero chain stale
      if (l_valid) begin
        zero_chain_valid <= 1'b0;
      end else if (zero_capture) begin
        zero_chain_valid <= 1'b1;
      end

      // write beats and write jobs
      for (int b = 0; b < 4; b++) begin
        write_beats[b] <= write_beats_next[b];
      end
      if (wbeat_valid) begin
        if (wbeat_num == 2'd0) begin
          write_pending[wbeat_buf] <= 1'b1;
          write_restart[wbeat_buf] <= 1'b0;
        end
      end

      // staging
      if (stage_set) begin
        stage_resign_q[stage_idx] <= stage_resign;
        stage_zero_q[stage_idx]   <= stage_zero;
        stage_beats[stage_idx]    <= stage_zero ? 3'd4 : 3'd0;
        stage_pending[stage_idx]  <= stage_zero;
      end
      if (stage_beat_in) begin
        stage_beats[rdata_tag[1:0]] <= {1'b0, rdata_beat} + 3'd1;
        if (rdata_beat == 2'd0) begin
          stage_pending[rdata_tag[1:0]] <= 1'b1;
        end
      end

      // small job
      if (small_take_seal) begin
        small_valid   <= 1'b1;
        small_started <= 1'b0;
        small_node    <= 1'b0;
        small_resign  <= 1'b0;
      end else if (small_take_node) begin
        small_valid   <= 1'b1;
        small_started <= 1'b0;
        small_node    <= 1'b1;
        small_resign  <= node_resign;
      end else if (small_finish) begin
        small_valid <= 1'b0;
      end

      if (!l_req) begin
        l_started <= 1'b0;
      end

      for (int e = 0; e < ENGINES; e++) begin
        feed_kind[e]  <= feed_kind_next[e];
        feed_src[e]   <= feed_src_next[e];
        feed_block[e] <= feed_block_next[e];
        feed_short[e] <= feed_short_next[e];

        // pick a new job
        if (pick[e]) begin
          feed_valid[e]  <= 1'b1;
          chain_ready[e] <= 1'b0;
          case (pick_kind[e])
            J_WRITE: begin
              write_pending[pick_src[e]] <= 1'b0;
              feed_resign[e]             <= 1'b0;
              prefer_write               <= 1'b0;
            end
            J_STAGE: begin
              stage_pending[pick_src[e]] <= 1'b0;
              feed_resign[e]             <= stage_resign_q[pick_src[e]];
              if (pick_src[e] != 2'd2) begin
                prefer_write <= 1'b1;
              end
            end
            J_SMALL: begin
              small_started  <= 1'b1;
              feed_resign[e] <= small_resign;
            end
            default: begin
              l_started      <= 1'b1;
              feed_resign[e] <= 1'b0;
            end
          endcase
        end else if (feed_valid[e] && feed_kind[e] == J_WRITE && write_drop[feed_src[e]]) begin
          feed_valid[e] <= 1'b0;
        end else if (preempt[e]) begin
          feed_valid[e]              <= 1'b0;
          write_pending[feed_src[e]] <= 1'b1;
          write_restart[feed_src[e]] <= 1'b1;
        end else if (nb_write[e] && block_final[e]) begin
          feed_valid[e] <= 1'b0;
        end

        // blocks in flight
        if (nb_write[e] && out_valid[e]) begin
          if (desc_count[e] == 2'd1) begin
            desc[e][0] <= desc_in[e];
          end else begin
            desc[e][0] <= desc[e][1];
            desc[e][1] <= desc_in[e];
          end
        end else if (nb_write[e]) begin
          desc[e][desc_count[e][0]] <= desc_in[e];
          desc_count[e]             <= desc_count[e] + 2'd1;
        end else if (out_valid[e]) begin
          desc[e][0]    <= desc[e][1];
          desc_count[e] <= desc_count[e] - 2'd1;
        end

        if (out_valid[e] && desc[e][0][0]) begin
          chain_ready[e] <= 1'b1;
        end
      end

      // a dropped write never reaches its counter block
      for (int b = 0; b < 4; b++) begin
        if (write_drop[b]) begin
          write_pending[b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    zero_capture = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (out_valid[e] && desc[e][0][11]) begin
        zero_capture = 1'b1;
      end
    end
  end

  // The lowest engine wins when two give a zero chain in one cycle.
  logic [127:0] zero_chain_data;
  logic         zero_chain_clock;

  always_comb begin
    zero_chain_data = out_data[127:0];
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (out_valid[e] && desc[e][0][11]) begin
        zero_chain_data = out_data[128 * e +: 128];
      end
    end
  end

  mie_clock_gate u_zero_chain_gate (
    .clk     (clk),
    .en      (zero_capture),
    .test_en (scan_en),
    .gclk    (zero_chain_clock)
  );

  always_ff @(posedge zero_chain_clock) begin
    zero_chain <= zero_chain_data;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_result
    logic chain_clock;
    logic tag_clock;

    mie_clock_gate u_chain_gate (
      .clk     (clk),
      .en      (out_valid[e] & desc[e][0][0]),
      .test_en (scan_en),
      .gclk    (chain_clock)
    );

    always_ff @(posedge chain_clock) begin
      chain_value[e] <= out_data[128 * e +: 128];
    end

    // A re-sign's two final blocks come out back to back, so the previous
    // block's tag is the one under the old counter.
    mie_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (out_valid[e]),
      .test_en (scan_en),
      .gclk    (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      first_tag[e] <= tag_of(out_data[128 * e +: 128]);
    end
  end

  // STAGE RELEASE
  always_comb begin
    stage_release = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (nb_write[e] && !direct[e] && block_final[e] && feed_kind[e] == J_STAGE) begin
        stage_release[feed_src[e]] = 1'b1;
      end
    end
  end

  // RESULTS
  always_comb begin
    small_finish   = 1'b0;
    node_done      = 1'b0;
    node_tag       = '0;
    node_tag_old   = '0;
    seal_tag_valid = 1'b0;
    seal_tag       = '0;
    l_valid        = 1'b0;
    l_data         = '0;
    for (int e = 0; e < ENGINES; e++) begin
      logic [1:0]   kind;
      logic [1:0]   src;
      logic [1:0]   read_id;
      logic [2:0]   block;
      logic         resign;
      logic [127:0] value;
      read_id = desc[e][0][10:9];
      kind   = desc[e][0][8:7];
      src    = desc[e][0][6:5];
      block  = desc[e][0][4:2];
      resign = desc[e][0][1];
      value  = out_data[128 * e +: 128];

      line_done[e]                = 1'b0;
      line_kind[2 * e +: 2]       = 2'd0;
      line_idx[2 * e +: 2]        = src;
      line_tag[64 * e +: 64]      = tag_of(value);
      line_tag_old[64 * e +: 64]  = first_tag[e];

      if (out_valid[e]) begin
        case (kind)
          J_WRITE: begin
            if (block == 3'd4) begin
              line_done[e] = 1'b1;
            end
          end
          J_STAGE: begin
            if ((block == 3'd4 && !resign) || block == 3'd5 || block == 3'd6) begin
              line_done[e]          = 1'b1;
              line_kind[2 * e +: 2] = (src == 2'd2) ? 2'd2 : 2'd1;
              line_idx[2 * e +: 2]  = read_id;
            end
          end
          J_SMALL: begin
            if ((block == 3'd1 && !resign) || block == 3'd2) begin
              small_finish = 1'b1;
              if (small_node) begin
                node_done    = 1'b1;
                node_tag     = tag_of(value);
                node_tag_old = first_tag[e];
              end else begin
                seal_tag_valid = 1'b1;
                seal_tag       = tag_of(value);
              end
            end
          end
          default: begin
            l_valid = 1'b1;
            l_data  = value;
          end
        endcase
      end
    end
  end

  always_comb begin
    busy = small_valid | (|write_pending) | (|stage_pending);
    for (int e = 0; e < ENGINES; e++) begin
      if (feed_valid[e] || desc_count[e] != 2'd0) begin
        busy = 1'b1;
      end
    end
  end

endmodule
