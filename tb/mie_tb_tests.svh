// TEST HELPERS

localparam real CORE_RESET_MIN_NS   = 100.0;
localparam real FABRIC_RESET_MIN_NS = 100.0;

logic [127:0] sealed_leaf_block [int];
int           verdict_max = 0;

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

// Waits until the DRAM port has been still for quiet_cycles, so background re-signs and write-backs are done.
task automatic wait_dram_quiet(input int quiet_cycles, input int timeout_cycles, input string what);
  int start;
  int seen;
  int still;
  start = int'(cycle);
  seen = dram_total_accesses();
  still = 0;
  while (still < quiet_cycles) begin
    @(posedge clk);
    if (dram_total_accesses() != seen || !dram_idle()) begin
      seen = dram_total_accesses();
      still = 0;
    end else begin
      still++;
    end
    if (int'(cycle) - start > timeout_cycles) begin
      fatal($sformatf("%s: DRAM port still busy after %0d cycles", what, timeout_cycles));
      return;
    end
  end
endtask

// Waits for the crossbar traffic, then for the background work behind it, and judges every read.
// Callers queue the wait for one process, so the build keeps a single copy of it.
string quiesce_requests [$];
int    quiesce_issued = 0;
int    quiesce_served = 0;

task automatic quiesce(input string what);
  quiesce_issued++;
  quiesce_requests.push_back(what);
  // One trigger for every call site, as in ahb_call
  wait (quiesce_served == quiesce_issued);
endtask

initial begin
  string what;
  forever begin
    wait (quiesce_requests.size() > 0);
    what = quiesce_requests.pop_front();
    axi_wait(200000, what);
    wait_dram_quiet(300, 200000, what);
    check_reads();
    if (reads_to_check.size() != 0)
      fail($sformatf("%s: %0d reads could not be judged", what, reads_to_check.size()));
    quiesce_served++;
  end
end

function automatic void keep_sealed_counters();
  sealed_leaf_block = leaf_block;
endfunction

task automatic expect_irq(input int bit_index, input bit expected, input string what);
  logic [31:0] bits;
  take_irq(bits);
  if (bits[bit_index] != expected)
    fail($sformatf("%s: IRQ_STATUS %02h, bit %0d expected %b", what, bits, bit_index, expected));
endtask

// A command snapshot with a good flash: one more record, value + 1, same generation.
task automatic snapshot(input string what);
  int stores;
  int start;
  logic [31:0] previous;
  logic [31:0] bits;
  stores = flash_stores;
  previous = flash_stored_value();
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  start = int'(cycle);
  while (flash_stores == stores) begin
    @(posedge clk);
    if (int'(cycle) - start > 200000) begin
      fatal($sformatf("%s: no record reached the flash within 200000 cycles of the snapshot command", what));
      return;
    end
  end
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 50000, what);
  if (flash_stored_value() != previous + 1 || flash_record[4] != generation)
    fail($sformatf("%s: record value %0d generation %0d, expected %0d and %0d", what, flash_stored_value(), flash_record[4], previous + 1, generation));
  take_irq(bits);
  if (!bits[IRQ_DONE])
    fail($sformatf("%s: command done event not set (IRQ_STATUS %02h)", what, bits));
  keep_sealed_counters();
endtask

task automatic wait_flash_stores(input int count, input int timeout_cycles, input string what);
  int start;
  start = int'(cycle);
  while (flash_stores < count) begin
    @(posedge clk);
    if (int'(cycle) - start > timeout_cycles) begin
      fatal($sformatf("%s: flash holds %0d stores, expected %0d, after %0d cycles", what, flash_stores, count, timeout_cycles));
      return;
    end
  end
endtask

// Core reset alone at its minimum length, then interrupts, key and bases.
task automatic core_reset_only(input string what);
  rst_n = 1'b0;
  axi_abort();
  #(CORE_RESET_MIN_NS);
  rst_n = 1'b1;
  root_valid_expected = 0;
  writes_closed_expected = 0;
  #(CORE_RESET_MIN_NS);
  repeat (2) @(posedge hclk);
  reg_expect(REG_STATUS, 32'h0, $sformatf("%s: STATUS after core reset", what));
  reg_write(REG_IRQ_ENABLE, 32'h3f);
  load_key(bench_key);
  set_bases();
endtask

task automatic core_restart(input bit expect_good, input string what);
  core_reset_only(what);
  restore_tree(expect_good);
  if (expect_good)
    leaf_block = sealed_leaf_block;
endtask

// MONOTONIC is 0 after a core reset, so the first format over a good record is refused by the flash.
// The sealer then times out, reads the record back and takes its value, and a second format goes through.
task automatic format_over_record(input string what);
  logic [31:0] bits;
  reg_write(REG_FLASH_TIMEOUT, 32'd2000);
  reg_write(REG_COMMAND, CMD_FORMAT);
  wait_cycles(20);
  wait_command_idle(50000, what);
  reg_expect(REG_STATUS, 32'h1 << ST_KEY_READY, what);
  reg_expect(REG_MONOTONIC, flash_stored_value(), what);
  take_irq(bits);
  if (!bits[IRQ_FLASH])
    fail($sformatf("%s: refused commit raised no flash error (IRQ_STATUS %02h)", what, bits));
  format_tree();
endtask

task automatic read_lines_back(input int lines [$], input string what);
  foreach (lines[i])
    void'(axi_read(lines[i], 4'(i)));
  quiesce(what);
endtask

// Queues a read once a write's AW is taken, so the read is accepted after it as soon as the slave allows.
task automatic read_after_accept(input int wseq, input int line, input logic [3:0] id, output int rseq);
  int start;
  start = int'(cycle);
  while (wr_tab[wseq].accept_cycle == 0 && int'(cycle) - start < 2000)
    @(posedge clk);
  rseq = axi_read(line, id);
endtask

// -1: after the second AW is taken; 3 and 4 land the read between the writes, 5 right after the second
int ww_read_delays [4] = '{-1, 3, 4, 5};

// Back-to-back write, write, read; the read's data is judged by the scoreboard.
task automatic write_write_read(input int line_1, input int line_2, input int read_delay, input string what);
  int w1;
  int w2;
  int r;
  w1 = axi_write(line_1, random_line(), 4'h1);
  w2 = axi_write(line_2, random_line(), 4'h2);
  if (read_delay < 0)
    read_after_accept(w2, line_1, 4'h3, r);
  else
    r = axi_read_raw(32'(line_1) << 6, 8'd3, 3'd4, 2'b01, 4'h3, read_delay, EXP_AUTO);
  quiesce(what);
  note($sformatf("%s: accepted at %0d, %0d, read at %0d", what, wr_tab[w1].accept_cycle, wr_tab[w2].accept_cycle,
                 rd_tab[r].accept_cycle));
  if (read_delay < 0 && rd_tab[r].accept_cycle <= wr_tab[w2].accept_cycle)
    fail($sformatf("%s: read accepted before the second write", what));
endtask

function automatic int random_leaf();
  return int'($urandom_range(131071));
endfunction

// WORKLOAD
task automatic test_workload();
  int lines [$];
  int leaf;
  int first;
  int window_start;
  int window_lines;
  int overflows;
  int requests;
  int fetches;
  real per_line;
  bring_up();

  // The figure is defined on counter hits, so the 64 lines sit under one level-1 block. Its eight leaves then fall in
  // eight different sets, and no set has to hold three blocks of their paths. Random leaves do that about one draw in
  // eight, and the misses that follow double the time a line takes.
  leaf = (random_leaf() >> 3) << 3;
  for (int b = 0; b < 8; b++)
    for (int s = 0; s < 8; s++)
      lines.push_back((leaf + b) * 8 + s);

  // Warm the counters
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("workload warm-up");
  read_lines_back(lines, "workload warm-up reads");

  // Steady state on counter hits
  overflows = leaf_overflows;
  requests = flash_write_requests;
  fetches = dram_reads[KIND_NODE];
  first = completions.size();
  for (int i = 0; i < 240; i++) begin
    if ($urandom_range(1) == 1)
      void'(axi_write(lines[$urandom_range(lines.size() - 1)], random_line(), 4'($urandom_range(15))));
    else
      void'(axi_read(lines[$urandom_range(lines.size() - 1)], 4'($urandom_range(15))));
  end
  axi_wait(100000, "workload steady state");

  window_start = completions[first + 40];
  window_lines = 160;
  per_line = real'(completions[first + 40 + window_lines] - window_start) / real'(window_lines);
  if (leaf_overflows != overflows)
    fail("workload: a minor wrapped inside the measuring window");
  if (flash_write_requests != requests)
    fail("workload: a snapshot ran inside the measuring window");
  if (dram_reads[KIND_NODE] != fetches)
    fail($sformatf("workload: %0d node fetches in the steady state, which should be all counter hits",
                   dram_reads[KIND_NODE] - fetches));
  note($sformatf("%0d lines in %0d cycles", window_lines, completions[first + 40 + window_lines] - window_start));
  $display("FIGURE cycles_per_line %0.2f", per_line);

  quiesce("workload end");
  audit_lines("workload");
  snapshot("workload snapshot");
  audit_tree("workload");
endtask

// LATENCY
task automatic measure_write(input int line, input int aw_delay, input int w_delay, input int beat_gap, input string what);
  int seq;
  int count;
  int verdict;
  count = tag_write_count.exists(line) ? tag_write_count[line] : 0;
  seq = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h3, aw_delay, w_delay, beat_gap, EXP_OK);
  quiesce(what);
  if (!tag_write_count.exists(line) || tag_write_count[line] != count + 1) begin
    fail($sformatf("%s: expected one tag write for line %0d", what, line));
    return;
  end
  verdict = tag_beat_cycle[line] - wr_tab[seq].last_beat_cycle;
  note($sformatf("%s: verdict %0d cycles after the last W beat", what, verdict));
  if (verdict > 59)
    fail($sformatf("%s: write verdict %0d cycles after the last beat, limit 59", what, verdict));
  if (verdict > verdict_max)
    verdict_max = verdict;
endtask

task automatic measure_read(input int line, input string what);
  int seq;
  int verdict;
  int data_done;
  seq = axi_read(line, 4'h5);
  quiesce(what);
  if (!last_line_beat_cycle.exists(line)) begin
    fail($sformatf("%s: no DRAM read of line %0d", what, line));
    return;
  end
  data_done = last_line_beat_cycle[line];
  if (last_tag_beat_cycle.exists(line >> 1) && last_tag_beat_cycle[line >> 1] > data_done)
    data_done = last_tag_beat_cycle[line >> 1];
  verdict = rd_tab[seq].last_beat_cycle - data_done;
  note($sformatf("%s: verdict %0d cycles after the last DRAM beat", what, verdict));
  if (verdict > 59)
    fail($sformatf("%s: read verdict %0d cycles after the last DRAM beat, limit 59", what, verdict));
  if (verdict > verdict_max)
    verdict_max = verdict;
endtask

task automatic test_latency();
  int line;
  bring_up();
  line = 777 * 8 + 2;
  void'(axi_write(line, random_line(), 4'h1));
  quiesce("latency warm-up");

  measure_write(line, 0, 3, 0, "write, AW before W");
  measure_write(line, 0, 0, 0, "write, AW with W");
  measure_write(line, 3, 0, 0, "write, AW after W");
  measure_write(line, 0, 0, 2, "write, gaps between W beats");
  dram_beat_gap = 0;
  measure_read(line, "read, DRAM beats back to back");
  dram_beat_gap = 3;
  measure_read(line, "read, gaps between DRAM beats");
  dram_beat_gap = 0;
  dram_read_latency = 40;
  measure_read(line, "read, slow DRAM");
  dram_read_latency = 12;
  $display("FIGURE verdict_cycles %0d", verdict_max);
  audit_lines("latency");

  // M7: reordering DRAM; the read of a line must wait for the write's B
  line = 2;
  void'(axi_write(line, random_line(), 4'h1));
  quiesce("M7 warm-up");
  dram_reorder = 1;
  begin
    int w;
    int r;
    int faults;
    int reads;
    faults = dram_order_faults;
    reads = dram_line_reads.exists(line) ? dram_line_reads[line] : 0;
    w = axi_write(line, random_line(), 4'h2);
    read_after_accept(w, line, 4'h3, r);
    rd_tab[r].expect_resp = EXP_OK;
    quiesce("M7 write then read with reads passing writes");
    note($sformatf("M7: %0d DRAM reads of line %0d", (dram_line_reads.exists(line) ? dram_line_reads[line] : 0) - reads, line));
    if (dram_order_faults != faults)
      fail("M7: the DRAM master issued a command over an outstanding write");
  end
  dram_reorder = 0;
  audit_lines("M7");
endtask

// COUNTERS
localparam int SWEEP_PERIOD = 550;
localparam int SWEEP_LEAD   = 30;
localparam int SWEEP_STEPS  = 24;

task automatic test_counters();
  int block_a;
  int block_x;
  int lines [$];
  int seq;
  int line;
  logic [63:0] strobes;
  int accesses;
  logic [31:0] bits;
  bring_up();
  block_a = 40;
  block_x = 9000;
  for (int s = 0; s < 8; s++) begin
    lines.push_back(block_a * 8 + s);
    lines.push_back(block_x * 8 + s);
  end
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("counters warm-up");

  // A, X, A at spacings 1 to 4, X a read and then a write
  for (int spacing = 1; spacing <= 4; spacing++) begin
    void'(axi_write_raw(32'(block_a * 8) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h1, 0, 0, 0, EXP_AUTO));
    void'(axi_read_raw(32'(block_x * 8 + 1) << 6, 8'd3, 3'd4, 2'b01, 4'h2, spacing, EXP_AUTO));
    void'(axi_write_raw(32'(block_a * 8 + 1) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h3, 2 * spacing, 2 * spacing, 0, EXP_AUTO));
    quiesce($sformatf("A, read X, A at spacing %0d", spacing));
    void'(axi_write_raw(32'(block_a * 8) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h1, 0, 0, 0, EXP_AUTO));
    void'(axi_write_raw(32'(block_x * 8 + 2) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h2, spacing, spacing, 0, EXP_AUTO));
    void'(axi_write_raw(32'(block_a * 8) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h3, 2 * spacing, 2 * spacing, 0, EXP_AUTO));
    quiesce($sformatf("A, write X, A at spacing %0d", spacing));
  end
  read_lines_back(lines, "counters after A-X-A");

  // M1: write A, write B of the same block, read A; M2: write A twice, read A
  foreach (ww_read_delays[i]) begin
    int d;
    d = ww_read_delays[i];
    write_write_read(block_a * 8 + 2, block_a * 8 + 3, d, $sformatf("M1 write A, write B, read A (read delay %0d)", d));
    write_write_read(block_a * 8 + 4, block_a * 8 + 4, d, $sformatf("M2 write A, write A, read A (read delay %0d)", d));
  end
  audit_lines("M1 and M2");

  // Runs of one block and of one line
  for (int s = 0; s < 8; s++)
    void'(axi_write(block_a * 8 + s, random_line(), 4'(s)));
  for (int i = 0; i < 16; i++)
    void'(axi_write(block_x * 8 + 5, random_line(), 4'(i)));
  quiesce("counters runs");
  read_lines_back(lines, "counters after runs");
  audit_lines("counters after runs");

  // Partial strobes on each beat change nothing
  line = block_a * 8 + 6;
  for (int beat = 0; beat < 4; beat++) begin
    strobes = '1;
    strobes[16 * beat + beat * 3] = 1'b0;
    seq = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), strobes, 4'h9, 0, 0, 0, EXP_AUTO);
    quiesce($sformatf("partial strobe on beat %0d", beat));
    void'(axi_read(line, 4'ha));
    quiesce($sformatf("read after partial strobe on beat %0d", beat));
  end
  audit_lines("counters after partial writes");

  // Refused shapes never reach the DRAM
  accesses = dram_total_accesses();
  void'(axi_write_raw(32'(line) << 6, 8'd1, 3'd4, 2'b01, random_line(), '1, 4'h1, 0, 0, 0, EXP_ERR));
  void'(axi_write_raw(32'(line) << 6, 8'd3, 3'd3, 2'b01, random_line(), '1, 4'h2, 0, 0, 0, EXP_ERR));
  void'(axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b00, random_line(), '1, 4'h3, 0, 0, 0, EXP_ERR));
  void'(axi_write_raw((32'(line) << 6) + 32'h20, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h4, 0, 0, 0, EXP_ERR));
  void'(axi_write_raw(32'h0400_0000 | (32'(line) << 6), 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h5, 0, 0, 0, EXP_ERR));
  void'(axi_read_raw(32'(line) << 6, 8'd0, 3'd4, 2'b01, 4'h6, 0, EXP_ERR));
  void'(axi_read_raw(32'(line) << 6, 8'd7, 3'd4, 2'b01, 4'h7, 0, EXP_ERR));
  void'(axi_read_raw(32'h8000_0000 | (32'(line) << 6), 8'd3, 3'd4, 2'b01, 4'h8, 0, EXP_ERR));
  quiesce("refused shapes");
  if (dram_total_accesses() != accesses)
    fail("refused shapes: a refused transfer reached the DRAM");

  // DRAM write errors: B is OKAY, the error event is raised and the line fails until rewritten
  expect_irq(IRQ_DRAM, 0, "before DRAM errors");
  line = block_x * 8 + 3;
  dram_fail_line_writes = 1;
  seq = axi_write(line, random_line(), 4'h1);
  quiesce("DRAM error on a line write");
  expect_irq(IRQ_DRAM, 1, "DRAM error on a line write");
  line_bad[line] = 1;
  void'(axi_read(line, 4'h2));
  quiesce("read after a failed line write");
  void'(axi_write(line, random_line(), 4'h3));
  void'(axi_read(line, 4'h4));
  quiesce("rewrite after a failed line write");

  line = block_x * 8 + 4;
  dram_fail_tag_writes = 1;
  seq = axi_write(line, random_line(), 4'h5);
  quiesce("DRAM error on a tag write");
  expect_irq(IRQ_DRAM, 1, "DRAM error on a tag write");
  line_bad[line] = 1;
  void'(axi_read(line, 4'h6));
  quiesce("read after a failed tag write");
  void'(axi_write(line, random_line(), 4'h7));
  void'(axi_read(line, 4'h8));
  quiesce("rewrite after a failed tag write");

  // Timed snapshots against writes to one block, one cycle slower: each flush of the block meets the write one cycle
  // later. A second write in mid-period leaves the block dirty for every tick.
  line = 12345 * 8 + 2;
  void'(axi_write(line, random_line(), 4'h1));
  quiesce("before the write and flush sweep");
  snapshot("before the write and flush sweep");
  reg_write(REG_SNAP_INTERVAL, 32'(SWEEP_PERIOD));
  wait_cycles(SWEEP_PERIOD - SWEEP_LEAD);
  for (int k = 0; k < SWEEP_STEPS; k++) begin
    void'(axi_write(line, random_line(), 4'(k)));
    void'(axi_read_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, 4'(k), 100, EXP_AUTO));
    wait_cycles(SWEEP_PERIOD / 2);
    void'(axi_write(line ^ 1, random_line(), 4'(k)));
    wait_cycles(SWEEP_PERIOD + 1 - SWEEP_PERIOD / 2);
  end
  reg_write(REG_SNAP_INTERVAL, 32'd0);
  quiesce("write and flush sweep");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "write and flush sweep");
  keep_sealed_counters();
  audit_lines("write and flush sweep");
  audit_tree("write and flush sweep");
  take_irq(bits);
  audit_lines("counters end");
  snapshot("counters snapshot");
  audit_tree("counters");
