// MUTANT CHECK
// The mutant reads desc_count[e] with bit 0 stuck at 1 in 'desc_count[e] == 2'd1'. That compare is read only when a
// block enters and a block leaves the engine in one cycle, and the two forms differ only at a count of zero.
always_comb begin
  if (rst_n) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (nb_write[e] && out_valid[e]) begin
        assert ((desc_count[e] == 2'd1) == ((desc_count[e] | 2'd1) == 2'd1));
      end
    end
  end
end
