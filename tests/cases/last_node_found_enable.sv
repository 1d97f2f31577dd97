// Walker last_node registers of release 1.0 beside the same registers gated on found alone.
module last_node_found_enable (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cache_clear,
  input  logic        found,
  input  logic [19:0] found_node
);

  logic        last_valid [2];
  logic [19:0] last_node  [2];
  logic [19:0] gated_node [2];
  logic        found_known;
  logic        init = 1'b1;

  assign found_known = (last_valid[0] & (last_node[0] == found_node)) | (last_valid[1] & (last_node[1] == found_node));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid[0] <= 1'b0;
      last_valid[1] <= 1'b0;
    end else if (cache_clear) begin
      last_valid[0] <= 1'b0;
      last_valid[1] <= 1'b0;
    end else if (found && !found_known) begin
      if (!last_valid[0]) begin
        last_valid[0] <= 1'b1;
      end else if (!last_valid[1]) begin
        last_valid[1] <= 1'b1;
      end
    end
  end

  // release 1.0
  always_ff @(posedge clk) begin
    if (found && !found_known && !last_valid[0]) begin
      last_node[0] <= found_node;
    end
    if (found && !found_known && last_valid[0] && !last_valid[1]) begin
      last_node[1] <= found_node;
    end
  end

  // gated on found, no hold arm
  always_ff @(posedge clk) begin
    if (found) begin
      gated_node[0] <= found_node;
      gated_node[1] <= found_node;
    end
  end

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    assume (rst_n == !init);
    if (!init) begin
      if (last_valid[0]) assert (gated_node[0] == last_node[0]);
      if (last_valid[1]) assert (gated_node[1] == last_node[1]);
    end
  end

endmodule