endtask

// TREE
// Node cache set of a block, from the specification's hash
function automatic int cache_set(input int level, input int index);
  logic [16:0] i;
  logic [6:0] h;
  i = 17'(index);
  if (level <= 1) begin
    h = i[6:0] ^ i[13:7] ^ 7'(i[16:14]);
    return int'(h ^ ((level == 1) ? 7'h5a : 7'h00));
  end
  return -1;
endfunction

// Line 0' is the first line of leaf 1664 and line 2' a line of leaf 654
int m4_leaves [2] = '{1664, 654};

task automatic test_tree();
  int lines [$];
  int line;
  int leaf;
  int stores;
  int resign_leaf;
  int wrap_leaf;
  int parent_leaf;
  logic [127:0] block;
  logic [511:0] data;
  logic [63:0] major;
  logic [31:0] image_value;
  bring_up();

  // Cold start: never-written lines read as zeros with no DRAM access
  dram_clear_counts();
  for (int i = 0; i < 6; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  read_lines_back(lines, "cold reads");
  if (dram_total_accesses() != 0)
    fail($sformatf("cold reads: %0d DRAM accesses for lines never written", dram_total_accesses()));

  // First write of a block, then its never-written siblings read as zeros
  line = 5000 * 8 + 3;
  void'(axi_write(line, random_line(), 4'h1));
  quiesce("first write of a block");
  lines.delete();
  for (int s = 0; s < 8; s++)
    lines.push_back(5000 * 8 + s);
  read_lines_back(lines, "siblings after the first write");
  audit_lines("first write");

  // Minor wrap of a block whose siblings were never written
  line = 6100 * 8 + 0;
  for (int i = 0; i < 256; i++)
    void'(axi_write(line, random_line(), 4'(i)));
  quiesce("256 writes to one line");
  if (leaf_block[6100][64 +: 8] != 8'd1)
    fail("tree: bench model did not wrap");
  lines.delete();
  for (int s = 0; s < 8; s++)
    lines.push_back(6100 * 8 + s);
  read_lines_back(lines, "siblings after the wrap");
  audit_lines("minor wrap");

  // Writes spread over the whole memory pin sets and cascade evictions
  reg_write(REG_SNAP_INTERVAL, 32'h0);
  stores = flash_stores;
  lines.delete();
  for (int i = 0; i < 24; i++) begin
    line = int'($urandom_range(LINE_COUNT - 1));
    lines.push_back(line);
    void'(axi_write(line, random_line(), 4'(i)));
  end
  quiesce("spread writes");
  read_lines_back(lines, "spread reads");
  note($sformatf("%0d snapshots started by a full log bank during the spread writes", flash_stores - stores));
  audit_lines("spread writes");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 200000, "full-bank snapshot");
  snapshot("tree snapshot");
  audit_tree("tree after spread writes");

  // Preloaded image: parent minor at 255, and a leaf minor at 255 with data in every line
  image_clear();
  dram_mem.delete();
  tree_forget_all();
  // Just below 2^20, so that MONOTONIC crosses bit 20 at the restore's commit
  image_value = 32'h000F_FFFF;
  major = {image_value + 32'd1, 32'd7};
  parent_leaf = 3 * 8 + 2;
  resign_leaf = 20000;
  wrap_leaf = 20001;
  for (int s = 0; s < 8; s++) begin
    leaf = (parent_leaf & ~7) + s;
    image_path(leaf, major);
    block = '0;
    block[63:0] = major;
    for (int m = 0; m < 8; m++)
      block[64 + 8*m +: 8] = 8'(10 + m);
    image_node[node_key(0, leaf)] = block;
    for (int m = 0; m < 8; m++)
      image_line(leaf * 8 + m, random_line());
  end
  block = image_get(1, parent_leaf >> 3);
  block[63:0] = major;
  for (int s = 0; s < 8; s++)
    block[64 + 8*s +: 8] = (s == (parent_leaf & 7)) ? 8'd255 : 8'd200;
  image_node[node_key(1, parent_leaf >> 3)] = block;

  for (int k = 0; k < 2; k++) begin
    leaf = (k == 0) ? resign_leaf : wrap_leaf;
    image_path(leaf, major);
    block = '0;
    block[63:0] = major;
    block[64 +: 8] = 8'd255;
    for (int s = 1; s < 8; s++)
      block[64 + 8*s +: 8] = (leaf == resign_leaf) ? 8'(s * 30) : 8'd0;
    image_node[node_key(0, leaf)] = block;
    for (int s = 0; s < 8; s++)
      image_line(leaf * 8 + s, (leaf == resign_leaf) ? random_line() : 512'h0);
  end
  // M4 leaves, filled in only after the restore empties the cache
  foreach (m4_leaves[k]) begin
    leaf = m4_leaves[k];
    image_path(leaf, major);
    block = '0;
    block[63:0] = major;
    for (int m = 0; m < 8; m++)
      block[64 + 8*m +: 8] = 8'(1 + m);
    image_node[node_key(0, leaf)] = block;
    for (int m = 0; m < 8; m++)
      image_line(leaf * 8 + m, random_line());
  end
  image_write(image_value - 5, image_value);
  keep_sealed_counters();
  core_restart(1, "tree image");

  // M4: leaf 2' and its level-1 parent hash to the set of the level-1 parent of line 0' (set 11). On the empty cache,
  // read line 0', then write line 2': the fill of leaf 2' finds both ways taken and must not evict its own parent.
  begin
    int line_0;
    int line_2;
    int fetches;
    line_0 = m4_leaves[0] * 8;
    line_2 = m4_leaves[1] * 8 + 2;
    if (cache_set(1, m4_leaves[0] >> 3) != cache_set(0, m4_leaves[1]) ||
        cache_set(1, m4_leaves[1] >> 3) != cache_set(0, m4_leaves[1]) || cache_set(0, m4_leaves[0]) == cache_set(0, m4_leaves[1]))
      fatal("M4: leaves do not hash as the case needs");
    void'(axi_read(line_0, 4'h3));
    quiesce("M4 read line 0'");
    void'(axi_write(line_2, random_line(), 4'h4));
    quiesce("M4 write line 2'");
    // Set 11 now holds leaf 2' and its parent, so line 0' needs its level-1 block and leaf again
    fetches = dram_reads[KIND_NODE];
    void'(axi_read(line_0, 4'h5));
    quiesce("M4 read line 0' again");
    if (dram_reads[KIND_NODE] - fetches < 2)
      fail($sformatf("M4: line 0' read again with %0d node fetches, expected its level-1 block and leaf",
                     dram_reads[KIND_NODE] - fetches));
    void'(axi_read(line_2, 4'h6));
    quiesce("M4 read line 2'");
    audit_lines("M4");
  end

  // Leaf wrap: re-sign seven lines while their reads arrive; one sibling is tampered and must stay bad
  data = dram_line(resign_leaf * 8 + 6);
  data[0] = ~data[0];
  dram_set_line(resign_leaf * 8 + 6, data);
  line_bad[resign_leaf * 8 + 6] = 1;
  void'(axi_write(resign_leaf * 8, random_line(), 4'h1));
  for (int s = 1; s < 8; s++)
    void'(axi_read(resign_leaf * 8 + s, 4'(s)));
  void'(axi_write(resign_leaf * 8 + 3, random_line(), 4'h9));
  for (int s = 1; s < 8; s++)
    void'(axi_read(resign_leaf * 8 + s, 4'(s + 8)));
  quiesce("re-sign with reads of the block");
  expect_irq(IRQ_INTEGRITY, 1, "tampered sibling at re-sign");

  // Leaf wrap with zero siblings
  void'(axi_write(wrap_leaf * 8, random_line(), 4'h2));
  quiesce("wrap with zero siblings");
  lines.delete();
  for (int s = 0; s < 8; s++)
    lines.push_back(wrap_leaf * 8 + s);
  read_lines_back(lines, "zero siblings after the wrap");

  // Parent wrap: the flush writes the leaf back and wraps its minor in the parent
  void'(axi_write(parent_leaf * 8 + 1, random_line(), 4'h3));
  quiesce("write under a parent minor of 255");
  snapshot("parent wrap snapshot");
  lines.delete();
  for (int s = 0; s < 8; s++)
    lines.push_back(((parent_leaf & ~7) + s) * 8 + 1);
  read_lines_back(lines, "siblings after the parent wrap");
  audit_lines("tree image");
  snapshot("tree image snapshot");
  audit_tree("tree image");

