// GUARANTEES TO THE SEAL PROOF
// Each walker operation taken is answered once, and no other walker result is given. A result marks a record only for
// a write or for a logged increment, and the result of a write comes while the write is still counted as queued.
logic       operation_start;
logic       walker_result_in;
logic [2:0] operations_pending;
logic       operation_logged;

assign operation_start  = wop_valid && wop_ready;
assign walker_result_in = res_valid && !res_acc;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    operations_pending <= 3'd0;
    operation_logged   <= 1'b0;
  end else begin
    operations_pending <= operations_pending + 3'(operation_start) - 3'(walker_result_in);
    if (operation_start) begin
      operation_logged <= wop_kind == K_INC && wop_log;
    end
  end
end

always_comb begin
  if (rst_n && walker_result_in) begin
    assert (operations_pending != 3'd0);
  end
  if (rst_n && res_valid && res_dirtied) begin
    assert (res_acc ? res_kind == K_WRITE : operation_logged);
  end
  if (rst_n && res_valid && res_acc && res_kind == K_WRITE) begin
    assert (writes_queued);
  end
end

// ENVIRONMENT
// The counter unit starts in reset. The walker offers only probes, increments and cleans, and it takes a new operation
// only once the last is answered, as the seal proof shows.
logic first_cycle = 1'b1;

always_ff @(posedge clk)
  first_cycle <= 1'b0;

always_comb begin
  if (first_cycle) begin
    assume (!rst_n);
  end
  if (wop_valid) begin
    assume (wop_kind == K_PROBE || wop_kind == K_INC || wop_kind == K_CLEAN);
  end
  if (operation_start) begin
    assume (operations_pending == 3'd0);
  end
end

// A high scan_en would open every clock gate of the unit and load its registers at will
always_comb begin
  functional_mode: assume (!scan_en);
end
