// TWO BLOCKS ON THEIR LAST MAJORS
function automatic string node_name(input logic [19:0] node);
  return $sformatf("%0d/%0d", node[19:17], node[16:0]);
endfunction

task automatic test_last_majors();
  int leaves [$];
  int first_leaf;
  int second_leaf;
  int clean_leaf;
  int first_line;
  int second_line;
  int clean_line;
  int seq;
  logic [31:0] value;
  logic [63:0] top;
  logic [127:0] block;
  logic [19:0] first_node;
  logic [19:0] second_node;
  logic [19:0] held [2];
  logic [511:0] data;
  logic [63:0] tag;
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_write(REG_FLASH_TIMEOUT, 32'd3000);

  // Session S = value + 1. Block A (level 2 above the first leaf) sits at 2^32 - 4 majors of the session and
  // block C (level 1 above the second leaf) at 2^32 - 2. The clean leaf shares no block below level 4 with either.
  value = 32'h0000_0200;
  top = {value + 32'd1, 32'h0};
  first_leaf = 9000;
  second_leaf = 21000;
  clean_leaf = 40000;
  leaves = '{first_leaf, second_leaf, clean_leaf};
  first_node = {3'd2, 17'(first_leaf >> 6)};
  second_node = {3'd1, 17'(second_leaf >> 3)};
  foreach (leaves[k])
    for (int j = k + 1; j < leaves.size(); j++)
      if (cache_set(0, leaves[k]) == cache_set(0, leaves[j]) || cache_set(1, leaves[k] >> 3) == cache_set(1, leaves[j] >> 3) ||
          cache_set(0, leaves[k]) == cache_set(1, leaves[j] >> 3) || cache_set(1, leaves[k] >> 3) == cache_set(0, leaves[j]) ||
          (leaves[k] >> 9) == (leaves[j] >> 9))
        fatal("last majors: planted leaves or their parents share a cache set or a level-3 block");
  image_clear();
  dram_mem.delete();
  tree_forget_all();
  foreach (leaves[k]) begin
    image_path(leaves[k], top | 64'd1);
    image_node[node_key(0, leaves[k])] = planted_leaf(top | 64'(7 + k), 8'd3);
    for (int s = 0; s < 8; s++)
      image_line(leaves[k] * 8 + s, random_line());
  end
  block = image_get(2, first_leaf >> 6);
  block[63:0] = top | 64'hFFFF_FFFC;
  image_node[node_key(2, first_leaf >> 6)] = block;
  block = image_get(1, second_leaf >> 3);
  block[63:0] = top | 64'hFFFF_FFFE;
  image_node[node_key(1, second_leaf >> 3)] = block;
  image_write(32'h80, value);
  keep_sealed_counters();
  core_restart(1, "last majors image");
  if (session != value + 1)
    fatal($sformatf("last majors: session %0d after restore, expected %0d", session, value + 1));

  // A is found as its fill installs it, then C
  first_line = first_leaf * 8 + 1;
  second_line = second_leaf * 8 + 4;
  clean_line = clean_leaf * 8 + 5;
  void'(axi_write_raw(32'(first_line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h1, 0, 0, 0, EXP_ERR));
  quiesce("last majors: write that installs block A");
  void'(axi_write_raw(32'(second_line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h2, 0, 0, 0, EXP_ERR));
  quiesce("last majors: write that installs block C");

  // White-box read of the walker's list, to show that the writes below meet both entries held
  held[0] = dut.u_walker.last_node0;
  held[1] = dut.u_walker.last_node1;
  if (!dut.u_walker.last_valid[0] || !dut.u_walker.last_valid[1] || dut.u_walker.last_all)
    fail($sformatf("last majors: walker list valid %b%b, all %b, expected two entries and no overflow",
                   dut.u_walker.last_valid[1], dut.u_walker.last_valid[0], dut.u_walker.last_all));
  if (held[0] != first_node || held[1] != second_node)
    fail($sformatf("last majors: walker list holds %s and %s, expected %s and %s", node_name(held[0]),
                   node_name(held[1]), node_name(first_node), node_name(second_node)));
  note($sformatf("walker list holds %s and %s", node_name(held[0]), node_name(held[1])));

  // Under A and C refused, under the clean leaf taken
  first_line = first_leaf * 8 + 6;
  data = dram_line(first_line);
  tag = dram_tag(first_line);
  seq = axi_write_raw(32'(first_line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h3, 0, 0, 0, EXP_ERR);
  void'(axi_write_raw(32'(second_line + 1) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h4, 0, 0, 0, EXP_ERR));
  void'(axi_write_raw(32'(clean_line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h5, 0, 0, 0, EXP_OK));
  void'(axi_read(first_line, 4'h6));
  void'(axi_read(clean_line, 4'h7));
  quiesce("last majors: writes with A and C held");
  if (wr_tab[seq].status == TX_OK)
    fail($sformatf("last majors: write to line %0d under the first block found was accepted", first_line));
  if (dram_line(first_line) != data || dram_tag(first_line) != tag)
    fail($sformatf("last majors: line %0d under the first block found changed in DRAM", first_line));
  audit_lines("last majors");
endtask

`MIE_TEST("last_majors", test_last_majors())