endtask

// TAMPER AND REPLAY
task automatic tamper_read(input int line, input int expected_index, input string what);
  logic [31:0] count_before;
  logic [31:0] count_after;
  reg_read(REG_ERROR_COUNT, count_before);
  void'(axi_read(line, 4'hc));
  quiesce(what);
  reg_read(REG_ERROR_COUNT, count_after);
  if (count_after != count_before + 1)
    fail($sformatf("%s: ERROR_COUNT went from %0d to %0d", what, count_before, count_after));
  reg_expect(REG_ERROR_INDEX, 32'(expected_index), what);
  expect_irq(IRQ_INTEGRITY, 1, what);
endtask

task automatic test_tamper();
  int lines [$];
  int leaf_t;
  int leaf_u;
  int leaf_w;
  int line;
  logic [511:0] old_data;
  logic [63:0] old_tag;
  logic [255:0] old_node;
  logic [255:0] node;
  bring_up();
  leaf_t = 1234;
  leaf_u = 100000;
  leaf_w = 1235;
  for (int s = 0; s < 8; s++) begin
    lines.push_back(leaf_t * 8 + s);
    lines.push_back(leaf_u * 8 + s);
    lines.push_back(leaf_w * 8 + s);
  end
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("tamper setup");
  void'(axi_read(leaf_t * 8 + 5, 4'h1));
  quiesce("tamper setup read");

  // Line data and line tag
  line = leaf_t * 8;
  old_data = dram_line(line);
  old_data[77] = ~old_data[77];
  dram_set_line(line, old_data);
  line_bad[line] = 1;
  tamper_read(line, line, "flipped data bit");
  void'(axi_write(line, random_line(), 4'h2));
  void'(axi_read(line, 4'h3));
  quiesce("rewrite after flipped data");

  line = leaf_t * 8 + 1;
  dram_set_tag(line, dram_tag(line) ^ 64'h0000_0100_0000_0000);
  line_bad[line] = 1;
  tamper_read(line, line, "flipped tag bit");

  // Replay of an older copy of a line with its tag
  line = leaf_t * 8 + 2;
  old_data = dram_line(line);
  old_tag = dram_tag(line);
  void'(axi_write(line, random_line(), 4'h4));
  quiesce("write before line replay");
  dram_set_line(line, old_data);
  dram_set_tag(line, old_tag);
  line_bad[line] = 1;
  tamper_read(line, line, "replayed line");

  // Nodes: seal, save the leaf, write again, seal, then restart so that every node is fetched
  snapshot("tamper first seal");
  old_node = dram_node(0, leaf_w);
  void'(axi_write(leaf_w * 8 + 4, random_line(), 4'h5));
  quiesce("write before node replay");
  snapshot("tamper second seal");
  audit_tree("tamper before restart");
  for (int s = 0; s < 8; s++) begin
    line_settle(leaf_t * 8 + s);
    line_settle(leaf_u * 8 + s);
    line_settle(leaf_w * 8 + s);
  end
  core_restart(1, "tamper restart");

  node = dram_node(0, leaf_t);
  node[70] = ~node[70];
  dram_set_node(0, leaf_t, node);
  leaf_bad[leaf_t] = 1;
  tamper_read(leaf_t * 8 + 3, (0 << 17) | leaf_t, "flipped leaf counter");
  void'(axi_write(leaf_t * 8 + 3, random_line(), 4'h6));
  quiesce("write under a tampered leaf");
  node[70] = ~node[70];
  dram_set_node(0, leaf_t, node);
  leaf_bad.delete(leaf_t);
  void'(axi_read(leaf_t * 8 + 3, 4'h7));
  quiesce("read after the leaf is put back");

  node = dram_node(2, leaf_u >> 6);
  node[130] = ~node[130];
  dram_set_node(2, leaf_u >> 6, node);
  leaf_bad[leaf_u] = 1;
  tamper_read(leaf_u * 8 + 2, (2 << 17) | (leaf_u >> 6), "flipped level-2 node tag");
  node[130] = ~node[130];
  dram_set_node(2, leaf_u >> 6, node);
  leaf_bad.delete(leaf_u);

  dram_set_node(0, leaf_w, old_node);
  leaf_bad[leaf_w] = 1;
  tamper_read(leaf_w * 8 + 4, (0 << 17) | leaf_w, "replayed leaf");
  leaf_bad.delete(leaf_w);

  // Replay after an unsealed core reset: the new write must use a new counter
  line = leaf_u * 8 + 6;
  void'(axi_write(line, random_line(), 4'h8));
  quiesce("sealed state for the unsealed reset");
  snapshot("seal before the unsealed reset");
  line_settle(line);
  void'(axi_write(line, random_line(), 4'h9));
  quiesce("write that will not be sealed");
  old_data = dram_line(line);
  old_tag = dram_tag(line);
  core_restart(1, "unsealed reset");
  line_bad[line] = 1;
  tamper_read(line, line, "line written after the last seal");
  void'(axi_write(line, random_line(), 4'ha));
  quiesce("write after the unsealed reset");
  dram_set_line(line, old_data);
  dram_set_tag(line, old_tag);
  line_bad[line] = 1;
  tamper_read(line, line, "replay of a line from before the unsealed reset");

  // Replay of an earlier generation after a format
  line = leaf_u * 8 + 7;
  old_data = dram_line(line);
  old_tag = dram_tag(line);
  core_reset_only("reset before format");
  format_over_record("format over a good record");
  dram_clear_counts();
  void'(axi_read(line, 4'h1));
  quiesce("read after format");
  if (dram_total_accesses() != 0)
    fail("after format: a read of a line went to the DRAM");
  void'(axi_write(leaf_u * 8, random_line(), 4'h2));
  quiesce("first write after format");
  dram_set_line(line, old_data);
  dram_set_tag(line, old_tag);
  line_bad[line] = 1;
  tamper_read(line, line, "line of an earlier generation");

  // M3: A clean, then A, B, B, B, A back to back; snapshot, core reset with restore, read both
  begin
    int line_a;
    int line_b;
    line_a = 3000 * 8 + 1;
    line_b = 3001 * 8 + 5;
    void'(axi_write(line_a, random_line(), 4'h1));
    void'(axi_write(line_b, random_line(), 4'h2));
    quiesce("M3 setup");
    snapshot("M3 blocks clean");
    void'(axi_write(line_a, random_line(), 4'h3));
    for (int i = 0; i < 3; i++)
      void'(axi_write(line_b, random_line(), 4'(4 + i)));
    void'(axi_write(line_a, random_line(), 4'h7));
    quiesce("M3 A, B, B, B, A");
    audit_lines("M3");
    snapshot("M3 snapshot");
    audit_tree("M3 snapshot");
    line_settle(line_a);
    line_settle(line_b);
    core_restart(1, "M3 restart");
    void'(axi_read(line_a, 4'h8));
    void'(axi_read(line_b, 4'h9));
    quiesce("M3 reads after restore");
  end
