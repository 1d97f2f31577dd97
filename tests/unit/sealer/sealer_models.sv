// Behavioural stand-ins for the SRAM and clock gate wrappers in the sealer testbench.
module mie_sram_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] memory [512];

  always_ff @(posedge clk) begin
    if (en && we) begin
      memory[addr] <= wdata;
    end
    if (en && !we) begin
      rdata <= memory[addr];
    end
  end

endmodule

module mie_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The enable is sampled at the rising edge instead of through a latch. The simulator does not
  // settle logic that feeds a latch clock after the testbench drives an input at the falling edge.
  logic enable_sample = 1'b0;

  always @(posedge clk) begin
    enable_sample = en || test_en;
  end

  always @(negedge clk) begin
    enable_sample = 1'b0;
  end

  assign gclk = clk && enable_sample;

endmodule
