// RE-SIGN TAG ORDER
// Taken as given by the walker proof: a re-sign tag (line kind 2) follows the last beat of staging buffer 2 since that
// buffer was last set, or its zero setting, and each setting gives at most one tag. The walker proof shows in turn that
// buffer 2 is set again only after the tag of its last setting, and the DRAM master returns one burst for the line
// read behind each setting that is not zero, with its beats in order.
logic       resign_tag_allowed;
logic       resign_job_open;
logic [2:0] resign_beats_due;
logic [1:0] resign_next_beat;
logic       resign_beat_in;

assign resign_beat_in = rdata_valid && rdata_kind == 2'd0 && rdata_tag == 3'd2;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    resign_tag_allowed <= 1'b0;
    resign_job_open    <= 1'b0;
    resign_beats_due   <= 3'd0;
    resign_next_beat   <= 2'd0;
  end else begin
    if (stage_set && stage_idx == 2'd2 && !stage_zero) begin
      resign_beats_due <= 3'd4;
      resign_next_beat <= 2'd0;
    end else if (resign_beat_in) begin
      resign_beats_due <= resign_beats_due - 3'd1;
      resign_next_beat <= resign_next_beat + 2'd1;
    end
    if (line_done[0] && line_kind[1:0] == 2'd2) begin
      resign_job_open <= 1'b0;
    end
    if (stage_set && stage_idx == 2'd2) begin
      resign_job_open <= 1'b1;
    end
    if (rdata_valid && rdata_kind == 2'd0 && rdata_tag == 3'd2 && rdata_beat == 2'd3) begin
      resign_tag_allowed <= 1'b1;
    end
    if (line_done[0] && line_kind[1:0] == 2'd2) begin
      resign_tag_allowed <= 1'b0;
    end
    if (stage_set && stage_idx == 2'd2) begin
      resign_tag_allowed <= stage_zero;
    end
  end
end

always_comb begin
  if (rst_n && line_done[0] && line_kind[1:0] == 2'd2) begin
    assert (resign_tag_allowed);
  end
  if (stage_set && stage_idx == 2'd2) begin
    assume (!resign_job_open);
  end
  if (resign_beat_in) begin
    assume (resign_beats_due != 3'd0 && rdata_beat == resign_next_beat);
  end
end