endtask

// MAJOR CARRY
// Tag of a line under a counter that the bench chooses
function automatic logic [63:0] planted_tag(input int line, input logic [511:0] data, input logic [63:0] major,
                                            input logic [7:0] minor);
  return line_tag(bench_key, data, line, generation, major, minor);
endfunction

function automatic logic [127:0] planted_leaf(input logic [63:0] major, input logic [7:0] first_minor);
  logic [127:0] block;
  block = '0;
  block[63:0] = major;
  for (int s = 0; s < 8; s++)
    block[64 + 8*s +: 8] = first_minor + 8'(s);
  return block;
endfunction

task automatic test_carry();
  int leaves [$];
  logic [127:0] blocks [$];
  int carry_leaf;
  int edge_leaf;
  int near_leaf;
  int clear_leaf;
  int line;
  int seq;
  int first;
  logic [31:0] value;
  logic [31:0] next;
  logic [63:0] top;
  logic [127:0] block;
  logic [511:0] data;
  logic [511:0] first_data;
  logic [63:0] tag;
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_write(REG_FLASH_TIMEOUT, 32'd3000);

  // Session S = value + 1. The carry leaf is on its last major with line 0 at minor 254, the edge leaf one major
  // below with line 0 at 255. Two level-2 blocks sit at 2^32 - 4 and 2^32 - 5 majors of the session.
  value = 32'h0000_0100;
  top = {value + 32'd1, 32'h0};
  carry_leaf = 3001;
  edge_leaf = 3101;
  near_leaf = 5105;
  clear_leaf = 6110;
  leaves = '{carry_leaf, edge_leaf, near_leaf, clear_leaf};
  block = planted_leaf(top | 64'hFFFF_FFFF, 8'd2);
  block[64 +: 8] = 8'd254;
  blocks.push_back(block);
  block = planted_leaf(top | 64'hFFFF_FFFE, 8'd2);
  block[64 +: 8] = 8'd255;
  blocks.push_back(block);
  blocks.push_back(planted_leaf(top | 64'd5, 8'd3));
  blocks.push_back(planted_leaf(top | 64'd9, 8'd3));
  foreach (leaves[k])
    for (int j = k + 1; j < leaves.size(); j++)
      if (cache_set(0, leaves[k]) == cache_set(0, leaves[j]) || cache_set(1, leaves[k] >> 3) == cache_set(1, leaves[j] >> 3) ||
          cache_set(0, leaves[k]) == cache_set(1, leaves[j] >> 3) || cache_set(1, leaves[k] >> 3) == cache_set(0, leaves[j]) ||
          (leaves[k] >> 6) == (leaves[j] >> 6))
        fatal("carry: planted leaves or their parents share a cache set or a level-2 block");
  image_clear();
  dram_mem.delete();
  tree_forget_all();
  foreach (leaves[k]) begin
    image_path(leaves[k], top | 64'd1);
    image_node[node_key(0, leaves[k])] = blocks[k];
    for (int s = 0; s < 8; s++)
      image_line(leaves[k] * 8 + s, random_line());
  end
  block = image_get(2, near_leaf >> 6);
  block[63:0] = top | 64'hFFFF_FFFC;
  image_node[node_key(2, near_leaf >> 6)] = block;
  block = image_get(2, clear_leaf >> 6);
  block[63:0] = top | 64'hFFFF_FFFB;
  image_node[node_key(2, clear_leaf >> 6)] = block;
  image_write(32'h80, value);
  keep_sealed_counters();
  core_restart(1, "carry image");
  if (session != value + 1)
    fatal($sformatf("carry: session %0d after restore, expected %0d", session, value + 1));

  // Last minor of the last major, then the wrap that would carry
  line = carry_leaf * 8;
  first = axi_write(line, random_line(), 4'h1);
  quiesce("carry: minor 254 to 255 on the last major");
  first_data = wr_tab[first].data;
  seq = axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h2, 0, 0, 0, EXP_ERR);
  void'(axi_read(line, 4'h3));
  quiesce("carry: wrap on the last major");
  data = dram_line(line);
  tag = dram_tag(line);
  if (data != first_data)
    fail("carry: the refused write changed the line in DRAM");
  if (tag == planted_tag(line, data, top + 64'h1_0000_0000, 8'd1))
    fail($sformatf("carry: line %0d is tagged under major %0h minor 1, so the major carried into the session bits",
                   line, top + 64'h1_0000_0000));
  else if (tag != planted_tag(line, data, top | 64'hFFFF_FFFF, 8'd255))
    fail($sformatf("carry: line %0d is not tagged under its last counter %0h/255", line, top | 64'hFFFF_FFFF));

  // The next write would take the session rule back to the first counter of the session. A copy saved at that
  // counter (planted, since the bench stands for the 2^32 wraps in between) must not verify.
  void'(axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h4, 0, 0, 0, EXP_ERR));
  quiesce("carry: write after the refused wrap");
  data = random_line();
  dram_set_line(line, data);
  dram_set_tag(line, planted_tag(line, data, top, 8'd1));
  line_bad[line] = 1;
  tamper_read(line, line, "carry: copy saved at the first counter of the session");

  // Lines that need no wrap, and a wrap to the last major
  void'(axi_write(line + 1, random_line(), 4'h5));
  void'(axi_write(edge_leaf * 8, random_line(), 4'h6));
  quiesce("carry: writes that need no carry");
  for (int s = 0; s < 8; s++)
    void'(axi_read(edge_leaf * 8 + s, 4'(s)));
  quiesce("carry: siblings after the wrap to the last major");
  if (leaf_block[edge_leaf][63:0] != (top | 64'hFFFF_FFFF))
    fail("carry: bench model did not wrap the edge leaf");

  // Level-2 block at 2^32 - 4 majors refuses, at 2^32 - 5 it does not
  void'(axi_write_raw(32'(near_leaf * 8 + 2) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h7, 0, 0, 0, EXP_ERR));
  void'(axi_write_raw(32'(clear_leaf * 8 + 2) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h8, 0, 0, 0, EXP_OK));
  void'(axi_read(near_leaf * 8 + 2, 4'h9));
  void'(axi_read(clear_leaf * 8 + 2, 4'ha));
  quiesce("carry: writes under level-2 blocks near the end of the session");
  audit_lines("carry session");

  // A new session lifts every refusal
  snapshot("carry seal");
  audit_tree("carry seal");
  foreach (leaves[k])
    for (int s = 0; s < 8; s++)
      line_settle(leaves[k] * 8 + s);
  core_restart(1, "carry new session");
  void'(axi_write_raw(32'(line) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h1, 0, 0, 0, EXP_OK));
  void'(axi_write_raw(32'(near_leaf * 8 + 2) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h2, 0, 0, 0, EXP_OK));
  void'(axi_read(line, 4'h3));
  void'(axi_read(near_leaf * 8 + 2, 4'h4));
  quiesce("carry: writes in the new session");
  audit_lines("carry new session");

  // Root at 2^32 - 4 majors of the session refuses every write
  next = flash_stored_value() + 32'd4;
  image_clear();
  dram_mem.delete();
  tree_forget_all();
  image_path(carry_leaf, {next + 32'd1, 32'd1});
  image_node[node_key(0, carry_leaf)] = planted_leaf({next + 32'd1, 32'd6}, 8'd1);
  for (int s = 0; s < 8; s++)
    image_line(carry_leaf * 8 + s, random_line());
  image_root[63:0] = {next + 32'd1, 32'hFFFF_FFFC};
  image_write(32'h80, next);
  keep_sealed_counters();
  core_restart(1, "carry root image");
  void'(axi_write_raw(32'(line + 3) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h5, 0, 0, 0, EXP_ERR));
  void'(axi_read(line + 3, 4'h6));
  quiesce("carry: write under a root near the end of the session");
