// MUTANT CHECK
// flush_cursor is read only in S_FL_CLEAN (the node to clean), S_FL_CLEAN_WAIT (the write-back node) and S_FL_UP
// (its parent and the end of the path). Its reset value can't reach a port if it is loaded after every reset before
// the walker enters one of those states.
logic cursor_unloaded;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    cursor_unloaded <= 1'b1;
  end else if (flush_cursor_load) begin
    cursor_unloaded <= 1'b0;
  end
end

always_comb begin
  if (rst_n && cursor_unloaded) begin
    flush_cursor_loaded_first: assert (state != S_FL_CLEAN && state != S_FL_CLEAN_WAIT && state != S_FL_UP);
  end
end

// ENVIRONMENT
// The walker starts in reset, and scan shift is outside the proof. Every other input is free.
logic first_cycle = 1'b1;

always_ff @(posedge clk)
  first_cycle <= 1'b0;

always_comb begin
  if (first_cycle) begin
    assume (!rst_n);
  end
  functional_mode: assume (!scan_en);
end
