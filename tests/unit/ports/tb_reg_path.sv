// Unit testbench of the register path from AHB-Lite through the crossing to the core registers.
`timescale 1ns / 1ps

module tb_reg_path;

  localparam real HCLK_HALF = 10.0;

  localparam bit [7:0] ADDR_ID            = 8'h00;
  localparam bit [7:0] ADDR_STATUS        = 8'h04;
  localparam bit [7:0] ADDR_COMMAND       = 8'h08;
  localparam bit [7:0] ADDR_IRQ_STATUS    = 8'h0C;
  localparam bit [7:0] ADDR_IRQ_ENABLE    = 8'h10;
  localparam bit [7:0] ADDR_SNAP_INTERVAL = 8'h14;
  localparam bit [7:0] ADDR_FLASH_TIMEOUT = 8'h18;
  localparam bit [7:0] ADDR_ERROR_COUNT   = 8'h1C;
  localparam bit [7:0] ADDR_KEY0          = 8'h20;
  localparam bit [7:0] ADDR_DATA_BASE     = 8'h30;
  localparam bit [7:0] ADDR_TAG_BASE      = 8'h34;
  localparam bit [7:0] ADDR_NODE_BASE     = 8'h38;
  localparam bit [7:0] ADDR_GENERATION    = 8'h40;
  localparam bit [7:0] ADDR_MONOTONIC     = 8'h44;
  localparam bit [7:0] ADDR_ERROR_INDEX   = 8'h48;

  logic clk;
  logic hclk;
  logic rst_pin_n;
  logic hreset_pin_n;
  logic c_rst_n;
  logic h_rst_n;

  // AHB-LITE
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        ahb_irq;

  // INTERNAL
  logic         h_start;
  logic         h_write;
  logic [7:0]   h_addr;
  logic [31:0]  h_wdata;
  logic         h_done;
  logic         h_error;
  logic [31:0]  h_rdata;
  logic         h_irq;
  logic         c_valid;
  logic         c_write;
  logic [7:0]   c_addr;
  logic [31:0]  c_wdata;
  logic [31:0]  c_rdata;
  logic         c_irq;
  logic [127:0] key;
  logic [31:0]  data_base;
  logic [31:0]  tag_base;
  logic [31:0]  node_base;
  logic [31:0]  snap_interval;
  logic [31:0]  flash_timeout;
  logic         cmd_key_load;
  logic         cmd_restore;
  logic         cmd_format;
  logic         cmd_snapshot;
  logic         cmd_lock;
  logic [6:0]   status_bits;
  logic         ev_integrity;
  logic [19:0]  ev_integrity_index;
  logic         ev_dram_error;
  logic         ev_flash_error;
  logic         ev_cmd_done;
  logic         ev_cmd_reject;
  logic         ev_sealed;

  mie_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (c_rst_n)
  );

  mie_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hreset_pin_n),
    .test_mode (1'b0),
    .rst_out_n (h_rst_n)
  );

  mie_ahb_regs u_ahb (
    .hclk          (hclk),
    .hresetn       (h_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_irq       (ahb_irq),
    .h_start       (h_start),
    .h_write       (h_write),
    .h_addr        (h_addr),
    .h_wdata       (h_wdata),
    .h_done        (h_done),
    .h_error       (h_error),
    .h_rdata       (h_rdata),
    .h_irq         (h_irq)
  );

  mie_reg_cdc u_cdc (
    .hclk    (hclk),
    .h_rst_n (h_rst_n),
    .h_start (h_start),
    .h_write (h_write),
    .h_addr  (h_addr),
    .h_wdata (h_wdata),
    .h_done  (h_done),
    .h_error (h_error),
    .h_rdata (h_rdata),
    .h_irq   (h_irq),
    .clk     (clk),
    .c_rst_n (c_rst_n),
    .c_valid (c_valid),
    .c_write (c_write),
    .c_addr  (c_addr),
    .c_wdata (c_wdata),
    .c_rdata (c_rdata),
    .c_irq   (c_irq)
  );

  mie_core_regs u_core (
    .clk                (clk),
    .rst_n              (c_rst_n),
    .scan_en            (1'b0),
    .c_valid            (c_valid),
    .c_write            (c_write),
    .c_addr             (c_addr),
    .c_wdata            (c_wdata),
    .c_rdata            (c_rdata),
    .irq                (c_irq),
    .key                (key),
    .data_base          (data_base),
    .tag_base           (tag_base),
    .node_base          (node_base),
    .snap_interval      (snap_interval),
    .flash_timeout      (flash_timeout),
    .cmd_key_load       (cmd_key_load),
    .cmd_restore        (cmd_restore),
    .cmd_format         (cmd_format),
    .cmd_snapshot       (cmd_snapshot),
    .cmd_lock           (cmd_lock),
    .key_ready          (status_bits[0]),
    .root_valid         (status_bits[1]),
    .restore_failed     (status_bits[2]),
    .sealed             (status_bits[3]),
    .snapshot_busy      (status_bits[4]),
    .format_locked      (status_bits[5]),
    .cmd_busy           (status_bits[6]),
    .generation         (32'h0000_0007),
    .monotonic          (32'h0000_0123),
    .ev_integrity       (ev_integrity),
    .ev_integrity_index (ev_integrity_index),
    .ev_dram_error      (ev_dram_error),
    .ev_flash_error     (ev_flash_error),
    .ev_cmd_done        (ev_cmd_done),
    .ev_cmd_reject      (ev_cmd_reject),
    .ev_sealed          (ev_sealed)
  );

  // CLOCKS AND WATCHDOG
  // The fabric clock starts with an offset that the sweep tests change, so
  // that resets and accesses meet the crossing in every phase
  // A slower core clock (+clk_half=NS) widens the window of a late acknowledge
  real hclk_offset;
  real clk_half;

  initial begin
    if (!$value$plusargs("clk_half=%f", clk_half)) begin
      clk_half = 6.41;
    end
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_offset);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  int    errors;
  int    hcycle;
  int    ccycle;
  string fault;

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  always @(posedge clk) begin
    ccycle <= ccycle + 1;
  end

  initial begin
    #(3000000);
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR [hclk cycle %0d] %s", hcycle, what);
    end
  endtask

  // COMMAND PULSES
  int command_pulses[5];
  int command_long;

  always @(posedge clk) begin
    if (cmd_key_load) command_pulses[0]++;
    if (cmd_restore) command_pulses[1]++;
    if (cmd_format) command_pulses[2]++;
    if (cmd_snapshot) command_pulses[3]++;
    if (cmd_lock) command_pulses[4]++;
  end

  logic cmd_key_load_last;

  always @(posedge clk) begin
    cmd_key_load_last <= cmd_key_load;
    if (cmd_key_load && cmd_key_load_last) begin
      command_long++;
    end
  end

  // Core accesses made while the fabric side is in reset show that a sweep
  // reached the window in which a cut-off request is still served
  int late_accesses;

  always @(posedge clk) begin
    if (c_valid && !h_rst_n) begin
      late_accesses++;
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time: the address phase, then the data phase until
  // HREADYOUT. A response is checked to be a two-cycle ERROR or an OKAY.
  typedef struct {
    bit [31:0] data;
    bit        error;
    int        wait_cycles;
    bit        timed_out;
  } result_t;

  task automatic ahb_access(input bit write, input bit [31:0] addr, input bit [31:0] wdata,
                            output result_t result, input bit [2:0] size = 3'b010, input int limit = 200);
    bit previous_error_cycle;
    result.wait_cycles = 0;
    result.timed_out   = 1'b0;
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    previous_error_cycle = 1'b0;
    while (!hreadyout) begin
      check(!hresp || !previous_error_cycle, "ERROR lasts two cycles");
      previous_error_cycle = hresp;
      result.wait_cycles++;
      if (result.wait_cycles > limit) begin
        result.timed_out = 1'b1;
        break;
      end
      @(negedge hclk);
    end
    result.data  = hrdata;
    result.error = hresp;
    if (hresp) begin
      check(previous_error_cycle, "ERROR has its first cycle with HREADYOUT low");
    end
    check(!result.timed_out, $sformatf("access to 0x%02h finished", addr[7:0]));
  endtask

  task automatic write_reg(input bit [7:0] addr, input bit [31:0] data);
    result_t result;
    ahb_access(1'b1, {24'h0, addr}, data, result);
    check(!result.error, $sformatf("write to 0x%02h OKAY", addr));
  endtask

  task automatic read_reg(input bit [7:0] addr, output bit [31:0] data);
    result_t result;
    ahb_access(1'b0, {24'h0, addr}, 32'd0, result);
    check(!result.error, $sformatf("read of 0x%02h OKAY", addr));
    data = result.data;
  endtask

  task automatic expect_reg(input bit [7:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read_reg(addr, data);
    check(data == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // Retries an access that gets ERROR while the core is being seen out of reset
  task automatic read_until_okay(input bit [7:0] addr, output bit [31:0] data, output int attempts);
    result_t result;
    attempts = 0;
    do begin
      ahb_access(1'b0, {24'h0, addr}, 32'd0, result);
      attempts++;
    end while (result.error && (attempts < 20));
    check(!result.error, "core seen out of reset within 20 accesses");
    data = result.data;
  endtask

  task automatic pulse_event(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_pin_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    hreset_pin_n = 1'b0;
    hsel         = 1'b0;
    htrans       = 2'b00;
    repeat (cycles) @(negedge hclk);
    hreset_pin_n = 1'b1;
  endtask

  // TESTS
  task automatic test_first_access();
    result_t result;
    // Both resets end together and the very first hclk cycle carries an access
    @(negedge hclk);
    while (!h_rst_n) @(negedge hclk);
    ahb_access(1'b0, {24'h0, ADDR_ID}, 32'd0, result);
    if (result.error) begin
      bit [31:0] data;
      int attempts;
      read_until_okay(ADDR_ID, data, attempts);
      result.data = data;
    end
    check(result.data == 32'h4D49_4501, "ID after both resets");
  endtask

  task automatic test_registers();
    bit [31:0] data;
    result_t   result;
    bit [7:0]  enable_addr;
    enable_addr = (fault == "registers") ? ADDR_SNAP_INTERVAL : ADDR_IRQ_ENABLE;
    for (int i = 0; i < 3; i++) begin
      ahb_access(1'b0, {24'h0, ADDR_ID}, 32'd0, result);
      $display("register read: %0d wait cycles", result.wait_cycles);
    end
    expect_reg(ADDR_ID, 32'h4D49_4501, "ID");
    expect_reg(ADDR_FLASH_TIMEOUT, 32'd100000, "FLASH_TIMEOUT reset value");
    expect_reg(ADDR_SNAP_INTERVAL, 32'd0, "SNAP_INTERVAL reset value");
    write_reg(ADDR_SNAP_INTERVAL, 32'h0001_2345);
    write_reg(ADDR_FLASH_TIMEOUT, 32'h0000_0400);
    expect_reg(ADDR_SNAP_INTERVAL, 32'h0001_2345, "SNAP_INTERVAL");
    expect_reg(ADDR_FLASH_TIMEOUT, 32'h0000_0400, "FLASH_TIMEOUT");
    check(snap_interval == 32'h0001_2345 && flash_timeout == 32'h0000_0400, "interval and timeout outputs");
    write_reg(ADDR_DATA_BASE, 32'hFFFF_FFFF);
    write_reg(ADDR_TAG_BASE, 32'hFFFF_FFFF);
    write_reg(ADDR_NODE_BASE, 32'hFFFF_FFFF);
    expect_reg(ADDR_DATA_BASE, 32'hFFFF_FFC0, "DATA_BASE low bits zero");
    expect_reg(ADDR_TAG_BASE, 32'hFFFF_FFF0, "TAG_BASE low bits zero");
    expect_reg(ADDR_NODE_BASE, 32'hFFFF_FFE0, "NODE_BASE low bits zero");
    check(data_base == 32'hFFFF_FFC0 && tag_base == 32'hFFFF_FFF0 && node_base == 32'hFFFF_FFE0, "base outputs");
    for (int k = 0; k < 4; k++) begin
      write_reg(ADDR_KEY0 + 8'(4 * k), 32'h0302_0100 + 32'h0404_0404 * 32'(k));
      expect_reg(ADDR_KEY0 + 8'(4 * k), 32'd0, "KEY reads as zero");
    end
    check(key == 128'h0001_0203_0405_0607_0809_0A0B_0C0D_0E0F, "key in AES byte order");
    status_bits = 7'b101_0101;
    expect_reg(ADDR_STATUS, 32'h0000_0055, "STATUS");
    status_bits = 7'b010_1010;
    expect_reg(ADDR_STATUS, 32'h0000_002A, "STATUS other bits");
    status_bits = '0;
    expect_reg(ADDR_GENERATION, 32'h7, "GENERATION");
    expect_reg(ADDR_MONOTONIC, 32'h123, "MONOTONIC");
    expect_reg(8'h3C, 32'd0, "unmapped offset reads zero");
    write_reg(8'h3C, 32'hFFFF_FFFF);
    expect_reg(8'hFC, 32'd0, "unmapped offset stays zero");

    // Commands
    for (int code = 1; code <= 5; code++) begin
      write_reg(ADDR_COMMAND, 32'(code));
    end
    repeat (4) @(negedge clk);
    for (int i = 0; i < 5; i++) begin
      check(command_pulses[i] == 1, $sformatf("command %0d pulses once", i + 1));
    end
    check(command_long == 0, "command pulse lasts one cycle");
    expect_reg(ADDR_COMMAND, 32'd0, "COMMAND reads as zero");

    // Interrupts
    write_reg(ADDR_IRQ_STATUS, 32'h3F);
    expect_reg(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS clear");
    write_reg(enable_addr, 32'h0000_0005);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
    ev_integrity_index = 20'hABCDE;
    pulse_event(ev_integrity);
    pulse_event(ev_dram_error);
    pulse_event(ev_flash_error);
    pulse_event(ev_cmd_done);
    pulse_event(ev_sealed);
    write_reg(ADDR_COMMAND, 32'd9);
    expect_reg(ADDR_IRQ_STATUS, 32'h3F, "IRQ_STATUS events, unknown command rejected");
    repeat (8) @(negedge hclk);
    check(ahb_irq, "ahb_irq on an enabled event");
    write_reg(ADDR_IRQ_STATUS, 32'h05);
    expect_reg(ADDR_IRQ_STATUS, 32'h3A, "IRQ_STATUS write one to clear");
    repeat (8) @(negedge hclk);
    check(!ahb_irq, "ahb_irq low once enabled bits clear");
    expect_reg(ADDR_ERROR_COUNT, 32'd1, "ERROR_COUNT");
    expect_reg(ADDR_ERROR_INDEX, 32'h000A_BCDE, "ERROR_INDEX");
    force u_core.error_count = 32'hFFFF_FFFE;
    @(negedge clk);
    release u_core.error_count;
    pulse_event(ev_integrity);
    pulse_event(ev_integrity);
    expect_reg(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, "ERROR_COUNT saturates");

    // Non-word and unaligned accesses
    ahb_access(1'b0, {24'h0, ADDR_ID}, 32'd0, result, 3'b001);
    check(result.error, "halfword access gets ERROR");
    ahb_access(1'b1, {24'h0, ADDR_SNAP_INTERVAL}, 32'd1, result, 3'b000);
    check(result.error, "byte write gets ERROR");
    expect_reg(ADDR_SNAP_INTERVAL, 32'h0001_2345, "refused write leaves the register");
    ahb_access(1'b0, 32'h0000_0006, 32'd0, result);
    check(result.error, "unaligned word access gets ERROR");
  endtask

  // 2^32 events cannot be simulated, so the count is forced one below the limit
  // for a core cycle and released. The register keeps the forced value until
  // the next event opens its gate, and the first read shows that it did.
  task automatic test_error_saturation();
    bit [19:0] first_index;
    bit [19:0] second_index;
    first_index  = 20'h5A5A5;
    second_index = 20'hA5A5A;
    @(negedge clk);
    force u_core.error_count = 32'hFFFF_FFFE;
    @(negedge clk);
    release u_core.error_count;
    expect_reg(ADDR_ERROR_COUNT, 32'hFFFF_FFFE, "ERROR_COUNT holds the forced value");

    // Event that reaches the limit
    ev_integrity_index = first_index;
    pulse_event(ev_integrity);
    ev_integrity_index = '0;
    expect_reg(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, "ERROR_COUNT after the event that reaches the limit");
    expect_reg(ADDR_ERROR_INDEX, {12'd0, first_index}, "ERROR_INDEX after the event that reaches the limit");

    // Event at the limit
    ev_integrity_index = second_index;
    pulse_event(ev_integrity);
    ev_integrity_index = '0;
    expect_reg(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, "ERROR_COUNT after an event at the limit");
    expect_reg(ADDR_ERROR_INDEX, {12'd0, second_index}, "ERROR_INDEX after an event at the limit");
  endtask

  task automatic test_core_in_reset();
    result_t   result;
    bit [31:0] data;
    int        attempts;
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (20) @(negedge hclk);
    if (fault == "core_in_reset") begin
      rst_pin_n = 1'b1;
      repeat (20) @(negedge hclk);
    end
    ahb_access(1'b0, {24'h0, ADDR_ID}, 32'd0, result);
    check(result.error, "access during core reset gets ERROR");
    check(result.wait_cycles <= 4, $sformatf("ERROR comes at once (%0d wait cycles)", result.wait_cycles));
    ahb_access(1'b1, {24'h0, ADDR_SNAP_INTERVAL}, 32'd77, result);
    check(result.error, "write during core reset gets ERROR");
    rst_pin_n = 1'b1;
    read_until_okay(ADDR_ID, data, attempts);
  endtask

  // Core reset lands at each offset of an access; the access ends with OKAY
  // or ERROR, and the first good read afterwards returns the reset value
  task automatic test_core_reset_sweep();
    bit [31:0] data;
    int        attempts;
    result_t   result;
    int        ok_count;
    int        error_count;
    ok_count    = 0;
    error_count = 0;
    for (int offset = 0; offset < 40; offset++) begin
      write_reg(ADDR_FLASH_TIMEOUT, 32'h0000_5000 + 32'(offset));
      fork
        ahb_access(offset[0], {24'h0, ADDR_FLASH_TIMEOUT}, 32'h0000_6000, result);
        begin
          repeat (offset / 2) @(negedge clk);
          if (fault != "core_reset_sweep") begin
            core_reset(1 + offset % 3);
          end
        end
      join
      if (result.error) begin
        error_count++;
      end else begin
        ok_count++;
      end
      read_until_okay(ADDR_FLASH_TIMEOUT, data, attempts);
      check(data == 32'd100000, $sformatf("offset %0d: first read after core reset gives the reset value, got 0x%08h", offset, data));
    end
    $display("core reset sweep: %0d OKAY, %0d ERROR", ok_count, error_count);
  endtask

  // Fabric reset lands at each offset of a read of one register; the first
  // read afterwards of another register must return that register's value
  task automatic test_fabric_reset_sweep();
    bit [31:0] data;
    result_t   result;
    write_reg(ADDR_SNAP_INTERVAL, 32'h1111_1111);
    write_reg(ADDR_FLASH_TIMEOUT, 32'h2222_2222);
    late_accesses = 0;
    if (fault == "no_settle") begin
      force u_cdc.h_settle_count = 3'd4;
    end
    for (int offset = 0; offset < 60; offset++) begin
      fork
        begin
          ahb_access(1'b0, {24'h0, ADDR_SNAP_INTERVAL}, 32'd0, result, 3'b010, 30);
        end
        begin
          repeat (1 + offset / 4) @(negedge hclk);
          #(5.0 * (offset % 4));
          fabric_reset(1 + offset % 2);
        end
      join
      hsel   = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      while (!h_rst_n) @(negedge hclk);
      if (fault == "fabric_reset_sweep" && offset == 20) begin
        force u_cdc.c_ack_rdata = 32'h1111_1111;
      end
      ahb_access(1'b0, {24'h0, ADDR_FLASH_TIMEOUT}, 32'd0, result);
      release u_cdc.c_ack_rdata;
      check(!result.error, $sformatf("offset %0d: first access after fabric reset OKAY", offset));
      check(result.data == 32'h2222_2222, $sformatf("offset %0d: first read after fabric reset, got 0x%08h", offset, result.data));
    end
    $display("fabric reset sweep: %0d accesses served after the fabric reset began", late_accesses);
    check(late_accesses > 0, "sweep reached a request served after the fabric reset");
    // Interrupted writes land whole or not at all
    for (int offset = 0; offset < 30; offset++) begin
      write_reg(ADDR_SNAP_INTERVAL, 32'h3333_3333);
      fork
        ahb_access(1'b1, {24'h0, ADDR_SNAP_INTERVAL}, 32'h4444_4444, result, 3'b010, 30);
        begin
          repeat (1 + offset / 3) @(negedge hclk);
          #(6.0 * (offset % 3));
          fabric_reset(1);
        end
      join
      hsel   = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      while (!h_rst_n) @(negedge hclk);
      read_reg(ADDR_SNAP_INTERVAL, data);
      check(data == 32'h3333_3333 || data == 32'h4444_4444, $sformatf("offset %0d: interrupted write is whole, got 0x%08h", offset, data));
    end
  endtask

  task automatic test_both_resets();
    bit [31:0] data;
    int        attempts;
    write_reg(ADDR_SNAP_INTERVAL, 32'h5555_5555);
    fork
      core_reset(2);
      fabric_reset(1);
    join
    @(negedge hclk);
    while (!h_rst_n) @(negedge hclk);
    read_until_okay(ADDR_SNAP_INTERVAL, data, attempts);
    check(data == 32'd0, "SNAP_INTERVAL back to zero after both resets");
  endtask

  // SEQUENCE
  // One test alone runs with +test=NAME, every test without it
  string selected;
  int    tests_run;

  function automatic bit selects(input string name);
    if (selected == "all" || selected == name) begin
      tests_run++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    tests_run          = 0;
    hclk_offset        = 3.3;
    errors             = 0;
    hcycle             = 0;
    ccycle             = 0;
    command_long       = 0;
    rst_pin_n          = 1'b0;
    hreset_pin_n       = 1'b0;
    hsel               = 1'b0;
    haddr              = '0;
    htrans             = 2'b00;
    hwrite             = 1'b0;
    hsize              = 3'b010;
    hwdata             = '0;
    status_bits        = '0;
    ev_integrity       = 1'b0;
    ev_integrity_index = '0;
    ev_dram_error      = 1'b0;
    ev_flash_error     = 1'b0;
    ev_cmd_done        = 1'b0;
    ev_cmd_reject      = 1'b0;
    ev_sealed          = 1'b0;
    repeat (3) @(negedge hclk);
    check(hreadyout && !hresp && !ahb_irq, "AHB outputs idle in reset");
    check(!c_valid && !cmd_key_load && !c_irq, "core outputs idle in reset");
    rst_pin_n    = 1'b1;
    hreset_pin_n = 1'b1;
    test_first_access();
    if (selects("registers")) test_registers();
    if (selects("error_saturation")) test_error_saturation();
    if (selects("core_in_reset")) test_core_in_reset();
    if (selects("core_reset_sweep")) test_core_reset_sweep();
    if (selects("fabric_reset_sweep")) test_fabric_reset_sweep();
    if (selects("both_resets")) test_both_resets();
    check(tests_run > 0, $sformatf("test %s exists", selected));
    if (errors == 0) begin
      $display("PASS tb_reg_path test=%s fault=%s", selected, fault);
      $finish;
    end else begin
      $display("FAIL tb_reg_path test=%s fault=%s errors=%0d", selected, fault, errors);
      $fatal(1, "checks failed");
    end
  end

endmodule
