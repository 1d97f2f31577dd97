// Clock gate for the proofs. Every register behind a gate holds data only, and the proofs cut those registers free.
module mie_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
