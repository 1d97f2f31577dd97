// Log bank for the proofs, cut to a free read value: the records name blocks to flush and hold no control.
(* blackbox *)
module mie_sram_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
endmodule