endtask

// COMMIT HOLD
// The late change's testbench patch sets this bit. A node check then runs during a commit, and only a job that logs into
// the new epoch waits.
bit late_change = 0;

// Two cache sets of three leaves, with every other block of their paths in a set of its own. The two sets share their
// level-1 blocks, which keeps the flush short. Leaf 0 of each is written, and reads of the other two evict it to the DRAM.
int commit_fill_set [3]  = '{10420, 10678, 10293};
int commit_evict_set [3] = '{10418, 10672, 10291};

// A snapshot whose flash answer is late. Inside its commit a line under a leaf of the first set is read, so the leaf's
// fill check is a node job with no log record. Then the other leaves of the second set are written, which dirties them
// in the new epoch, and a line under its leaf 0 is read, whose fill writes one of them back.
task automatic commit_hold_check();
  int fill_leaf;
  int evict_leaf;
  int requests;
  int start;
  int commit_start;
  int commit_end;
  int fill_fetch;
  int evict_fetch;
  int write_back;
  int written_leaf;
  int fill_read;
  int fill_done;
  int index;
  logic [31:0] bits;
  fill_leaf = commit_fill_set[0];
  evict_leaf = commit_evict_set[0];
  for (int i = 1; i < 3; i++)
    if (cache_set(0, commit_fill_set[i]) != cache_set(0, fill_leaf) || cache_set(0, commit_evict_set[i]) != cache_set(0, evict_leaf))
      fatal("commit hold: leaves do not hash as the case needs");

  // Leaves 0 go to the DRAM
  void'(axi_write(fill_leaf * 8 + 1, random_line(), 4'h0));
  void'(axi_write(evict_leaf * 8 + 1, random_line(), 4'h1));
  for (int i = 1; i < 3; i++) begin
    void'(axi_read(commit_fill_set[i] * 8 + 1, 4'(2 * i)));
    void'(axi_read(commit_evict_set[i] * 8 + 1, 4'(2 * i + 1)));
  end
  quiesce("commit hold setup");

  // Commit answered late
  requests = flash_write_requests;
  flash_late_cycles = 500;
  flash_plan.push_back(FLASH_LATE);
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  start = int'(cycle);
  while (flash_write_requests == requests) begin
    @(posedge clk);
    if (int'(cycle) - start > 20000) begin
      fatal("commit hold: no record reached the flash within 20000 cycles");
      return;
    end
  end
  commit_start = int'(cycle);

  // Traffic inside the commit
  fill_read = axi_read(fill_leaf * 8 + 1, 4'h1);
  void'(axi_write(commit_evict_set[1] * 8 + 2, random_line(), 4'h2));
  void'(axi_write(commit_evict_set[2] * 8 + 2, random_line(), 4'h3));
  void'(axi_read(evict_leaf * 8 + 1, 4'h4));

  // Node traffic and the flash answer at the ports
  commit_end = -1;
  fill_fetch = -1;
  evict_fetch = -1;
  write_back = -1;
  written_leaf = -1;
  while (commit_end < 0 || write_back < 0) begin
    @(posedge clk);
    if (int'(cycle) - commit_start > 6000) begin
      fatal($sformatf("commit hold: flash answer at %0d and write-back at %0d, 6000 cycles after the commit began at %0d",
                      commit_end, write_back, commit_start));
      return;
    end
    if (flash_rsp_valid && flash_rsp_last && commit_end < 0)
      commit_end = int'(cycle);
    if (m_axi_arvalid && m_axi_arready && dram_kind(m_axi_araddr, index) == KIND_NODE) begin
      if (index == fill_leaf)
        fill_fetch = int'(cycle);
      if (index == evict_leaf)
        evict_fetch = int'(cycle);
    end
    if (m_axi_awvalid && m_axi_awready && dram_kind(m_axi_awaddr, index) == KIND_NODE &&
        (index == commit_evict_set[1] || index == commit_evict_set[2])) begin
      write_back = int'(cycle);
      written_leaf = index;
    end
  end
  quiesce("commit hold");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "commit hold");
  fill_done = rd_tab[fill_read].last_beat_cycle;
  note($sformatf("commit from %0d to %0d; leaf %0d fetched at %0d, its line read at %0d; leaf %0d fetched at %0d; leaf %0d written back at %0d",
                 commit_start, commit_end, fill_leaf, fill_fetch, fill_done, evict_leaf, evict_fetch, written_leaf, write_back));

  // Node checks by revision, write-back in both
  if (fill_fetch < commit_start || fill_fetch > commit_end || evict_fetch < 0)
    fail($sformatf("commit hold: leaf %0d fetched at %0d and leaf %0d at %0d, expected both after %0d and the first inside the commit",
                   fill_leaf, fill_fetch, evict_leaf, evict_fetch, commit_start));
  else if (late_change && (fill_done > commit_end || evict_fetch > commit_end))
    fail($sformatf("commit hold: the check of leaf %0d waited for the commit (line read at %0d, leaf %0d fetched at %0d, commit end %0d)",
                   fill_leaf, fill_done, evict_leaf, evict_fetch, commit_end));
  else if (!late_change && fill_done < commit_end)
    fail($sformatf("commit hold: the check of leaf %0d ran inside the commit (line read at %0d, commit end %0d)",
                   fill_leaf, fill_done, commit_end));
  if (write_back < commit_end)
    fail($sformatf("commit hold: leaf %0d written back at %0d, inside the commit that ends at %0d", written_leaf, write_back, commit_end));
  keep_sealed_counters();
  take_irq(bits);
  audit_lines("commit hold");
