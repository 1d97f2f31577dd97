// Properties of a block found again while it holds a last-major entry, bound into mie_walker for SBY.
module last_major_found_props (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        clear,       // cache_clear
  input logic        held,        // res_valid & res_held
  input logic        found,
  input logic [19:0] found_node,
  input logic        valid0,      // last_valid[0]
  input logic        valid1,      // last_valid[1]
  input logic [19:0] node0,       // last_node0
  input logic [19:0] node1,       // last_node1
  input logic        last_all
);

  // RESET AT THE START
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // FUNCTIONAL MODE
  // A high scan_en opens every clock gate and would load the entries at will.
  always_comb begin
    functional_mode: assume (!scan_en);
  end

  // ENTRIES A CYCLE EARLIER
  // The match is taken from the entries themselves, not from found_known, so
  // that the check still fires when the walker's own compare is wrong.
  logic found_again;
  logic again_seen;
  logic prior_valid0;
  logic prior_valid1;
  logic prior_all;

  assign found_again = rst_n & found & !clear & !held
                     & ((valid0 & (node0 == found_node)) | (valid1 & (node1 == found_node)));

  always_ff @(posedge clk) begin
    again_seen   <= found_again;
    prior_valid0 <= valid0;
    prior_valid1 <= valid1;
    prior_all    <= last_all;
  end

  // FOUND AGAIN CHANGES NOTHING
  always_comb begin
    if (rst_n && again_seen) begin
      found_again_valid0: assert (valid0 == prior_valid0);
      found_again_valid1: assert (valid1 == prior_valid1);
      found_again_all: assert (last_all == prior_all);
    end
  end

  // NO BLOCK HELD TWICE
  always_comb begin
    if (rst_n && valid0 && valid1) begin
      no_block_held_twice: assert (node0 != node1);
    end
  end

  // FOUND AGAIN WITH ONE AND WITH TWO ENTRIES
  always_comb begin
    cover (rst_n && again_seen && valid0 && !valid1);
    cover (rst_n && again_seen && valid1 && !last_all);
  end

endmodule

bind mie_walker last_major_found_props found_props (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .clear      (cache_clear),
  .held       (res_valid & res_held),
  .found      (found),
  .found_node (found_node),
  .valid0     (last_valid[0]),
  .valid1     (last_valid[1]),
  .node0      (last_node0),
  .node1      (last_node1),
  .last_all   (last_all)
);
