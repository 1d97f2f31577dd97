// AES round for the proofs, cut to a free value: only control is judged.
(* blackbox *)
module mie_aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] next_state
);
endmodule