endtask

// SEAL
task automatic test_seal();
  int lines [$];
  int start;
  int writes;
  int stores;
  int requests;
  int reads;
  int first;
  logic [31:0] value;
  logic [31:0] bits;
  logic [127:0] root;
  real per_line;
  bring_up();
  reg_write(REG_FLASH_TIMEOUT, 32'd1000);
  reg_expect(REG_FLASH_TIMEOUT, 32'd1000, "seal");
  commit_hold_check();
  for (int i = 0; i < 16; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("seal setup");

  // Command
  snapshot("command snapshot");
  audit_tree("command snapshot");

  // Timer: a tick snapshots only when something was written since the last commit
  for (int i = 0; i < 4; i++)
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("writes before the timer");
  stores = flash_stores;
  requests = flash_write_requests;
  reg_write(REG_SNAP_INTERVAL, 32'd2000);
  start = int'(cycle);
  writes = dram_writes[KIND_NODE];
  wait_cycles(2000 - 40);
  if (dram_writes[KIND_NODE] != writes || flash_write_requests != requests)
    fail("timed snapshot: flush or commit began before the first interval of 2000 cycles ended");
  wait_flash_stores(stores + 1, 10000, "first timed snapshot");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "first timed snapshot");
  keep_sealed_counters();
  requests = flash_write_requests;
  wait_cycles(5000);
  if (flash_write_requests != requests)
    fail($sformatf("timer: %0d records sent in two intervals with nothing written", flash_write_requests - requests));
  void'(axi_write(lines[2], random_line(), 4'h2));
  quiesce("write between ticks");
  wait_flash_stores(flash_stores + 1, 8000, "timed snapshot after a write");
  reg_write(REG_SNAP_INTERVAL, 32'd0);
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "timer off");
  keep_sealed_counters();
  audit_tree("timed snapshot");
  take_irq(bits);

  // Flash error: the record stays, the error event is raised, the commit is retried
  value = flash_stored_value();
  void'(axi_write(lines[0], random_line(), 4'h1));
  quiesce("write before a flash error");
  flash_plan.push_back(FLASH_ERROR);
  stores = flash_stores;
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_flash_stores(stores + 1, 100000, "retry after a flash error");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "retry after a flash error");
  if (flash_stored_value() != value + 1)
    fail($sformatf("flash error: retry stored value %0d, expected %0d", flash_stored_value(), value + 1));
  take_irq(bits);
  if (!bits[IRQ_FLASH])
    fail($sformatf("flash error: flash error event not raised (IRQ_STATUS %02h)", bits));
  keep_sealed_counters();
  audit_tree("after a flash error");

  // Flash silence: time-out, read back, retry with the stored value + 1
  value = flash_stored_value();
  reads = flash_read_requests;
  flash_plan.push_back(FLASH_SILENT);
  stores = flash_stores;
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_flash_stores(stores + 1, 100000, "retry after flash silence");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "retry after flash silence");
  if (flash_read_requests != reads + 1)
    fail($sformatf("flash silence: %0d record reads after the time-out, expected 1", flash_read_requests - reads));
  if (flash_stored_value() != value + 1)
    fail($sformatf("flash silence: stored value %0d, expected %0d", flash_stored_value(), value + 1));
  take_irq(bits);
  if (!bits[IRQ_FLASH])
    fail("flash silence: flash error event not raised");
  reg_expect(REG_MONOTONIC, flash_stored_value(), "flash silence");

  // Late answer after the time-out: the record was stored, so the read-back completes the commit
  value = flash_stored_value();
  requests = flash_write_requests;
  flash_late_cycles = 1500;
  flash_plan.push_back(FLASH_LATE);
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_cycles(3500);
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "late flash answer");
  if (flash_write_requests != requests + 1 || flash_stored_value() != value + 1)
    fail($sformatf("late flash answer: %0d writes and value %0d, expected 1 write of %0d",
                   flash_write_requests - requests, flash_stored_value(), value + 1));
  reg_expect(REG_MONOTONIC, flash_stored_value(), "late flash answer");
  take_irq(bits);

  // Late rejection: nothing stored, the retry must not take the stale answer as its own
  value = flash_stored_value();
  flash_plan.push_back(FLASH_LATE_ERROR);
  stores = flash_stores;
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_flash_stores(stores + 1, 100000, "retry after a late rejection");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 20000, "retry after a late rejection");
  if (flash_stored_value() != value + 1)
    fail($sformatf("late rejection: stored value %0d, expected %0d", flash_stored_value(), value + 1));
  reg_expect(REG_MONOTONIC, flash_stored_value(), "late rejection");
  snapshot("snapshot after the late answers");
  take_irq(bits);

  // Back-to-back requests join into at most one waiting snapshot
  for (int i = 0; i < 4; i++)
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("writes before back-to-back snapshots");
  stores = flash_stores;
  value = flash_stored_value();
  for (int i = 0; i < 3; i++)
    reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_flash_stores(stores + 1, 100000, "back-to-back snapshots");
  wait_cycles(1000);
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 100000, "back-to-back snapshots");
  if (flash_stores - stores > 2)
    fail($sformatf("back-to-back snapshots: %0d commits for three requests, expected at most 2", flash_stores - stores));
  if (flash_stored_value() != value + 32'(flash_stores - stores))
    fail("back-to-back snapshots: committed values are not consecutive");
  keep_sealed_counters();
  audit_tree("back-to-back snapshots");
  take_irq(bits);

  // Rate with snapshots and first-write re-signs
  reg_write(REG_SNAP_INTERVAL, 32'd1500);
  first = completions.size();
  for (int i = 0; i < 100; i++) begin
    if ($urandom_range(1) == 1)
      void'(axi_write(lines[$urandom_range(lines.size() - 1)] ^ int'($urandom_range(7)), random_line(), 4'($urandom_range(15))));
    else
      void'(axi_read(lines[$urandom_range(lines.size() - 1)], 4'($urandom_range(15))));
  end
  axi_wait(200000, "mixed workload with snapshots");
  per_line = real'(completions[first + 90] - completions[first + 10]) / 80.0;
  $display("FIGURE cycles_per_line_background %0.2f", per_line);
  reg_write(REG_SNAP_INTERVAL, 32'd0);
  quiesce("mixed workload with snapshots");
  wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 100000, "mixed workload with snapshots");
  audit_lines("mixed workload with snapshots");
  snapshot("seal before restore");
  audit_tree("seal before restore");

  // Restore of a good record
  foreach (lines[i])
    line_settle(lines[i]);
  core_restart(1, "restore of a good record");
  read_lines_back(lines, "reads after restore");

  // Restore of a bad record: closed, no DRAM access, AHB works, then format and lock
  flash_record[0] = flash_record[0] ^ 32'h10;
  flash_expect_bad_tags = 1;
  dram_clear_counts();
  core_restart(0, "restore of a bad record");
  expect_irq(IRQ_DONE, 1, "failed restore");
  void'(axi_read(lines[0], 4'h1));
  void'(axi_write(lines[1], random_line(), 4'h2));
  quiesce("transfers with no root");
  if (dram_total_accesses() != 0)
    fail("no root: a transfer reached the DRAM");
  reg_expect(REG_ID, ID_VALUE, "no root");
  flash_expect_bad_tags = 0;
  format_tree();
  read_lines_back(lines, "reads after format");
  reg_write(REG_COMMAND, CMD_LOCK_FORMAT);
  wait_status(32'h1 << ST_FORMAT_LOCKED, 32'h1 << ST_FORMAT_LOCKED, 2000, "lock format");
  take_irq(bits);
endtask

