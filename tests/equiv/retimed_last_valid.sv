// Properties of the walker's last-major entries, bound into mie_walker for SBY.
module retimed_last_valid_props (
  input logic clk,
  input logic rst_n,
  input logic valid0,  // last_valid[0]
  input logic valid1   // last_valid[1]
);

  // RESET AT THE START
  // The noreset task leaves this out, so that the proof must fail from an arbitrary start.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

`ifndef NORESET
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end
`endif

  // SECOND ENTRY ONLY BEHIND THE FIRST
  always_comb begin
    if (rst_n) begin
      assert (valid0 || !valid1);
    end
  end

  // BOTH OTHER STATES ARE REACHED
  always_comb begin
    cover (rst_n && valid0 && !valid1);
    cover (rst_n && valid0 && valid1);
  end

endmodule

bind mie_walker retimed_last_valid_props retimed_props (
  .clk    (clk),
  .rst_n  (rst_n),
  .valid0 (last_valid[0]),
  .valid1 (last_valid[1])
);
