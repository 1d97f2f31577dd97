// Two-way node cache storage: tag and data macros, set hash and LRU bits.
module mie_node_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SET INDEX
  input  logic [19:0]  hash_node_a,   // {level, index in level}
  output logic [7:0]   hash_set_a,
  input  logic [19:0]  hash_node_b,
  output logic [7:0]   hash_set_b,

  // LOOKUP PIPELINE PORT
  input  logic         p_tag_rd,      // read both ways of p_tag_set
  input  logic         p_tag_wr,      // write way p_tag_way of p_tag_set
  input  logic         p_tag_way,
  input  logic [7:0]   p_tag_set,
  input  logic [31:0]  p_tag_wdata,
  input  logic         p_data_rd,
  input  logic         p_data_wr,
  input  logic [8:0]   p_data_addr,   // {way, set}
  input  logic [127:0] p_data_wdata,

  // WALKER PORT, USED WHILE THE PIPELINE IS EMPTY
  input  logic         w_own,
  input  logic         w_tag_rd,
  input  logic         w_tag_wr,
  input  logic [1:0]   w_tag_ways,    // ways written
  input  logic [7:0]   w_tag_set,
  input  logic [31:0]  w_tag_wdata,
  input  logic         w_data_wr,
  input  logic [8:0]   w_data_addr,
  input  logic [127:0] w_data_wdata,
  input  logic         w_touch_valid,
  input  logic         w_touch_way,

  // READ DATA, REGISTERED, TWO CYCLES AFTER THE ACCESS
  output logic [31:0]  tag0_q,
  output logic [31:0]  tag1_q,
  output logic [127:0] data_q,

  // LRU
  input  logic [7:0]   lru_set,
  output logic         lru_way,       // least recently used way of lru_set
  input  logic         touch_valid,
  input  logic [7:0]   touch_set,
  input  logic         touch_way,     // way just used
  input  logic         lru_clear
);

  // SET HASH
  // Levels 0-1 use sets 0-127, levels 2-3 sets 128-191, levels 4-5 sets 192-255.
  // A level-dependent constant separates the two levels that share a range.
  function automatic logic [7:0] set_of(input logic [19:0] node);
    logic [2:0]  level;
    logic [16:0] index;
    logic [6:0]  fold7;
    logic [5:0]  fold6;
    level = node[19:17];
    index = node[16:0];
    fold7 = index[6:0] ^ index[13:7] ^ {4'd0, index[16:14]} ^ (level[0] ? 7'h5a : 7'h00);
    fold6 = index[5:0] ^ index[11:6] ^ {1'b0, index[16:12]} ^ (level[0] ? 6'h2d : 6'h00);
    if (level <= 3'd1) begin
      set_of = {1'b0, fold7};
    end else if (level <= 3'd3) begin
      set_of = {2'b10, fold6};
    end else begin
      set_of = {2'b11, fold6};
    end
  endfunction

  assign hash_set_a = set_of(hash_node_a);
  assign hash_set_b = set_of(hash_node_b);

  // PORT SELECT
  logic         tag0_en;
  logic         tag0_we;
  logic         tag1_en;
  logic         tag1_we;
  logic [7:0]   tag_addr;
  logic [31:0]  tag_wdata;
  logic         data_en;
  logic         data_we;
  logic [8:0]   data_addr;
  logic [127:0] data_wdata;

  always_comb begin
    if (w_own) begin
      tag0_en    = w_tag_rd | (w_tag_wr & w_tag_ways[0]);
      tag0_we    = w_tag_wr & w_tag_ways[0];
      tag1_en    = w_tag_rd | (w_tag_wr & w_tag_ways[1]);
      tag1_we    = w_tag_wr & w_tag_ways[1];
      tag_addr   = w_tag_set;
      tag_wdata  = w_tag_wdata;
      data_en    = w_data_wr;
      data_we    = w_data_wr;
      data_addr  = w_data_addr;
      data_wdata = w_data_wdata;
    end else begin
      tag0_en    = p_tag_rd | (p_tag_wr & !p_tag_way);
      tag0_we    = p_tag_wr & !p_tag_way;
      tag1_en    = p_tag_rd | (p_tag_wr & p_tag_way);
      tag1_we    = p_tag_wr & p_tag_way;
      tag_addr   = p_tag_set;
      tag_wdata  = p_tag_wdata;
      data_en    = p_data_rd | p_data_wr;
      data_we    = p_data_wr;
      data_addr  = p_data_addr;
      data_wdata = p_data_wdata;
    end
  end

  // TAG MACROS
  logic [31:0] tag0_rdata;
  logic [31:0] tag1_rdata;

  mie_sram_256x32 u_tag0 (
    .clk   (clk),
    .en    (tag0_en),
    .we    (tag0_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag0_rdata)
  );

  mie_sram_256x32 u_tag1 (
    .clk   (clk),
    .en    (tag1_en),
    .we    (tag1_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag1_rdata)
  );

  // DATA MACROS
  logic [127:0] data_rdata;

  mie_sram_512x32 u_data0 (
    .clk   (clk),
    .en    (data_en),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[31:0]),
    .rdata (data_rdata[31:0])
  );

  mie_sram_512x32 u_data1 (
    .clk   (clk),
    .en    (data_en),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[63:32]),
    .rdata (data_rdata[63:32])
  );

  mie_sram_512x32 u_data2 (
    .clk   (clk),
    .en    (data_en),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[95:64]),
    .rdata (data_rdata[95:64])
  );

  mie_sram_512x32 u_data3 (
    .clk   (clk),
    .en    (data_en),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[127:96]),
    .rdata (data_rdata[127:96])
  );

  // OUTPUT REGISTERS
  // Macro outputs go straight into flops, because they settle late in the cycle.
  always_ff @(posedge clk) begin
    tag0_q <= tag0_rdata;
    tag1_q <= tag1_rdata;
    data_q <= data_rdata;
  end

  // LRU BITS
  logic [255:0] lru;
  logic         lru_touch;
  logic [7:0]   lru_touch_set;
  logic         lru_touch_value;
  logic [7:0]   lru_group_load;       // clear, or a touch of a set in the group

  assign lru_way = lru[lru_set];

  assign lru_touch       = w_own ? w_touch_valid : touch_valid;
  assign lru_touch_set   = w_own ? w_tag_set : touch_set;
  assign lru_touch_value = w_own ? !w_touch_way : !touch_way;

  // One gate for every 32 sets. Its bits load at different times and keep their select behind it.
  for (genvar g = 0; g < 8; g++) begin : g_lru_group
    logic lru_clock;

    assign lru_group_load[g] = lru_clear | (lru_touch & (lru_touch_set[7:5] == 3'(g)));

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (lru_group_load[g]),
      .test_en (scan_en),
      .gclk    (lru_clock)
    );

    always_ff @(posedge lru_clock or negedge rst_n) begin
      if (!rst_n) begin
        lru[32 * g +: 32] <= '0;
      end else if (lru_clear) begin
        lru[32 * g +: 32] <= '0;
      end else begin
        for (int i = 0; i < 32; i++) begin
          if (lru_touch && (lru_touch_set == 8'(32 * g + i))) begin
            lru[32 * g + i] <= lru_touch_value;
          end
        end
      end
    end
  end

endmodule
