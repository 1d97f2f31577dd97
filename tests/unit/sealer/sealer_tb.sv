// Unit testbench of the root sealer with a flash model and a walker and engine stand-in.
module sealer_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;              // high at start, so the first reset is an edge for the gated flops

  always #5 clk = !clk;

  // DUT PORTS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         flash_req_valid;
  logic         flash_req_ready = 1'b0;
  logic [31:0]  flash_req_data;
  logic         flash_req_last;
  logic         flash_rsp_valid = 1'b0;
  logic [31:0]  flash_rsp_data = 32'd0;
  logic         flash_rsp_last = 1'b0;
  logic         flash_rsp_error = 1'b0;
  logic         key_ready = 1'b0;
  logic         cmd_restore = 1'b0;
  logic         cmd_format = 1'b0;
  logic         cmd_snapshot = 1'b0;
  logic         cmd_lock = 1'b0;
  logic [31:0]  snap_interval = 32'd0;
  logic [31:0]  flash_timeout = 32'd200;
  logic         brownout = 1'b0;
  logic         root_valid;
  logic         restore_failed;
  logic         sealed;
  logic         snapshot_busy;
  logic         format_locked;
  logic         cmd_busy;
  logic [31:0]  generation;
  logic [31:0]  monotonic;
  logic [31:0]  session;
  logic         ev_flash_error;
  logic         ev_cmd_done;
  logic         ev_cmd_reject;
  logic         ev_sealed;
  logic [127:0] root_block;
  logic         root_write = 1'b0;
  logic [127:0] root_wdata = 128'd0;
  logic         aw_stop;
  logic         writes_closed;
  logic         writes_idle = 1'b1;
  logic         cache_clear;
  logic         hold_nodes;
  logic         epoch;
  logic         log_valid = 1'b0;
  logic [19:0]  log_node = 20'd0;
  logic         log_ready;
  logic         flush_valid;
  logic [19:0]  flush_node;
  logic         flush_ready = 1'b0;
  logic         flush_done = 1'b0;
  logic         flush_error = 1'b0;
  logic         seal_job_valid;
  logic         seal_job_ready = 1'b0;
  logic [255:0] seal_job_data;
  logic         seal_tag_valid = 1'b0;
  logic [63:0]  seal_tag = 64'd0;

  mie_sealer dut (.*);

  // RECORD LAYOUT AND STAND-IN TAG
  function automatic logic [127:0] beat_to_block(input logic [127:0] beat);
    logic [127:0] block;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      block[(15 - byte_index) * 8 +: 8] = beat[byte_index * 8 +: 8];
    end
    return block;
  endfunction

  function automatic logic [63:0] standin_tag(input logic [255:0] data);
    logic [63:0] hash;
    hash = 64'h9E37_79B9_7F4A_7C15;
    for (int part = 0; part < 4; part++) begin
      hash = (hash ^ data[64 * part +: 64]) * 64'hBF58_476D_1CE4_E5B9;
      hash = hash ^ (hash >> 29);
    end
    return hash;
  endfunction

  function automatic logic [255:0] record_message(input logic [127:0] root, input logic [31:0] generation_value,
                                                  input logic [31:0] value);
    logic [127:0] info;
    info = {32'd0, generation_value, value, 28'd0, 4'h3};
    return {beat_to_block(info), beat_to_block(root)};
  endfunction

  function automatic logic [63:0] record_tag(input logic [127:0] root, input logic [31:0] generation_value,
                                             input logic [31:0] value);
    return standin_tag(record_message(root, generation_value, value));
  endfunction

  function automatic logic [127:0] bump_root(input logic [127:0] root, input logic [19:0] node);
    logic [127:0] result;
    int slot;
    result = root;
    slot = int'(node[1:0]);
    result[64 + 8 * slot +: 8] = root[64 + 8 * slot +: 8] + 8'd1;
    return result;
  endfunction

  // CHECKS
  string test_name;
  int    test_failures;
  int    tests_passed;
  int    tests_failed;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      test_failures++;
      $display("FAIL %s: %s (cycle %0d)", test_name, what, cycle);
    end
  endtask

  // FLASH MODEL
  typedef struct packed {
    logic [31:0] store_delay;
    logic [31:0] respond_delay;
    logic        respond;
    logic        store;
    logic        force_error;
  } plan_type;

  typedef struct packed {
    logic [63:0]  store_due;
    logic [63:0]  respond_delay;
    logic         respond;
    logic         store;
    logic         force_error;
    logic [255:0] words;
  } pending_type;

  typedef struct packed {
    logic [63:0] due;
    logic [31:0] data;
    logic        last;
    logic        error;
  } response_type;

  longint       cycle;
  logic [31:0]  flash_record [8];
  bit           flash_has_record;
  logic [31:0]  packet [16];
  int           packet_length;
  logic [31:0]  last_write [9];
  int           write_packets;
  int           read_packets;
  int           bad_packets;
  plan_type     plans [$];
  pending_type  pending [$];
  response_type responses [$];
  longint       last_store_due;
  int           read_delay;
  bit           read_silent;
  int           read_error_word;            // error flag on this word of the next read answer, -1 none
  int           ready_mode;                 // 0 always, 1 every other cycle, 2 never
  bit           hold_at_write;
  int           reads_waiting;              // read requests behind writes not yet answered
  logic [31:0]  held_data;
  bit           held_last;
  bit           was_waiting;

  task automatic flash_clear();
    flash_has_record = 1'b0;
    for (int i = 0; i < 8; i++) begin
      flash_record[i] = 32'd0;
    end
    packet_length = 0;
    write_packets = 0;
    read_packets = 0;
    bad_packets = 0;
    plans.delete();
    pending.delete();
    responses.delete();
    last_store_due = 0;
    read_delay = 3;
    read_silent = 1'b0;
    read_error_word = -1;
    ready_mode = 0;
    hold_at_write = 1'b0;
    reads_waiting = 0;
  endtask

  task automatic flash_preload(input logic [127:0] root, input logic [31:0] generation_value,
                               input logic [31:0] value, input bit corrupt_tag);
    logic [63:0] tag;
    tag = record_tag(root, generation_value, value);
    if (corrupt_tag) begin
      tag[17] = !tag[17];
    end
    flash_record[0] = root[31:0];
    flash_record[1] = root[63:32];
    flash_record[2] = root[95:64];
    flash_record[3] = root[127:96];
    flash_record[4] = generation_value;
    flash_record[5] = value;
    flash_record[6] = tag[31:0];
    flash_record[7] = tag[63:32];
    flash_has_record = 1'b1;
  endtask

  function automatic plan_type default_plan();
    plan_type result;
    result.store_delay = 32'd2;
    result.respond_delay = 32'd1;
    result.respond = 1'b1;
    result.store = 1'b1;
    result.force_error = 1'b0;
    return result;
  endfunction

  function automatic plan_type make_plan(input int store_delay, input int respond_delay, input bit respond,
                                         input bit store, input bit force_error);
    plan_type result;
    result.store_delay = store_delay;
    result.respond_delay = respond_delay;
    result.respond = respond;
    result.store = store;
    result.force_error = force_error;
    return result;
  endfunction

  task automatic flash_packet();
    plan_type    plan;
    pending_type entry;
    longint      due;
    if (packet[0] == 32'd1 && packet_length == 9) begin
      write_packets++;
      for (int i = 0; i < 9; i++) begin
        last_write[i] = packet[i];
      end
      hold_at_write = hold_nodes;
      plan = default_plan();
      if (plans.size() != 0) begin
        plan = plans.pop_front();
      end
      due = cycle + longint'(plan.store_delay);
      if (due <= last_store_due) begin
        due = last_store_due + 1;
      end
      last_store_due = due;
      entry.store_due = due;
      entry.respond_delay = 64'(plan.respond_delay);
      entry.respond = plan.respond;
      entry.store = plan.store;
      entry.force_error = plan.force_error;
      for (int i = 0; i < 8; i++) begin
        entry.words[32 * i +: 32] = packet[i + 1];
      end
      pending.push_back(entry);
    end else if (packet[0] == 32'd2 && packet_length == 1) begin
      read_packets++;
      if (!read_silent) begin
        reads_waiting++;
      end
    end else begin
      bad_packets++;
    end
    packet_length = 0;
  endtask

  task automatic flash_read_answer();
    longint due;
    due = cycle + read_delay;
    foreach (responses[i]) begin
      if (responses[i].due >= due) begin
        due = responses[i].due + 1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      response_type word;
      word.due = due;
      word.data = flash_has_record ? flash_record[i] : 32'd0;
      word.last = i == 7;
      word.error = !flash_has_record || i == read_error_word;
      responses.push_back(word);
    end
    read_error_word = -1;
  endtask

  task automatic flash_apply(input pending_type entry);
    response_type word;
    logic [31:0]  value;
    bit           accept;
    value = entry.words[32 * 5 +: 32];
    accept = !entry.force_error && (!flash_has_record || value > flash_record[5]);
    if (accept && entry.store) begin
      for (int i = 0; i < 8; i++) begin
        flash_record[i] = entry.words[32 * i +: 32];
      end
      flash_has_record = 1'b1;
    end
    if (entry.respond) begin
      word.due = cycle + entry.respond_delay;
      word.data = accept ? value : flash_record[5];
      word.last = 1'b1;
      word.error = !accept;
      responses.push_back(word);
    end
  endtask

  always @(negedge clk) begin
    int           pick;
    response_type word;
    cycle++;

    case (ready_mode)
      0:       flash_req_ready = 1'b1;
      1:       flash_req_ready = !flash_req_ready;
      default: flash_req_ready = 1'b0;
    endcase

    // Request stream
    if (test_mode && flash_req_valid) begin
      check(1'b0, "flash_req_valid high in test mode");
    end
    if (was_waiting && !flash_req_valid && rst_n && dut.flash_state_q == 2'd1 && !test_mode && !dut.send_abort) begin
      check(1'b0, "flash_req_valid dropped before the handshake");
    end
    if (was_waiting && flash_req_valid && (flash_req_data != held_data || flash_req_last != held_last)) begin
      check(1'b0, "flash request word changed before the handshake");
    end
    was_waiting = flash_req_valid && !flash_req_ready;
    held_data = flash_req_data;
    held_last = flash_req_last;
    if (flash_req_valid && flash_req_ready) begin
      packet[packet_length[3:0]] = flash_req_data;
      packet_length++;
      if (flash_req_last) begin
        flash_packet();
      end
    end

    // Writes in order of arrival
    while (pending.size() != 0 && pending[0].store_due <= cycle) begin
      flash_apply(pending.pop_front());
    end

    // The controller answers in request order, so a read waits for the writes sent before it
    if (reads_waiting != 0 && pending.size() == 0) begin
      flash_read_answer();
      reads_waiting--;
    end

    // Response words, earliest due first
    pick = -1;
    for (int i = 0; i < responses.size(); i++) begin
      if (responses[i].due <= cycle && (pick < 0 || responses[i].due < responses[pick].due)) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      word = responses[pick];
      responses.delete(pick);
      flash_rsp_valid = 1'b1;
      flash_rsp_data = word.data;
      flash_rsp_last = word.last;
      flash_rsp_error = word.error;
    end else begin
      flash_rsp_valid = 1'b0;
      flash_rsp_data = 32'd0;
      flash_rsp_last = 1'b0;
      flash_rsp_error = 1'b0;
    end

  end

  // WALKER AND ENGINE STAND-IN
  logic [19:0] flushed [$];
  bit          flushed_epoch [$];
  longint      flush_due [$];
  logic [19:0] flush_due_node [$];
  bit          flush_due_error [$];
  int          flush_delay;
  logic [19:0] flush_error_node;
  int          flush_error_shots;
  int          flush_during_hold;
  longint      tag_due;
  logic [255:0] tag_data;
  bit          tag_pending;
  int          seal_jobs;
  int          bad_seal_jobs;
  logic [255:0] seal_held_data;
  bit          seal_waiting;

  task automatic walker_clear();
    flushed.delete();
    flushed_epoch.delete();
    flush_due.delete();
    flush_due_node.delete();
    flush_due_error.delete();
    flush_delay = 4;
    flush_error_node = 20'hFFFFF;
    flush_error_shots = 0;
    flush_during_hold = 0;
    tag_pending = 1'b0;
    seal_jobs = 0;
    bad_seal_jobs = 0;
    seal_waiting = 1'b0;
  endtask

  always @(negedge clk) begin
    bit done_now;
    bit error_now;
    logic [19:0] node_now;

    flush_ready = (cycle % 3) != 0;
    seal_job_ready = (cycle % 4) != 1;

    // Flush requests
    if (flush_valid && hold_nodes) begin
      flush_during_hold++;
    end
    if (flush_valid && flush_ready) begin
      flushed.push_back(flush_node);
      flushed_epoch.push_back(epoch);
      flush_due.push_back(cycle + flush_delay);
      flush_due_node.push_back(flush_node);
      if (flush_node == flush_error_node && flush_error_shots > 0) begin
        flush_error_shots--;
        flush_due_error.push_back(1'b1);
      end else begin
        flush_due_error.push_back(1'b0);
      end
    end
    done_now = 1'b0;
    error_now = 1'b0;
    node_now = 20'd0;
    if (flush_due.size() != 0 && flush_due[0] <= cycle) begin
      void'(flush_due.pop_front());
      node_now = flush_due_node.pop_front();
      error_now = flush_due_error.pop_front();
      done_now = 1'b1;
    end
    flush_done = done_now;
    flush_error = error_now;
    root_write = done_now && !error_now;
    root_wdata = bump_root(root_block, node_now);

    // Record tag jobs
    if (seal_waiting && seal_job_valid && seal_job_data != seal_held_data) begin
      bad_seal_jobs++;
    end
    seal_waiting = seal_job_valid && !seal_job_ready;
    seal_held_data = seal_job_data;
    seal_tag_valid = 1'b0;
    if (seal_job_valid && seal_job_ready) begin
      seal_jobs++;
      tag_pending = 1'b1;
      tag_due = cycle + 22;
      tag_data = seal_job_data;
      if (seal_job_data[255:224] != 32'h0300_0000 || seal_job_data[159:128] != 32'd0) begin
        bad_seal_jobs++;
      end
    end
    if (tag_pending && tag_due <= cycle) begin
      tag_pending = 1'b0;
      seal_tag_valid = 1'b1;
      seal_tag = standin_tag(tag_data);
    end
  end

  // EVENT COUNTS
  int done_count;
  int reject_count;
  int flash_error_count;
  int sealed_count;
  int clear_count;

  always @(negedge clk) begin
    if (rst_n) begin
      done_count += int'(ev_cmd_done);
      reject_count += int'(ev_cmd_reject);
      flash_error_count += int'(ev_flash_error);
      sealed_count += int'(ev_sealed);
      clear_count += int'(cache_clear);
    end
  end

  // HELPERS
  task automatic start_test(input string name);
    test_name = name;
    test_failures = 0;
    rst_n = 1'b0;
    key_ready = 1'b1;
    cmd_restore = 1'b0;
    cmd_format = 1'b0;
    cmd_snapshot = 1'b0;
    cmd_lock = 1'b0;
    snap_interval = 32'd0;
    flash_timeout = 32'd200;
    brownout = 1'b0;
    writes_idle = 1'b1;
    log_valid = 1'b0;
    test_mode = 1'b0;
    repeat (3) @(negedge clk);
    flash_clear();
    walker_clear();
    done_count = 0;
    reject_count = 0;
    flash_error_count = 0;
    sealed_count = 0;
    clear_count = 0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic end_test();
    check(bad_packets == 0, "malformed flash packet");
    check(bad_seal_jobs == 0, "record tag job with a bad layout or unstable data");
    check(flush_during_hold == 0, "flush request while node jobs are held");
    if (test_failures == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
    end
  endtask

  task automatic pulse(input int which);
    @(negedge clk);
    case (which)
      0: cmd_restore = 1'b1;
      1: cmd_format = 1'b1;
      2: cmd_snapshot = 1'b1;
      default: cmd_lock = 1'b1;
    endcase
    @(negedge clk);
    cmd_restore = 1'b0;
    cmd_format = 1'b0;
    cmd_snapshot = 1'b0;
    cmd_lock = 1'b0;
  endtask

  localparam int RESTORE = 0;
  localparam int FORMAT = 1;
  localparam int SNAPSHOT = 2;
  localparam int LOCK = 3;

  task automatic wait_done(input int start, input int limit);
    for (int i = 0; i < limit; i++) begin
      if (done_count > start) begin
        break;
      end
      @(negedge clk);
    end
    check(done_count > start, "command did not complete");
  endtask

  task automatic command(input int which, input int limit);
    int start;
    start = done_count;
    pulse(which);
    wait_done(start, limit);
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_reject(input int which, input string what);
    int start_reject;
    int start_done;
    start_reject = reject_count;
    start_done = done_count;
    pulse(which);
    repeat (3) @(negedge clk);
    check(reject_count == start_reject + 1 && done_count == start_done, what);
  endtask

  // Inputs change on the falling edge, so log_ready seen here is what the next rising edge samples
  task automatic append(input logic [19:0] node);
    @(negedge clk);
    log_valid = 1'b1;
    log_node = node;
    while (!log_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    log_valid = 1'b0;
  endtask

  task automatic wait_for_flushes(input int count, input int limit);
    for (int i = 0; i < limit && flushed.size() < count; i++) begin
      @(negedge clk);
    end
    check(flushed.size() >= count, $sformatf("expected %0d flush requests, saw %0d", count, flushed.size()));
  endtask

  function automatic logic [127:0] written_root();
    return {last_write[4], last_write[3], last_write[2], last_write[1]};
  endfunction

  function automatic bit written_tag_good();
    return {last_write[8], last_write[7]} == record_tag(written_root(), last_write[5], last_write[6]);
  endfunction

  function automatic bit flash_holds_last_write();
    bit same;
    same = flash_has_record;
    for (int i = 0; i < 8; i++) begin
      same = same && flash_record[i] == last_write[i + 1];
    end
    return same;
  endfunction

  function automatic bit flushed_match(input logic [19:0] expected [$]);
    if (flushed.size() != expected.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (flushed[i] != expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic format_open();
    command(FORMAT, 600);
    check(root_valid, "format did not open the root");
  endtask

  // NODES
  localparam logic [19:0] NODE_A = {3'd0, 17'h00123};
  localparam logic [19:0] NODE_B = {3'd2, 17'h00041};
  localparam logic [19:0] NODE_C = {3'd5, 17'h00002};
  localparam logic [19:0] NODE_D = {3'd1, 17'h01FFF};
  localparam logic [19:0] NODE_E = {3'd3, 17'h000A7};
  localparam logic [19:0] NODE_F = {3'd4, 17'h0003C};
  localparam logic [19:0] NODE_G = {3'd0, 17'h1FFFE};
  localparam logic [127:0] SAVED_ROOT = 128'h0000_0003_0000_1100_0000_0000_0000_0042;

  // TESTS
  task automatic test_restore_good();
    start_test("restore_good");
    flash_preload(SAVED_ROOT, 32'd7, 32'd40, 1'b0);
    command(RESTORE, 600);
    check(read_packets == 1 && write_packets == 1, "restore is one read and one write");
    check(last_write[6] == 32'd41, "restore commits the stored value + 1");
    check(written_root() == SAVED_ROOT && last_write[5] == 32'd7, "restore commits the same root and generation");
    check(written_tag_good(), "record tag of the restore commit");
    check(root_valid && !restore_failed, "root valid after restore");
    check(monotonic == 32'd41 && session == 32'd41 && generation == 32'd7 && root_block == SAVED_ROOT,
          "restored root, generation, committed and session values");
    check(clear_count == 1, "one cache clear");
    check(flash_holds_last_write(), "flash holds the new record");
    end_test();
  endtask

  task automatic test_restore_bad_tag();
    int start;
    start_test("restore_bad_tag");
    flash_preload(SAVED_ROOT, 32'd7, 32'd40, 1'b1);
    command(RESTORE, 600);
    check(restore_failed && !root_valid, "bad tag fails the restore");
    check(write_packets == 0, "no commit after a bad tag");
    check(clear_count == 0, "no cache clear after a bad tag");
    check(monotonic == 32'd40, "MONOTONIC holds the value read");
    start = done_count;
    pulse(RESTORE);
    repeat (2) @(negedge clk);
    check(!restore_failed && cmd_busy && reject_count == 0, "a second restore after a failure is accepted");
    wait_done(start, 600);
    repeat (2) @(negedge clk);
    check(read_packets == 2 && restore_failed && !root_valid && write_packets == 0, "the second restore fails the same way");
    command(FORMAT, 600);
    check(root_valid && !restore_failed, "format opens after a failed restore");
    check(last_write[6] == 32'd41 && generation == 32'd41, "format uses the value after the one read");
    check(written_root() == 128'd0 && written_tag_good(), "format record");
    end_test();
  endtask

  task automatic test_restore_none();
    start_test("restore_none");
    command(RESTORE, 600);
    check(read_packets == 1 && write_packets == 0, "restore without a record does not commit");
    check(restore_failed && !root_valid, "restore without a record fails");
    check(flash_error_count == 0, "no record is not a flash error");
    check(seal_jobs == 0, "no tag job without a record");
    command(FORMAT, 600);
    check(root_valid && generation == 32'd1 && monotonic == 32'd1, "format on an empty flash");
    end_test();
  endtask

  task automatic test_restore_error_word();
    start_test("restore_error_word");
    flash_preload(SAVED_ROOT, 32'd7, 32'd40, 1'b0);
    read_error_word = 3;
    command(RESTORE, 600);
    check(restore_failed && !root_valid && write_packets == 0, "an error flag on one word means no record");
    check(seal_jobs == 0, "no tag job for a flagged record");
    end_test();
  endtask

  task automatic test_format();
    start_test("format");
    command(FORMAT, 600);
    check(write_packets == 1 && read_packets == 0, "format is one write");
    check(last_write[6] == 32'd1 && last_write[5] == 32'd1 && written_root() == 128'd0, "format record");
    check(written_tag_good(), "format record tag");
    check(root_valid && generation == 32'd1 && monotonic == 32'd1 && session == 32'd1 && root_block == 128'd0, "format status");
    check(clear_count == 1, "format clears the cache");
    check(flash_holds_last_write(), "flash holds the format record");
    expect_reject(FORMAT, "format refused while the root is valid");
    end_test();
  endtask

  task automatic test_lock();
    int start;
    start_test("lock");
    start = done_count;
    pulse(LOCK);
    repeat (2) @(negedge clk);
    check(done_count == start + 1 && format_locked, "lock completes");
    expect_reject(FORMAT, "format refused while locked");
    check(write_packets == 0, "no packet after a refused format");
    flash_preload(SAVED_ROOT, 32'd9, 32'd12, 1'b0);
    command(RESTORE, 600);
    check(root_valid && monotonic == 32'd13 && session == 32'd13, "restore works while locked");
    end_test();
  endtask

  task automatic test_timed_snapshot();
    longint       start;
    logic [127:0] expected_root;
    logic [19:0]  first_nodes [$];
    logic [19:0]  all_nodes [$];
    start_test("timed_snapshot");
    format_open();
    flush_delay = 12;
    snap_interval = 32'd300;
    start = cycle;
    append(NODE_A);
    append(NODE_B);
    append(NODE_C);
    wait_for_flushes(1, 400);
    check(cycle - start >= 298, $sformatf("first tick %0d cycles after the timer was set, before its interval", cycle - start));
    append(NODE_D);
    append(NODE_E);
    for (int i = 0; i < 600 && write_packets < 2; i++) begin
      @(negedge clk);
    end
    first_nodes = '{NODE_A, NODE_B, NODE_C};
    check(flushed_match(first_nodes), "first snapshot flushes the records of the closed bank only");
    check(flushed_epoch.size() == 3 && flushed_epoch[0] == 1'b1 && flushed_epoch[2] == 1'b1, "boundary before the flush");
    expected_root = bump_root(bump_root(bump_root(128'd0, NODE_A), NODE_B), NODE_C);
    check(write_packets == 2 && written_root() == expected_root, "first snapshot commits the flushed root");
    check(last_write[6] == 32'd2 && last_write[5] == 32'd1 && written_tag_good(), "first snapshot record");
    check(hold_at_write, "node jobs held during the commit");
    repeat (10) @(negedge clk);
    check(!hold_nodes && !snapshot_busy, "hold released after the response");
    check(flash_holds_last_write(), "flash holds the first snapshot");
    wait_for_flushes(4, 400);
    append(NODE_F);
    append(NODE_G);
    for (int i = 0; i < 600 && write_packets < 3; i++) begin
      @(negedge clk);
    end
    all_nodes = '{NODE_A, NODE_B, NODE_C, NODE_D, NODE_E};
    check(flushed_match(all_nodes), "second snapshot flushes the records of the other bank");
    check(flushed_epoch.size() == 5 && flushed_epoch[3] == 1'b0, "second boundary");
    expected_root = bump_root(bump_root(expected_root, NODE_D), NODE_E);
    check(write_packets == 3 && written_root() == expected_root && last_write[6] == 32'd3, "second snapshot record");
    for (int i = 0; i < 900 && write_packets < 4; i++) begin
      @(negedge clk);
    end
    all_nodes = '{NODE_A, NODE_B, NODE_C, NODE_D, NODE_E, NODE_F, NODE_G};
    check(flushed_match(all_nodes), "third snapshot flushes the records logged during the second");
    check(flushed_epoch.size() == 7 && flushed_epoch[5] == 1'b1, "third boundary");
    expected_root = bump_root(bump_root(expected_root, NODE_F), NODE_G);
    check(write_packets == 4 && written_root() == expected_root && last_write[6] == 32'd4, "third snapshot record");
    repeat (10) @(negedge clk);
    check(session == 32'd1 && monotonic == 32'd4, "session value holds across snapshots, MONOTONIC follows the commits");
    end_test();
  endtask

  task automatic test_timer_idle();
    logic [19:0] expected [$];
    start_test("timer_idle");
    format_open();
    flush_delay = 12;
    snap_interval = 32'd300;
    append(NODE_A);
    for (int i = 0; i < 800 && write_packets < 2; i++) begin
      @(negedge clk);
    end
    expected = '{NODE_A};
    check(write_packets == 2 && flushed_match(expected), "a tick with a record commits it");
    repeat (700) @(negedge clk);
    check(write_packets == 2, "no timed snapshot without records");
    append(NODE_B);
    for (int i = 0; i < 800 && write_packets < 3; i++) begin
      @(negedge clk);
    end
    expected = '{NODE_A, NODE_B};
    check(flushed_match(expected) && write_packets == 3 && last_write[6] == 32'd3, "the next tick commits the new record");
    end_test();
  endtask

  task automatic test_flash_error();
    start_test("flash_error");
    format_open();
    plans.push_back(make_plan(2, 1, 1'b1, 1'b1, 1'b1));
    append(NODE_A);
    command(SNAPSHOT, 800);
    check(write_packets == 2 && last_write[6] == 32'd2, "snapshot sent");
    check(flash_error_count == 1, "error response raises a flash error");
    check(read_packets == 0, "no read-back after an error response");
    check(flash_record[5] == 32'd1 && monotonic == 32'd1, "previous record stays, and its value is learned");
    for (int i = 0; i < 300 && write_packets < 3; i++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    check(write_packets == 3 && last_write[6] == 32'd2, "failed commit retried at once with the stored value + 1");
    check(flash_error_count == 1, "retry succeeds");
    check(flash_holds_last_write() && written_tag_good(), "flash holds the retry");
    check(written_root() == bump_root(128'd0, NODE_A), "retry commits the flushed root");
    check(monotonic == 32'd2 && session == 32'd1, "MONOTONIC follows the retry");
    check(!hold_nodes && !snapshot_busy && !cmd_busy, "idle after the retry");
    append(NODE_B);
    command(SNAPSHOT, 800);
    check(write_packets == 4 && last_write[6] == 32'd3 && flash_holds_last_write(), "next snapshot");
    check(written_root() == bump_root(bump_root(128'd0, NODE_A), NODE_B), "next snapshot commits the present root");
    end_test();
  endtask

  task automatic test_late_retry();
    start_test("late_retry");
    format_open();

    // Stored, answered after the time-out and before the read-back
    plans.push_back(make_plan(300, 0, 1'b1, 1'b1, 1'b0));
    append(NODE_A);
    command(SNAPSHOT, 1200);
    check(flash_error_count == 1 && read_packets == 1, "time-out, flash error and read-back");
    check(write_packets == 2 && flash_record[5] == 32'd2 && flash_holds_last_write(), "late write stored");
    repeat (40) @(negedge clk);
    check(write_packets == 2 && monotonic == 32'd2 && !snapshot_busy, "read-back completes the commit past the late answer");

    // Rejected, answered after the time-out: the value is sent again only after the read-back shows it was not stored
    plans.push_back(make_plan(300, 0, 1'b1, 1'b0, 1'b1));
    append(NODE_B);
    command(SNAPSHOT, 1200);
    check(flash_error_count == 2 && read_packets == 2, "late rejection: one flash error and a read-back");
    for (int i = 0; i < 300 && write_packets < 4; i++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    check(write_packets == 4 && last_write[6] == 32'd3, "retry carries the stored value + 1");
    check(flash_error_count == 2 && flash_holds_last_write() && monotonic == 32'd3, "retry completes");
    check(written_root() == bump_root(bump_root(128'd0, NODE_A), NODE_B), "retry commits the present root");
    end_test();
  endtask

  task automatic test_timeout_readback();
    start_test("timeout_readback");
    plans.push_back(make_plan(2, 0, 1'b0, 1'b1, 1'b0));
    command(FORMAT, 1200);
    check(flash_error_count == 1 && read_packets == 1, "silent flash: flash error and read-back");
    check(root_valid && monotonic == 32'd1, "read-back of the stored record completes the commit");
    plans.push_back(make_plan(2, 0, 1'b0, 1'b0, 1'b0));
    append(NODE_A);
    command(SNAPSHOT, 1200);
    check(flash_error_count == 2 && read_packets == 2, "lost write: flash error and read-back");
    check(flash_record[5] == 32'd1 && write_packets == 2, "lost write left the old record");
    for (int i = 0; i < 300 && write_packets < 3; i++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    check(write_packets == 3 && last_write[6] == 32'd2, "retry after a lost write carries the value read back + 1");
    check(flash_error_count == 2 && flash_holds_last_write() && monotonic == 32'd2, "retry completes");
    append(NODE_B);
    command(SNAPSHOT, 1200);
    check(write_packets == 4 && last_write[6] == 32'd3 && flash_holds_last_write(), "next snapshot after the retry");
    end_test();
  endtask

  task automatic test_brownout_mid_flush();
    logic [127:0] expected_root;
    logic [19:0]  all_nodes [$];
    int           flushes_before;
    int           packets_before;
    bit           stopped;
    start_test("brownout_mid_flush");
    format_open();
    flush_delay = 20;
    append(NODE_A);
    append(NODE_B);
    append(NODE_C);
    pulse(SNAPSHOT);
    wait_for_flushes(2, 400);
    append(NODE_D);
    @(negedge clk);
    brownout = 1'b1;
    writes_idle = 1'b0;
    @(negedge clk);
    check(aw_stop, "aw_stop right after the brownout");
    for (int i = 0; i < 600 && write_packets < 2; i++) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    check(write_packets == 2 && flushed.size() == 3, "running snapshot finishes first");
    flushes_before = flushed.size();
    packets_before = write_packets;
    stopped = 1'b1;
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      stopped = stopped && aw_stop && !writes_closed && !flush_valid;
    end
    check(stopped && flushed.size() == flushes_before && write_packets == packets_before, "seal waits for writes to finish");
    writes_idle = 1'b1;
    wait_for_flushes(4, 200);
    append(NODE_E);
    for (int i = 0; i < 2000 && !sealed; i++) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    all_nodes = '{NODE_A, NODE_B, NODE_C, NODE_D, NODE_E};
    check(flushed_match(all_nodes), "seal flushes both banks and the records logged during the seal");
    expected_root = 128'd0;
    for (int i = 0; i < 5; i++) begin
      expected_root = bump_root(expected_root, all_nodes[i]);
    end
    check(sealed && sealed_count == 1 && writes_closed && !aw_stop, "sealed, writes closed");
    check(write_packets == 3 && flash_error_count == 0, "one seal commit");
    check(written_root() == expected_root && flash_holds_last_write(), "seal record holds the final root");
    check(last_write[6] == 32'd3 && written_tag_good(), "seal record");
    check(!snapshot_busy && !hold_nodes, "idle after the seal");
    expect_reject(SNAPSHOT, "snapshot refused after the seal");
    end_test();
  endtask

  task automatic test_brownout_seal_error();
    start_test("brownout_seal_error");
    format_open();
    append(NODE_A);
    plans.push_back(make_plan(2, 1, 1'b1, 1'b1, 1'b1));
    @(negedge clk);
    brownout = 1'b1;
    for (int i = 0; i < 1000 && !sealed; i++) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    check(sealed && sealed_count == 1 && writes_closed && !aw_stop, "sealed after a failed seal commit");
    check(write_packets == 3 && flash_error_count == 1, "failed seal commit retried");
    check(last_write[6] == 32'd2 && flash_holds_last_write(), "seal retry carries the stored value + 1");
    check(written_root() == bump_root(128'd0, NODE_A), "seal retry record");
    end_test();
  endtask

  task automatic test_brownout_before_root();
    start_test("brownout_before_root");
    @(negedge clk);
    brownout = 1'b1;
    @(negedge clk);
    check(aw_stop, "aw_stop right after the brownout");
    repeat (10) @(negedge clk);
    check(writes_closed && !aw_stop && sealed && sealed_count == 1, "writes closed and sealed at once");
    check(write_packets == 0 && read_packets == 0, "no flash access before the root is valid");
    expect_reject(FORMAT, "format refused after a brownout");
    expect_reject(RESTORE, "restore refused after a brownout");
    repeat (50) @(negedge clk);
    check(write_packets == 0, "still no flash access");
    end_test();
  endtask

  task automatic test_test_mode();
    start_test("test_mode");
    flash_timeout = 32'd1000;
    ready_mode = 1;
    pulse(FORMAT);
    for (int i = 0; i < 200 && packet_length < 4; i++) begin
      @(negedge clk);
    end
    test_mode = 1'b1;
    repeat (30) @(negedge clk);
    test_mode = 1'b0;
    for (int i = 0; i < 600 && !root_valid; i++) begin
      @(negedge clk);
    end
    check(root_valid && write_packets == 1, "packet completes after test mode");
    check(last_write[6] == 32'd1 && written_tag_good() && flash_holds_last_write(), "packet intact across test mode");
    end_test();
  endtask

  task automatic test_request_timeout();
    bit released;
    start_test("request_timeout");
    ready_mode = 2;
    pulse(FORMAT);
    for (int i = 0; i < 400 && flash_error_count == 0; i++) begin
      @(negedge clk);
    end
    @(negedge clk);
    released = !flash_req_valid;
    repeat (20) @(negedge clk);
    check(flash_error_count == 1 && released, "a word not taken in time is withdrawn with a flash error");
    check(!root_valid && done_count == 1 && write_packets == 0, "format ends without a commit");
    ready_mode = 0;
    command(FORMAT, 600);
    check(root_valid && last_write[6] == 32'd2 && flash_holds_last_write(), "next format uses a new value");
    end_test();
  endtask

  task automatic test_log_full();
    bit stalled;
    logic [19:0] expected [$];
    start_test("log_full");
    flash_timeout = 32'd4000;
    format_open();
    flush_delay = 1;
    plans.push_back(make_plan(2, 1500, 1'b1, 1'b1, 1'b0));
    append(NODE_A);
    pulse(SNAPSHOT);
    for (int i = 0; i < 300 && !hold_nodes; i++) begin
      @(negedge clk);
    end
    check(hold_nodes, "commit in flight");
    for (int i = 0; i < 512; i++) begin
      append({3'd0, 17'(i * 7 + 1)});
    end
    check(hold_nodes, "bank filled while the commit waits");
    @(negedge clk);
    log_valid = 1'b1;
    log_node = NODE_E;
    stalled = 1'b0;
    while (!log_ready) begin
      stalled = 1'b1;
      @(negedge clk);
    end
    check(stalled, "a full bank stalls the log while the other is busy");
    check(write_packets == 2 && epoch == 1'b0, "record taken after the next boundary");
    @(negedge clk);
    log_valid = 1'b0;
    for (int i = 0; i < 8000 && write_packets < 3; i++) begin
      @(negedge clk);
    end
    expected.push_back(NODE_A);
    for (int i = 0; i < 512; i++) begin
      expected.push_back({3'd0, 17'(i * 7 + 1)});
    end
    check(flushed_match(expected), "full bank flushed in order");
    check(write_packets == 3 && last_write[6] == 32'd3, "full bank committed");
    end_test();
  endtask

  task automatic test_flush_error();
    logic [19:0] expected [$];
    start_test("flush_error");
    format_open();
    flush_error_node = NODE_B;
    flush_error_shots = 1;
    append(NODE_A);
    append(NODE_B);
    append(NODE_C);
    command(SNAPSHOT, 800);
    check(flash_error_count == 0, "a failed flush is no flash error");
    for (int i = 0; i < 600 && write_packets < 2; i++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    expected = '{NODE_A, NODE_B, NODE_A, NODE_B, NODE_C};
    check(flushed_match(expected), "closed bank flushed again from its first record, at once");
    check(write_packets == 2 && last_write[6] == 32'd2 && flash_holds_last_write(), "commit after the retried flush");
    check(flash_error_count == 0 && !snapshot_busy && !hold_nodes, "snapshot ends");
    append(NODE_D);
    command(SNAPSHOT, 1200);
    expected = '{NODE_A, NODE_B, NODE_A, NODE_B, NODE_C, NODE_D};
    check(flushed_match(expected), "next snapshot flushes only the new record");
    check(write_packets == 3 && last_write[6] == 32'd3 && flash_holds_last_write(), "next commit");
    end_test();
  endtask

  task automatic test_command_rules();
    start_test("command_rules");
    key_ready = 1'b0;
    expect_reject(FORMAT, "format needs the key");
    expect_reject(RESTORE, "restore needs the key");
    expect_reject(SNAPSHOT, "snapshot needs a root");
    key_ready = 1'b1;
    flash_preload(SAVED_ROOT, 32'd3, 32'd5, 1'b0);
    command(RESTORE, 600);
    check(root_valid, "restore");
    expect_reject(RESTORE, "restore refused while the root is valid");
    command(SNAPSHOT, 600);
    check(write_packets == 2 && last_write[6] == 32'd7, "snapshot command on an empty bank commits");
    end_test();
  endtask

  // MAIN
  initial begin
    string selected;
    tests_passed = 0;
    tests_failed = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    if (selected == "all" || selected == "restore_good") test_restore_good();
    if (selected == "all" || selected == "restore_bad_tag") test_restore_bad_tag();
    if (selected == "all" || selected == "restore_none") test_restore_none();
    if (selected == "all" || selected == "restore_error_word") test_restore_error_word();
    if (selected == "all" || selected == "format") test_format();
    if (selected == "all" || selected == "lock") test_lock();
    if (selected == "all" || selected == "timed_snapshot") test_timed_snapshot();
    if (selected == "all" || selected == "timer_idle") test_timer_idle();
    if (selected == "all" || selected == "flash_error") test_flash_error();
    if (selected == "all" || selected == "late_retry") test_late_retry();
    if (selected == "all" || selected == "timeout_readback") test_timeout_readback();
    if (selected == "all" || selected == "brownout_mid_flush") test_brownout_mid_flush();
    if (selected == "all" || selected == "brownout_seal_error") test_brownout_seal_error();
    if (selected == "all" || selected == "brownout_before_root") test_brownout_before_root();
    if (selected == "all" || selected == "test_mode") test_test_mode();
    if (selected == "all" || selected == "request_timeout") test_request_timeout();
    if (selected == "all" || selected == "log_full") test_log_full();
    if (selected == "all" || selected == "flush_error") test_flush_error();
    if (selected == "all" || selected == "command_rules") test_command_rules();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || tests_passed == 0) begin
      $fatal(1, "sealer unit tests failed");
    end
    $finish;
  end

endmodule
