// MUTANT CHECK
// The mutant sets x_beats_done on beat 1 of the re-sign line read instead of beat 3. x_beats_done is read only
// together with x_tag_valid and x_dram_tag_valid in X_WAIT for a line that is not zero, so the mutant is unobservable
// if the two forms agree there.
logic mutant_beats_done;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    mutant_beats_done <= 1'b0;
  end else begin
    if (rdata_valid && rdata_kind == KIND_LINE && rdata_tag == 3'd2 && rdata_beat == 2'd1) begin
      mutant_beats_done <= 1'b1;
    end
    if (x_state == X_NEXT) begin
      mutant_beats_done <= 1'b0;
    end
  end
end

always_comb begin
  if (rst_n && x_state == X_WAIT && !x_zero && x_tag_valid && x_dram_tag_valid) begin
    assert (mutant_beats_done == x_beats_done);
  end
end

// GUARANTEE TO DISPATCH
// Staging buffer 2 is set again only after the re-sign tag of its last setting.
logic resign_job_open;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    resign_job_open <= 1'b0;
  end else begin
    if (resign_tag_in) begin
      resign_job_open <= 1'b0;
    end
    if (stage_set && stage_idx == 2'd2) begin
      resign_job_open <= 1'b1;
    end
  end
end

always_comb begin
  if (rst_n && stage_set && stage_idx == 2'd2) begin
    assert (!resign_job_open);
  end
end

// ENVIRONMENT
// The DRAM master returns one burst for each re-sign line read it accepts, with the beats numbered in order, and
// dispatch gives a re-sign tag, as their own proofs show. The walker starts in reset.
logic       first_cycle = 1'b1;
logic [2:0] resign_beats_due;
logic [1:0] resign_next_beat;
logic       resign_tag_allowed;
logic       resign_beat_in;

assign resign_beat_in = rdata_valid && rdata_kind == KIND_LINE && rdata_tag == 3'd2;

always_ff @(posedge clk)
  first_cycle <= 1'b0;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    resign_beats_due   <= 3'd0;
    resign_next_beat   <= 2'd0;
    resign_tag_allowed <= 1'b0;
  end else begin
    if (rd_accept_resign_line) begin
      resign_beats_due <= 3'd4;
      resign_next_beat <= 2'd0;
    end else if (resign_beat_in) begin
      resign_beats_due <= resign_beats_due - 3'd1;
      resign_next_beat <= resign_next_beat + 2'd1;
    end
    if (resign_beat_in && rdata_beat == 2'd3) begin
      resign_tag_allowed <= 1'b1;
    end
    if (resign_tag_in) begin
      resign_tag_allowed <= 1'b0;
    end
    if (stage_set && stage_idx == 2'd2) begin
      resign_tag_allowed <= stage_zero;
    end
  end
end

always_comb begin
  if (first_cycle) begin
    assume (!rst_n);
  end
  if (resign_beat_in) begin
    assume (resign_beats_due != 3'd0 && rdata_beat == resign_next_beat);
  end
  if (resign_tag_in) begin
    assume (resign_tag_allowed);
  end
end

// GUARANTEE TO THE DRAM MASTER
// The master proof knows a re-sign line read only as a line read with tag 2, and the resign_order proof only as a
// setting of staging buffer 2 that is not zero. Both must be the walker's own rd_accept_resign_line.
always_comb begin
  resign_read_is_tag_2: assert ((rd_valid && rd_kind == KIND_LINE && rd_tag == 3'd2) == (rd_valid && !rd_walk && rd_resign_line));
  resign_stage_is_read: assert ((stage_set && stage_idx == 2'd2 && !stage_zero) == rd_accept_resign_line);
  if (rd_accept_resign_line) begin
    resign_read_after_last_beat: assert (resign_beats_due == 3'd0);
  end
end
