// Clock gate for the proofs that replace each gate by an enable on its flops.
(* blackbox *)
module mie_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
endmodule