// BROWNOUT
task automatic brownout_restart();
  brownout_warn = 1'b0;
  axi_abort();
  flash_plan.delete();
  bring_up();
  reg_write(REG_FLASH_TIMEOUT, 32'd5000);
endtask

// After the warning: the seal commits once more, sealed is set, writes are refused with no DRAM write, reads go on.
task automatic check_sealed(input int lines [$], input int stores, input string what);
  int writes;
  logic [31:0] bits;
  wait_status(32'h1 << ST_SEALED, 32'h1 << ST_SEALED, 300000, what);
  if (flash_stores <= stores)
    fail($sformatf("%s: sealed without a commit", what));
  take_irq(bits);
  if (!bits[IRQ_SEALED])
    fail($sformatf("%s: sealed event not raised (IRQ_STATUS %02h)", what, bits));
  keep_sealed_counters();
  writes_closed_expected = 1;
  quiesce(what);
  audit_lines(what);
  audit_tree(what);
  writes = dram_writes[KIND_LINE] + dram_writes[KIND_TAG] + dram_writes[KIND_NODE];
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  foreach (lines[i])
    void'(axi_read(lines[i], 4'(i)));
  quiesce($sformatf("%s, traffic after the seal", what));
  if (dram_writes[KIND_LINE] + dram_writes[KIND_TAG] + dram_writes[KIND_NODE] != writes)
    fail($sformatf("%s: DRAM written after the seal", what));
endtask

task automatic test_brownout();
  int lines [$];
  int seq;
  int stores;
  int requests;
  int start;
  logic [31:0] bits;

  // Before key load: sealed at once, no flash write, key load, restore and format refused
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  reg_write(REG_IRQ_ENABLE, 32'h3f);
  requests = flash_write_requests;
  brownout_warn = 1'b1;
  wait_cycles(20);
  wait_status(32'h1 << ST_SEALED, 32'h1 << ST_SEALED, 2000, "brownout before key load");
  expect_irq(IRQ_SEALED, 1, "brownout before key load");
  for (int i = 0; i < 3; i++) begin
    reg_write(REG_COMMAND, (i == 0) ? CMD_KEY_LOAD : (i == 1) ? CMD_RESTORE : CMD_FORMAT);
    wait_cycles(100);
    expect_irq(IRQ_REJECTED, 1, $sformatf("command %0d after a brownout with no root", i + 1));
  end
  wait_cycles(1000);
  reg_expect(REG_STATUS, 32'h1 << ST_SEALED, "brownout before key load");
  if (flash_write_requests != requests)
    fail("brownout before key load: the flash was written");

  // Mid-burst
  brownout_restart();
  for (int i = 0; i < 8; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("brownout setup");
  stores = flash_stores;
  seq = axi_write_raw(32'(lines[3]) << 6, 8'd3, 3'd4, 2'b01, random_line(), '1, 4'h1, 0, 0, 6, EXP_OK);
  start = int'(cycle);
  while (wr_tab[seq].accept_cycle == 0 && int'(cycle) - start < 2000)
    @(posedge clk);
  wait_cycles(8);
  brownout_warn = 1'b1;
  wait_cycles(10);
  void'(axi_write(lines[4], random_line(), 4'h2));
  wr_tab[wr_count - 1].expect_resp = EXP_ERR;
  check_sealed(lines, stores, "brownout mid-burst");

  // Mid-re-sign: the first write of fresh blocks queues seven re-signs each
  brownout_restart();
  lines.delete();
  for (int i = 0; i < 4; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  stores = flash_stores;
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  axi_wait(20000, "writes before brownout mid-re-sign");
  wait_cycles(30);
  brownout_warn = 1'b1;
  check_sealed(lines, stores, "brownout mid-re-sign");

  // Mid-flush
  brownout_restart();
  lines.delete();
  for (int i = 0; i < 16; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("writes before brownout mid-flush");
  stores = flash_stores;
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  wait_cycles(60);
  brownout_warn = 1'b1;
  check_sealed(lines, stores, "brownout mid-flush");
  if (flash_stores < stores + 1)
    fail("brownout mid-flush: the snapshot in progress did not commit");

  // Mid-commit: the commit completes and the seal commits again
  brownout_restart();
  lines.delete();
  for (int i = 0; i < 8; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  quiesce("writes before brownout mid-commit");
  stores = flash_stores;
  requests = flash_write_requests;
  flash_late_cycles = 1500;
  flash_plan.push_back(FLASH_LATE);
  reg_write(REG_COMMAND, CMD_SNAPSHOT);
  start = int'(cycle);
  while (flash_write_requests == requests && int'(cycle) - start < 100000)
    @(posedge clk);
  wait_cycles(100);
  brownout_warn = 1'b1;
  check_sealed(lines, stores, "brownout mid-commit");
  if (flash_stores < stores + 2)
    fail($sformatf("brownout mid-commit: %0d commits, expected the snapshot's and the seal's", flash_stores - stores));
  brownout_warn = 1'b0;
endtask

// SEAL AGAINST READ EVICTIONS
// Level-1 blocks whose leaves share cache sets: leaf t of family f is 8 (1000 ^ 16 f) + (t ^ f).
localparam int EVICT_FAMILY = 1000;
localparam int EVICT_SETS   = 4;

// Cycles from the warning to the evicting reads, spread over the seal's flush
int evict_offsets [] = '{300, 1100, 1900};

function automatic int family_leaf(input int family, input int t);
  return 8 * (EVICT_FAMILY ^ (16 * family)) + (t ^ family);
endfunction

task automatic evict_seal(input int offset);
  string what;
  int written [$];
  int line;
  int leaf;
  int stores;
  int answered;
  logic [31:0] value;
  logic [127:0] block;
  what = $sformatf("seal against evictions, reads %0d cycles after the warning", offset);

  // Every leaf and path is planted in the coming session, so no write takes the session overflow. Family 2 holds no
  // line, so its reads need the leaf alone.
  value = flash_stored_value() + 32'd2;
  image_clear();
  dram_mem.delete();
  tree_forget_all();
  for (int f = 0; f < 3; f++)
    for (int t = 0; t < EVICT_SETS; t++) begin
      leaf = family_leaf(f, t);
      image_path(leaf, {value + 32'd1, 32'd1});
      block = '0;
      if (f < 2)
        block[63:0] = {value + 32'd1, 32'd2};
      image_node[node_key(0, leaf)] = block;
    end
  image_write(32'h40, value);
  keep_sealed_counters();
  brownout_warn = 1'b0;
  core_restart(1, what);
  reg_write(REG_FLASH_TIMEOUT, 32'd2000);

  // Both ways of each set dirty, family 1 last. Reads of family 0 leave family 1 the LRU way, so the reads of
  // family 2 evict the blocks whose records the seal flushes last.
  for (int f = 0; f < 2; f++)
    for (int t = 0; t < EVICT_SETS; t++) begin
      line = family_leaf(f, t) * 8 + t;
      written.push_back(line);
      void'(axi_write(line, random_line(), 4'(t)));
    end
  quiesce({what, ", writes"});
  for (int t = 0; t < EVICT_SETS; t++)
    void'(axi_read(family_leaf(0, t) * 8 + t, 4'(t)));
  quiesce({what, ", reads of family 0"});
  stores = flash_stores;
  brownout_warn = 1'b1;
  wait_cycles(offset);
  for (int t = 0; t < EVICT_SETS; t++)
    void'(axi_read(family_leaf(2, t) * 8 + t, 4'(t)));
  wait_status(32'h1 << ST_SEALED, 32'h1 << ST_SEALED, 30000, what);
  quiesce({what, ", reads"});
  if (flash_stores != stores + 1)
    fail($sformatf("%s: %0d commits, expected the seal's alone", what, flash_stores - stores));

  // The commit cannot end before its answer, so a node write after it is not in the record
  answered = flash_write_request_cycle + flash_latency;
  if (last_node_write_cycle > answered)
    fail($sformatf("%s: node %0d/%0d written at cycle %0d, after the seal's commit was answered at %0d", what,
                   last_node_write_index / 131072, last_node_write_index % 131072, last_node_write_cycle, answered));
  keep_sealed_counters();
  audit_tree(what);

  // Every line written before the warning reads back after a restore
  brownout_warn = 1'b0;
  core_restart(1, {what, ", restore"});
  foreach (written[i])
    void'(axi_read(written[i], 4'(i)));
  quiesce({what, ", reads after the restore"});
endtask

task automatic test_seal_evictions();
  apply_resets(8, 8);
  repeat (8) @(posedge hclk);
  for (int t = 0; t < EVICT_SETS; t++)
    if (cache_set(0, family_leaf(0, t)) != cache_set(0, family_leaf(1, t)) ||
        cache_set(0, family_leaf(0, t)) != cache_set(0, family_leaf(2, t)))
      fatal("seal against evictions: leaf families do not share their sets");
  foreach (evict_offsets[k])
    evict_seal(evict_offsets[k]);
endtask

