// SNAPSHOTS AMID NODE CHECKS
// Counts the record tag requests that find a node job in dispatch's small-job slot, so the test can tell whether the
// case was reached at all.
bit          record_tag_watch = 0;
bit          record_tag_feeding = 0;
int          record_tag_crowded = 0;
logic        record_tag_asked = 1'b0;

always @(posedge clk) begin
  if (record_tag_watch && dut.u_sealer.seal_job_valid && !record_tag_asked && dut.u_dispatch.small_valid &&
      dut.u_dispatch.small_node)
    record_tag_crowded++;
  record_tag_asked = dut.u_sealer.seal_job_valid;
end

task automatic test_record_tag_slot();
  int leaves [$];
  int lines [$];
  int set;
  int leaf;
  int stores;
  int start;
  logic [31:0] previous;
  logic [31:0] status;
  logic [31:0] bits;
  string slot;
  bring_up();

  // Forty leaves whose level-0 or level-1 block falls in one cache set, one line each
  set = cache_set(0, random_leaf());
  leaf = random_leaf();
  while (leaves.size() < 40) begin
    if (cache_set(0, leaf) == set || cache_set(1, leaf >> 3) == set)
      leaves.push_back(leaf);
    leaf = (leaf + 1) % 131072;
  end
  foreach (leaves[i])
    lines.push_back(leaves[i] * 8 + i % 8);
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("record tag: writes");
  snapshot("record tag: first snapshot");

  // Reads only, up to four in flight, so that fills and their checks keep the small-job slot busy
  record_tag_feeding = 1;
  record_tag_watch = 1;
  fork
    while (record_tag_feeding) begin
      @(posedge clk);
      if (ar_queue.size() == 0 && !ar_busy && r_order.size() < 4)
        void'(axi_read(lines[$urandom_range(lines.size() - 1)], 4'($urandom_range(15))));
    end
  join_none

  // A snapshot command 3000 cycles after each commit. Nothing is dirty, so each commits at once.
  for (int round = 0; round < 24; round++) begin
    wait_cycles(3000);
    stores = flash_stores;
    previous = flash_stored_value();
    reg_write(REG_COMMAND, CMD_SNAPSHOT);
    start = int'(cycle);
    while (flash_stores == stores && int'(cycle) - start < 20000)
      @(posedge clk);
    if (flash_stores == stores) begin
      record_tag_feeding = 0;
      read_status(status);
      slot = "empty";
      if (dut.u_dispatch.small_valid)
        slot = dut.u_dispatch.small_node ? "a node job" : "the record tag";
      if (dut.u_dispatch.small_valid && dut.u_dispatch.small_started)
        slot = {slot, ", started"};
      fatal($sformatf("record tag: snapshot %0d sent no record within 20000 cycles (STATUS %08h, %0d reads unanswered, small-job slot holds %s, record tag request %0d)",
                      round + 2, status, r_order.size(), slot, dut.u_sealer.seal_job_valid));
      return;
    end
    wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "record tag: snapshot end");
    if (flash_stored_value() != previous + 1 || flash_record[4] != generation)
      fail($sformatf("record tag: snapshot %0d stored value %0d generation %0d, expected %0d and %0d", round + 2,
                     flash_stored_value(), flash_record[4], previous + 1, generation));
    take_irq(bits);
    if (!bits[IRQ_DONE])
      fail($sformatf("record tag: snapshot %0d raised no command done event (IRQ_STATUS %02h)", round + 2, bits));
    keep_sealed_counters();
  end

  // Every read answered and judged
  record_tag_feeding = 0;
  record_tag_watch = 0;
  quiesce("record tag: reads");
  note($sformatf("%0d of 24 record tag requests met a node job in the small-job slot", record_tag_crowded));
  if (record_tag_crowded == 0)
    fail("record tag: no record tag request met a node job in the small-job slot, so the case was not reached");
  audit_lines("record tag");
  audit_tree("record tag");
endtask

`MIE_TEST("record_tag_slot", test_record_tag_slot())
