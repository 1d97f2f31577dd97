// EVICTIONS WHILE BOTH LOG BANKS ARE BUSY
localparam int LOG_ROOM_SETS   = 8;
localparam int LOG_ROOM_LEAVES = 5;

// White-box view of the sealer's log
function automatic int log_room_active();
  return int'(dut.u_sealer.epoch_q ? dut.u_sealer.log_count1_q : dut.u_sealer.log_count0_q);
endfunction

function automatic int log_room_closed();
  return int'(dut.u_sealer.epoch_q ? dut.u_sealer.log_count0_q : dut.u_sealer.log_count1_q);
endfunction

task automatic test_log_room();
  int leaves [$];
  int lines [$];
  int per_set [int];
  int last_seq [int];
  bit last_write [int];
  int set;
  int line;
  int write_seq;
  int stores;
  int done;
  int moved;
  int still;
  int reached;
  int reached_cycle;
  bit asked;
  logic [31:0] value;
  logic [63:0] major;
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_write(REG_FLASH_TIMEOUT, 32'd3000);

  // Five leaves in each of eight sets of level 0, each leaf under a level-1 block of its own, planted in the coming
  // session so that no write takes the session overflow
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
  core_restart(1, "log room image");
  stores = flash_stores;
  done = 0;
  moved = 0;
  still = 0;
  reached = -1;
  reached_cycle = 0;
  asked = 0;
  write_seq = -1;

  // 70% writes and 30% reads over the lines, never two at once on one line. The log is read to time the traffic:
  // a snapshot command when the active bank holds 340 records, so that the next bank fills during its flush, one
  // write at a time from 500 records, and reads alone once the bank is full, since a write that waits for log room
  // holds back the reads behind it.
  for (int i = 0; i < 3000 && (reached < 0 || i < reached + 40); i++) begin
    while (aw_queue.size() + ar_queue.size() > 1) begin
      @(posedge clk);
      if (completions.size() != done || dram_total_accesses() != moved) begin
        done = completions.size();
        moved = dram_total_accesses();
        still = 0;
      end else begin
        still++;
      end
      if (reached < 0 && !dut.u_sealer.log_ready && dut.u_sealer.other_busy_q && dut.u_walker.state == dut.u_walker.S_WB_INC &&
          dut.u_walker.wb_log && dut.u_walker.log_count >= 3'd2) begin
        reached = i;
        reached_cycle = int'(cycle);
        stores = flash_stores;
        note($sformatf("eviction waits for log room after %0d accesses, %0d of the closed bank's %0d records flushed", i,
                       dut.u_sealer.flush_index_q, log_room_closed()));
      end
      if (still > 5000) begin
        fail($sformatf("log room: no response and no DRAM access for 5000 cycles after %0d accesses", i));
        note($sformatf("log banks active %0d closed %0d with %0d flushed, walker FIFO %0d, walker state %0d",
                       log_room_active(), log_room_closed(), dut.u_sealer.flush_index_q, dut.u_walker.log_count,
                       dut.u_walker.state));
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

  // Every access answered, the snapshot in flight committed, then the full-bank snapshot behind it
  axi_wait(60000, "log room: traffic");
  if (reached < 0) begin
    fail("log room: no eviction met a full log with the closed bank still unflushed");
    return;
  end
  if (flash_stores == stores)
    fail("log room: no commit after the eviction met a full log");
  wait_flash_stores(stores + 2, 100000, "log room: full-bank snapshot");
  note($sformatf("full-bank snapshot committed %0d cycles after the eviction met a full log", int'(cycle) - reached_cycle));
  quiesce("log room: end of traffic");
  snapshot("log room: last snapshot");
  audit_lines("log room");
  audit_tree("log room");
endtask

`MIE_TEST("log_room", test_log_room())
