// FLUSH RETRY AFTER A FAILED WRITE-BACK
// The leaf's flush write-back is answered with SLVERR and does not land. The retried snapshot must write the leaf
// again before its commit, so the record's tree holds and the line reads back after a reset and restore.
task automatic test_flush_retry();
  int leaf;
  int line;
  int stores;
  int lines [$];
  int failed_at;
  logic [31:0] value;
  logic [31:0] bits;
  logic [255:0] old_node;
  bring_up();
  reg_write(REG_FLASH_TIMEOUT, 32'd3000);
  leaf = 32'h1d2b5;
  line = leaf * 8 + 3;
  void'(axi_write(line, random_line(), 4'h1));
  quiesce("flush retry: write to a leaf never written");

  // Node writes are seen at the falling edge after the DRAM model applied them, before their B is due.
  old_node = dram_node(0, leaf);
  failed_at = 0;
  fork
    begin
      int start;
      start = int'(cycle);
      while (failed_at == 0 && int'(cycle) - start < 100000) begin
        @(negedge clk);
        foreach (dram_wlate[i])
          if (failed_at == 0 && dram_wlate[i].addr == node_addr(0, leaf)) begin
            dram_bresps[i].resp = 2'b10;
            dram_set_node(0, leaf, old_node);
            failed_at = int'(cycle);
          end
      end
    end
  join_none
  value = flash_stored_value();
  stores = flash_stores;
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_flash_stores(stores + 1, 100000, "flush retry: commit after the failed flush");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 50000, "flush retry: commit after the failed flush");
  if (failed_at == 0)
    fatal("flush retry: the leaf's write-back never reached the DRAM");
  note($sformatf("leaf %05h write-back answered with SLVERR at cycle %0d", leaf, failed_at));
  if (flash_stored_value() != value + 1)
    fail($sformatf("flush retry: record value %0d, expected %0d", flash_stored_value(), value + 1));
  if (dram_node(0, leaf) == old_node)
    fail($sformatf("flush retry: leaf %05h was not written again after its failed write-back", leaf));
  take_irq(bits);
  if (!bits[IRQ_DRAM] || !bits[IRQ_DONE] || bits[IRQ_FLASH])
    fail($sformatf("flush retry: IRQ_STATUS %02h, expected the DRAM error and done events and no flash error", bits));
  keep_sealed_counters();
  audit_tree("flush retry: record after the retry");

  // The record's tree must hold every line that got OKAY
  core_restart(1, "flush retry: core reset");
  lines.push_back(line);
  read_lines_back(lines, "flush retry: read after restore");
  audit_lines("flush retry");
endtask

`MIE_TEST("flush_retry", test_flush_retry())
