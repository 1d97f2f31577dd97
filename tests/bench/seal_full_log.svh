// BROWNOUT SEAL WITH A FULL ACTIVE BANK
task automatic test_seal_full_log();
  int leaves [$];
  int lines [$];
  int per_set [int];
  int last_seq [int];
  bit last_write [int];
  int set;
  int line;
  int seq;
  int write_seq;
  int stores;
  int reached;
  int start;
  bit asked;
  logic [31:0] value;
  logic [63:0] major;
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_write(REG_FLASH_TIMEOUT, 32'd3000);

  // The forty crowded leaves of log_room, planted in the coming session
  for (int leaf = 4096; leaves.size() < LOG_ROOM_SETS * LOG_ROOM_LEAVES; leaf += 8) begin
    set = cache_set(0, leaf);
    if (set >= LOG_ROOM_SETS || (per_set.exists(set) && per_set[set] == LOG_ROOM_LEAVES))
      continue;
    per_set[set] = per_set.exists(set) ? per_set[set] + 1 : 1;
    leaves.push_back(leaf);
  end
  value = 32'h0000_0300;
  major = {value + 32'd1, 32'd2};
  image_clear();
  dram_mem.delete();
  tree_forget_all();
  foreach (leaves[k]) begin
    image_path(leaves[k], major);
    image_node[node_key(0, leaves[k])] = planted_leaf(major, 8'd3);
    for (int s = 0; s < 8; s++)
      image_line(leaves[k] * 8 + s, random_line());
    lines.push_back(leaves[k] * 8 + (k & 7));
  end
  image_write(32'h60, value);
  keep_sealed_counters();
  core_restart(1, "seal full log image");
  reached = -1;
  asked = 0;
  write_seq = -1;

  // Traffic as in log_room until an eviction meets a full active bank with the closed bank still unflushed
  for (int i = 0; i < 3000 && reached < 0; i++) begin
    start = int'(cycle);
    while (aw_queue.size() + ar_queue.size() > 1) begin
      @(posedge clk);
      if (reached < 0 && !dut.u_sealer.log_ready && dut.u_sealer.other_busy_q && dut.u_walker.state == dut.u_walker.S_WB_INC &&
          dut.u_walker.wb_log && dut.u_walker.log_count >= 3'd2)
        reached = i;
      if (int'(cycle) - start > 20000) begin
        fail($sformatf("seal full log: traffic stopped before the warning, after %0d accesses", i));
        return;
      end
    end

    if (!asked && log_room_active() >= 340) begin
      reg_write(REG_COMMAND, CMD_SNAPSHOT);
      asked = 1;
    end

    line = lines[$urandom_range(lines.size() - 1)];
    if (last_seq.exists(line)) begin
      if (last_write[line] && wr_tab[last_seq[line]].status == TX_PENDING)
        continue;
      if (!last_write[line] && rd_tab[last_seq[line]].status == TX_PENDING)
        continue;
    end
    last_write[line] = ($urandom_range(9) < 7);
    if (dut.u_sealer.other_busy_q && !dut.u_sealer.log_ready)
      last_write[line] = 0;
    if (dut.u_sealer.other_busy_q && log_room_active() >= 500 && write_seq >= 0 && wr_tab[write_seq].status == TX_PENDING)
      last_write[line] = 0;
    if (last_write[line]) begin
      last_seq[line] = axi_write(line, random_line(), 4'($urandom_range(15)));
      write_seq = last_seq[line];
    end else begin
      last_seq[line] = axi_read(line, 4'($urandom_range(15)));
    end
  end
  if (reached < 0) begin
    fail("seal full log: no eviction met a full log with the closed bank still unflushed");
    return;
  end
  note($sformatf("eviction waits for log room after %0d accesses, %0d of the closed bank's %0d records flushed", reached,
                 dut.u_sealer.flush_index_q, log_room_closed()));

  // One more write, accepted before the warning, waits at issue for log room
  line = -1;
  foreach (lines[k])
    if (line < 0 && !(last_seq.exists(lines[k]) && (last_write[lines[k]] ? wr_tab[last_seq[lines[k]]].status
                                                                          : rd_tab[last_seq[lines[k]]].status) == TX_PENDING))
      line = lines[k];
  seq = axi_write(line, random_line(), 4'd0);
  start = int'(cycle);
  while (wr_tab[seq].accept_cycle == 0) begin
    @(posedge clk);
    if (int'(cycle) - start > 2000) begin
      fail("seal full log: last write not accepted");
      return;
    end
  end
  stores = flash_stores;
  brownout_warn = 1'b1;
  note($sformatf("warning raised with the active bank at %0d, the walker's FIFO at %0d", log_room_active(),
                 dut.u_walker.log_count));

  // Every accepted write answered OKAY, the seal committed, no DRAM write after it
  start = int'(cycle);
  while (!axi_quiet() || !dut.u_sealer.sealed) begin
    @(posedge clk);
    if (int'(cycle) - start > 60000) begin
      fail($sformatf("seal full log: not sealed %0d cycles after the warning, %0d B and %0d R due", int'(cycle) - start,
                     b_order.size(), r_order.size()));
      note($sformatf("log banks active %0d closed %0d with %0d flushed, walker FIFO %0d, walker state %0d, sealer state %0d",
                     log_room_active(), log_room_closed(), dut.u_sealer.flush_index_q, dut.u_walker.log_count,
                     dut.u_walker.state, dut.u_sealer.state_q));
      return;
    end
  end
  if (wr_tab[seq].status != TX_OK)
    fail("seal full log: the write accepted before the warning did not get OKAY");
  note($sformatf("sealed %0d cycles after the warning", int'(cycle) - start));
  check_sealed(lines, stores, "seal full log");

  // Every line written before the warning reads back after a restore
  brownout_warn = 1'b0;
  core_restart(1, "seal full log, restore");
  foreach (lines[k])
    void'(axi_read(lines[k], 4'(k)));
  quiesce("seal full log, reads after the restore");
endtask

`MIE_TEST("seal_full_log", test_seal_full_log())
