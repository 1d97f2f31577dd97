// RE-SIGN LINE BURSTS
// The walker proof takes this as given: rdata beats of kind line with tag 2 come only while resign_beats_due is
// nonzero, numbered 0, 1, 2, 3 after each accepted read of a re-sign line. The monitor is the walker proof's own.
logic       first_cycle = 1'b1;
logic       resign_read_accept;
logic       resign_beat_in;
logic [2:0] resign_beats_due;
logic [1:0] resign_next_beat;

assign resign_read_accept = rd_valid && rd_ready && rd_kind == KIND_LINE && rd_tag == 3'd2;
assign resign_beat_in     = rdata_valid && rdata_kind == KIND_LINE && rdata_tag == 3'd2;

always_ff @(posedge clk)
  first_cycle <= 1'b0;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    resign_beats_due <= 3'd0;
    resign_next_beat <= 2'd0;
  end else begin
    if (resign_read_accept) begin
      resign_beats_due <= 3'd4;
      resign_next_beat <= 2'd0;
    end else if (resign_beat_in) begin
      resign_beats_due <= resign_beats_due - 3'd1;
      resign_next_beat <= resign_next_beat + 2'd1;
    end
  end
end

always_comb begin
  if (resign_beat_in) begin
    resign_beats_in_order: assert (resign_beats_due != 3'd0 && rdata_beat == resign_next_beat);
  end
end

// READ BURSTS AT THE PORT
// One burst is tracked for each ID the master can use. The master never reuses an ID with a burst outstanding,
// which is asserted, so the model needs no order among bursts of one ID.
logic       ar_handshake;
logic       r_handshake;
logic [1:0] r_id;
logic [3:0] burst_open;
logic [7:0] burst_length [4];
logic [7:0] burst_beats  [4];

assign ar_handshake = m_axi_arvalid && m_axi_arready;
assign r_handshake  = m_axi_rvalid && m_axi_rready;
assign r_id         = m_axi_rid[1:0];

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    burst_open <= '0;
    for (int i = 0; i < 4; i++) begin
      burst_length[i] <= '0;
      burst_beats[i]  <= '0;
    end
  end else begin
    if (r_handshake) begin
      burst_beats[r_id] <= burst_beats[r_id] + 8'd1;
      if (m_axi_rlast) begin
        burst_open[r_id] <= 1'b0;
      end
    end
    if (ar_handshake) begin
      burst_open[m_axi_arid[1:0]]   <= 1'b1;
      burst_length[m_axi_arid[1:0]] <= m_axi_arlen;
      burst_beats[m_axi_arid[1:0]]  <= 8'd0;
    end
  end
end

always_comb begin
  if (ar_handshake) begin
    ar_id_not_outstanding: assert (m_axi_arid[3:2] == 2'b00 && !burst_open[m_axi_arid[1:0]]);
  end
end

// AXI RULES
// Only the beats the master takes are constrained. A burst may still end before beat ARLEN + 1, bursts of different
// IDs may interleave, and the payload may change while RREADY is low.
always_comb begin
  if (r_handshake) begin
    axi_r_outstanding: assume (m_axi_rid[3:2] == 2'b00 && burst_open[r_id]);
  end
  if (r_handshake && burst_beats[r_id] == burst_length[r_id]) begin
    axi_r_last_at_length: assume (m_axi_rlast);
  end
end

// REQUESTER
// The walker proof asserts this of the walker.
always_comb begin
  if (resign_read_accept) begin
    resign_read_after_last_beat: assume (resign_beats_due == 3'd0);
  end
end

// START
always_comb begin
  if (first_cycle) begin
    assume (!rst_n);
  end
end

// FUNCTIONAL MODE
// scan_en opens every clock gate and would load the slot registers at will, so it stays low as it does
// outside scan shift.
always_comb begin
  functional_mode: assume (!scan_en);
end
