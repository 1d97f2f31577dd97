// WRITES TO MANY LEAVES WHILE A SNAPSHOT COMMIT WAITS FOR THE FLASH
localparam int SLOW_COMMIT_LEAVES = 540;

task automatic test_slow_commit_log();
  int leaves [$];
  int lines [$];
  int last_seq [int];
  bit last_write [int];
  int line;
  int requests;
  int stores;
  int done;
  int moved;
  int still;
  int start;
  int reached;
  int count;
  logic [31:0] value;
  logic [63:0] major;
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_write(REG_FLASH_TIMEOUT, 32'd20000);

  // Consecutive leaves, planted in the coming session
  for (int k = 0; k < SLOW_COMMIT_LEAVES; k++)
    leaves.push_back(4096 + k);
  value = 32'h0000_0400;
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
  core_restart(1, "slow commit image");

  // Snapshot command whose record write the flash answers late
  flash_late_cycles = 8000;
  flash_plan.push_back(FLASH_LATE);
  requests = flash_write_requests;
  stores = flash_stores;
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  start = int'(cycle);
  while (flash_write_requests == requests) begin
    @(posedge clk);
    if (int'(cycle) - start > 20000) begin
      fail("slow commit: no record write after the snapshot command");
      return;
    end
  end

  // A write to every leaf, then 90% writes and 10% reads over them, never two at once on one line, until the
  // active bank fills while the closed one is flushed
  done = 0;
  moved = 0;
  still = 0;
  reached = -1;
  count = 0;
  for (int i = 0; i < 4000 && reached < 0; i++) begin
    while (aw_queue.size() + ar_queue.size() > 3) begin
      @(posedge clk);
      // Node fills can wait while the record is committed, so the count starts after the answer
      if (completions.size() != done || dram_total_accesses() != moved || flash_answers.size() > 0) begin
        done = completions.size();
        moved = dram_total_accesses();
        still = 0;
      end else begin
        still++;
      end
      if (reached < 0 && !dut.u_sealer.log_ready && dut.u_sealer.other_busy_q) begin
        reached = i;
        note($sformatf("both log banks busy after %0d accesses, %0d of the closed bank's %0d records flushed", i,
                       dut.u_sealer.flush_index_q, log_room_closed()));
      end
      if (still > 5000) begin
        fail($sformatf("slow commit: no response and no DRAM access for 5000 cycles after %0d accesses", i));
        note($sformatf("log banks active %0d closed %0d with %0d flushed, walker FIFO %0d, walker state %0d, %0d commits",
                       log_room_active(), log_room_closed(), dut.u_sealer.flush_index_q, dut.u_walker.log_count,
                       dut.u_walker.state, flash_stores - stores));
        return;
      end
    end

    if (i < SLOW_COMMIT_LEAVES) begin
      line = lines[i];
      last_write[line] = 1;
    end else begin
      line = lines[$urandom_range(lines.size() - 1)];
      if (last_seq.exists(line)) begin
        if (last_write[line] && wr_tab[last_seq[line]].status == TX_PENDING)
          continue;
        if (!last_write[line] && rd_tab[last_seq[line]].status == TX_PENDING)
          continue;
      end
      last_write[line] = ($urandom_range(9) < 9);
    end
    if (i == SLOW_COMMIT_LEAVES - 1 && flash_stores == stores + 1 && flash_answers.size() > 0)
      note("slow commit: every leaf written before the late answer");
    if (last_write[line])
      last_seq[line] = axi_write(line, random_line(), 4'($urandom_range(15)));
    else
      last_seq[line] = axi_read(line, 4'($urandom_range(15)));
    count++;
  end

  // Every access answered and the full-bank snapshot committed. The bank behind it is full again, and its flush
  // would outlast the run, so lines are read back during it.
  if (reached < 0) begin
    fail($sformatf("slow commit: both log banks were never busy in %0d accesses", count));
    return;
  end
  axi_wait(40000, "slow commit: traffic");
  wait_flash_stores(stores + 2, 40000, "slow commit: full-bank snapshot");
  note($sformatf("full-bank snapshot committed with the active bank at %0d", log_room_active()));
  for (int k = 0; k < SLOW_COMMIT_LEAVES; k += 10)
    void'(axi_read(lines[k], 4'(k)));
  axi_wait(40000, "slow commit: reads back");
endtask

`MIE_TEST("slow_commit_log", test_slow_commit_log())