// RESETS
task automatic first_cycle_accesses(input string what);
  logic [31:0] value;
  int status;
  int seq;
  int accesses;
  accesses = dram_total_accesses();
  seq = axi_read(77, 4'h1);
  rd_tab[seq].expect_resp = EXP_ERR;
  ahb_check_time = 0;
  ahb_access(0, REG_ID, '0, 3'd2, value, status);
  ahb_check_time = 1;
  if (status == AHB_TIMEOUT)
    fail($sformatf("%s: first AHB access got no response", what));
  else if (status == AHB_OKAY && value != ID_VALUE)
    fail($sformatf("%s: first AHB access read %08h, expected the ID", what, value));
  axi_wait(5000, what);
  if (dram_total_accesses() != accesses)
    fail($sformatf("%s: a transfer with no root reached the DRAM", what));
  #(CORE_RESET_MIN_NS);
  reg_expect(REG_ID, ID_VALUE, what);
endtask

// An access cut by a reset ends or is abandoned, and the next one returns its own register, never the stale one.
task automatic crossing_reset(input bit core, input bit fabric, input int offset, input string what);
  logic [31:0] value;
  int status;
  ahb_check_time = 0;
  fork
    ahb_access(0, REG_MONOTONIC, '0, 3'd2, value, status);
    begin
      if (core)
        repeat (offset) @(posedge clk);
      else
        repeat (offset) @(posedge hclk);
      if (core)
        rst_n = 1'b0;
      if (fabric)
        hresetn = 1'b0;
      #(CORE_RESET_MIN_NS);
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
  join
  if (status == AHB_TIMEOUT)
    fail($sformatf("%s: access cut at offset %0d never ended", what, offset));
  else if (status == AHB_OKAY && !core && value != flash_stored_value())
    fail($sformatf("%s: access cut at offset %0d read %08h", what, offset, value));

  // A fabric reset counted in hclk cycles is released on an hclk edge, so its reset can end one edge later.
  repeat (fabric ? 2 : 1) @(posedge hclk);
  ahb_access(0, REG_ID, '0, 3'd2, value, status);
  if (status == AHB_TIMEOUT)
    fail($sformatf("%s: first access after the reset at offset %0d got no response", what, offset));
  else if (status == AHB_OKAY && value != ID_VALUE)
    fail($sformatf("%s: first access after the reset at offset %0d read %08h, expected the ID", what, offset, value));
  else if (status == AHB_ERROR && !core)
    fail($sformatf("%s: first access after a fabric reset at offset %0d got ERROR", what, offset));
  if (core)
    #(CORE_RESET_MIN_NS);
  ahb_access(0, core ? REG_ID : REG_MONOTONIC, '0, 3'd2, value, status);
  if (status != AHB_OKAY || value != (core ? ID_VALUE : flash_stored_value()))
    fail($sformatf("%s: second access after the reset at offset %0d got %s %08h", what, offset, ahb_status_name(status), value));
  ahb_check_time = 1;
endtask

task automatic test_resets();
  int lines [$];
  int seq;
  int first;
  int start;
  int answered;
  logic [31:0] value;

  // Both at the minimum length from a random state, and accesses in the first cycle after
  fork
    begin
      #(CORE_RESET_MIN_NS);
      rst_n = 1'b1;
    end
    begin
      #(FABRIC_RESET_MIN_NS);
      hresetn = 1'b1;
    end
  join
  // The fabric reset ends at the second hclk edge after the pin rises, so the address phase driven at that edge is the
  // earliest one allowed, and the bus process drives at the edge after the one awaited here.
  @(posedge hclk);
  first_cycle_accesses("both resets from the random start");
  bring_up();

  // Core reset alone in mid-traffic, once writes have their B and the DRAM still has commands outstanding
  for (int i = 0; i < 24; i++)
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
  first = wr_count;
  foreach (lines[i]) begin
    void'(axi_write(lines[i], random_line(), 4'(i)));
    void'(axi_read(lines[i], 4'(i)));
  end
  start = int'(cycle);
  do begin
    @(posedge clk);
    answered = 0;
    for (int w = first; w < wr_count; w++)
      if (wr_tab[w].status != TX_PENDING)
        answered++;
    if (int'(cycle) - start > 20000) begin
      fatal($sformatf("core reset in mid-traffic: %0d writes answered after 20000 cycles", answered));
      return;
    end
  end while (answered < 6 || answered == 24 || dram_read_outstanding + dram_write_outstanding == 0);
  note($sformatf("core reset with %0d of 24 writes answered and %0d DRAM commands outstanding", answered,
                 dram_read_outstanding + dram_write_outstanding));
  rst_n = 1'b0;
  axi_abort();
  #(CORE_RESET_MIN_NS);
  @(negedge clk);
  rst_n = 1'b1;
  root_valid_expected = 0;
  first_cycle_accesses("core reset in mid-traffic");
  reg_write(REG_IRQ_ENABLE, 32'h3f);
  load_key(bench_key);
  set_bases();
  restore_tree(1);
  tree_forget_all();
  dram_clear_counts();
  read_lines_back(lines, "reads after the core reset");
  if (dram_total_accesses() != 0)
    fail("core reset: lines written after the last record reached the DRAM on a zero root");

  // Fabric reset alone in mid-access, with crossbar traffic going on
  foreach (lines[i])
    void'(axi_write(lines[i], random_line(), 4'(i)));
  for (int offset = 0; offset < 16; offset++)
    crossing_reset(0, 1, offset, "fabric reset");
  quiesce("traffic across fabric resets");
  read_lines_back(lines, "reads after fabric resets");

  // Core reset alone and both resets in each cycle of a crossing
  for (int offset = 0; offset < 24; offset++) begin
    crossing_reset(1, 0, offset, "core reset in a crossing");
    axi_abort();
  end
  for (int offset = 0; offset < 24; offset++) begin
    crossing_reset(1, 1, offset, "both resets in a crossing");
    axi_abort();
  end

  // Fabric reset inside a longer core reset: the first access waits for the settling and ends with ERROR
  rst_n = 1'b0;
  hresetn = 1'b0;
  axi_abort();
  #(FABRIC_RESET_MIN_NS);
  hresetn = 1'b1;
  repeat (2) @(posedge hclk);
  begin
    int status;
    ahb_check_time = 0;
    ahb_access(0, REG_ID, '0, 3'd2, value, status);
    ahb_check_time = 1;
    if (status != AHB_ERROR)
      fail($sformatf("fabric reset in a core reset: first access got %s, expected ERROR", ahb_status_name(status)));
  end
  rst_n = 1'b1;
  #(CORE_RESET_MIN_NS);
  root_valid_expected = 0;
  first_cycle_accesses("after the crossing resets");

  // Refused AHB sizes, idle transfers and unmapped offsets
  reg_write(REG_IRQ_ENABLE, 32'h3f);
  begin
    int status;
    ahb_access(0, REG_ID, '0, 3'd1, value, status);
    if (status != AHB_ERROR)
      fail($sformatf("ahb: halfword read got %s, expected ERROR", ahb_status_name(status)));
  end
  reg_expect(32'h3C, 32'h0, "unmapped offset");
  reg_write(32'h3C, 32'hFFFF_FFFF);
  reg_expect(32'h3C, 32'h0, "unmapped offset");
  reg_expect(REG_KEY0, 32'h0, "key registers read zero");
  reg_write(REG_COMMAND, 32'd9);
  expect_irq(IRQ_REJECTED, 1, "unknown command");
  reg_expect(REG_IRQ_STATUS, 32'h0, "W1C");
  bring_up();
endtask

// SCAN
task automatic test_scan();
  int lines [$];
  clk_period_ns = 40.0;
  hclk_period_ns = 40.0;
  test_mode = 1'b1;
  scan_en = 1'b1;
  rst_n = 1'b1;
  hresetn = 1'b1;
  for (int i = 0; i < 3000; i++) begin
    @(negedge clk);
    scan_in = 8'($urandom());
    if (i % 700 == 350)
      scan_en = 1'b0;
    if (i % 700 == 360)
      scan_en = 1'b1;
    if (i % 1000 == 500)
      rst_n = 1'b0;
    if (i % 1000 == 510)
      rst_n = 1'b1;
  end
  scan_en = 1'b0;
  test_mode = 1'b0;
  clk_period_ns = 12.82;
  void'($value$plusargs("period_ns=%f", clk_period_ns));
  hclk_period_ns = 20.0;

  // Test mode raised in mid-traffic
  bring_up();
  for (int i = 0; i < 16; i++) begin
    lines.push_back(int'($urandom_range(LINE_COUNT - 1)));
    void'(axi_write(lines[i], random_line(), 4'(i)));
  end
  wait_cycles(150);
  test_mode = 1'b1;
  wait_cycles(400);
  test_mode = 1'b0;
  rst_n = 1'b0;
  hresetn = 1'b0;
  axi_abort();
  wait_cycles(20);
  bring_up();
endtask

// TEST SELECTION
// Each test runs in a process of its own, so the simulator compiles them as separate functions.
bit bench_started = 0;

`define MIE_TEST(NAME, BODY) \
  initial begin \
    wait (bench_started); \
    if (test_name == NAME) begin \
      BODY; \
      if (!finishing) \
        quiesce({NAME, " end"}); \
      finish_bench(); \
    end \
  end

`MIE_TEST("workload", test_workload())
`MIE_TEST("latency", test_latency())
`MIE_TEST("counters", test_counters())
`MIE_TEST("tree", test_tree())
`MIE_TEST("tamper", test_tamper())
`MIE_TEST("carry", test_carry())
`MIE_TEST("seal", test_seal())
`MIE_TEST("brownout", test_brownout())
`MIE_TEST("seal_evictions", test_seal_evictions())
`MIE_TEST("resets", test_resets())
`MIE_TEST("scan", test_scan())

function automatic bit known_test(input string name);
  return name inside {"workload", "latency", "counters", "tree", "tamper", "carry", "seal", "brownout", "seal_evictions", "resets", "scan"};
endfunction
