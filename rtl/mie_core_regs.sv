// Control and status registers on the core clock.
module mie_core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ACCESS FROM THE CROSSING
  input  logic         c_valid,
  input  logic         c_write,
  input  logic [7:0]   c_addr,
  input  logic [31:0]  c_wdata,
  output logic [31:0]  c_rdata,
  output logic         irq,

  // CONFIGURATION
  output logic [127:0] key,           // AES byte order
  output logic [31:0]  data_base,
  output logic [31:0]  tag_base,
  output logic [31:0]  node_base,
  output logic [31:0]  snap_interval,
  output logic [31:0]  flash_timeout,

  // COMMANDS, ONE CYCLE EACH
  output logic         cmd_key_load,
  output logic         cmd_restore,
  output logic         cmd_format,
  output logic         cmd_snapshot,
  output logic         cmd_lock,

  // STATUS
  input  logic         key_ready,
  input  logic         root_valid,
  input  logic         restore_failed,
  input  logic         sealed,
  input  logic         snapshot_busy,
  input  logic         format_locked,
  input  logic         cmd_busy,
  input  logic         counter_limit, // some line writes are refused until the next session
  input  logic [31:0]  generation,
  input  logic [31:0]  monotonic,

  // EVENTS, ONE CYCLE EACH
  input  logic         ev_integrity,  // a line or node failed verification
  input  logic [19:0]  ev_integrity_index,
  input  logic         ev_dram_error,
  input  logic         ev_flash_error,
  input  logic         ev_cmd_done,
  input  logic         ev_cmd_reject,
  input  logic         ev_sealed
);

  // REGISTER OFFSETS
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h04;
  localparam logic [7:0] ADDR_COMMAND       = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS    = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE    = 8'h10;
  localparam logic [7:0] ADDR_SNAP_INTERVAL = 8'h14;
  localparam logic [7:0] ADDR_FLASH_TIMEOUT = 8'h18;
  localparam logic [7:0] ADDR_ERROR_COUNT   = 8'h1C;
  localparam logic [7:0] ADDR_KEY0          = 8'h20;
  localparam logic [7:0] ADDR_KEY1          = 8'h24;
  localparam logic [7:0] ADDR_KEY2          = 8'h28;
  localparam logic [7:0] ADDR_KEY3          = 8'h2C;
  localparam logic [7:0] ADDR_DATA_BASE     = 8'h30;
  localparam logic [7:0] ADDR_TAG_BASE      = 8'h34;
  localparam logic [7:0] ADDR_NODE_BASE     = 8'h38;
  localparam logic [7:0] ADDR_GENERATION    = 8'h40;
  localparam logic [7:0] ADDR_MONOTONIC     = 8'h44;
  localparam logic [7:0] ADDR_ERROR_INDEX   = 8'h48;

  localparam logic [31:0] ID_VALUE              = 32'h4D49_4501;
  localparam logic [31:0] FLASH_TIMEOUT_DEFAULT = 32'd100000;

  // DECODE
  logic [7:0] word_addr;
  logic       write_access;
  logic       write_command;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_snap_interval;
  logic       write_flash_timeout;
  logic       write_data_base;
  logic       write_tag_base;
  logic       write_node_base;
  logic [3:0] write_key;

  // Bits [1:0] of the offset are ignored, because the fabric side only lets word accesses through
  assign word_addr           = {c_addr[7:2], 2'b00};
  assign write_access        = c_valid & c_write;
  assign write_command       = write_access & (word_addr == ADDR_COMMAND);
  assign write_irq_status    = write_access & (word_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable    = write_access & (word_addr == ADDR_IRQ_ENABLE);
  assign write_snap_interval = write_access & (word_addr == ADDR_SNAP_INTERVAL);
  assign write_flash_timeout = write_access & (word_addr == ADDR_FLASH_TIMEOUT);
  assign write_data_base     = write_access & (word_addr == ADDR_DATA_BASE);
  assign write_tag_base      = write_access & (word_addr == ADDR_TAG_BASE);
  assign write_node_base     = write_access & (word_addr == ADDR_NODE_BASE);
  assign write_key[0]        = write_access & (word_addr == ADDR_KEY0);
  assign write_key[1]        = write_access & (word_addr == ADDR_KEY1);
  assign write_key[2]        = write_access & (word_addr == ADDR_KEY2);
  assign write_key[3]        = write_access & (word_addr == ADDR_KEY3);

  // CONFIGURATION REGISTERS
  logic [25:0] data_base_high;
  logic [27:0] tag_base_high;
  logic [26:0] node_base_high;
  logic        data_base_clock;
  logic        tag_base_clock;
  logic        node_base_clock;
  logic        snap_interval_clock;

  mie_clock_gate u_data_base_gate (
    .clk     (clk),
    .en      (write_data_base),
    .test_en (scan_en),
    .gclk    (data_base_clock)
  );

  always_ff @(posedge data_base_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_base_high <= '0;
    end else begin
      data_base_high <= c_wdata[31:6];
    end
  end

  mie_clock_gate u_tag_base_gate (
    .clk     (clk),
    .en      (write_tag_base),
    .test_en (scan_en),
    .gclk    (tag_base_clock)
  );

  always_ff @(posedge tag_base_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_base_high <= '0;
    end else begin
      tag_base_high <= c_wdata[31:4];
    end
  end

  mie_clock_gate u_node_base_gate (
    .clk     (clk),
    .en      (write_node_base),
    .test_en (scan_en),
    .gclk    (node_base_clock)
  );

  always_ff @(posedge node_base_clock or negedge rst_n) begin
    if (!rst_n) begin
      node_base_high <= '0;
    end else begin
      node_base_high <= c_wdata[31:5];
    end
  end

  mie_clock_gate u_snap_interval_gate (
    .clk     (clk),
    .en      (write_snap_interval),
    .test_en (scan_en),
    .gclk    (snap_interval_clock)
  );

  always_ff @(posedge snap_interval_clock or negedge rst_n) begin
    if (!rst_n) begin
      snap_interval <= '0;
    end else begin
      snap_interval <= c_wdata;
    end
  end

  // The time-out stays on clk because its reset value is not zero. A two-state simulation that starts
  // in reset sees no reset edge, and behind a closed gate the register would keep zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_timeout <= FLASH_TIMEOUT_DEFAULT;
    end else if (write_flash_timeout) begin
      flash_timeout <= c_wdata;
    end
  end

  assign data_base = {data_base_high, 6'd0};
  assign tag_base  = {tag_base_high, 4'd0};
  assign node_base = {node_base_high, 5'd0};

  // KEY
  // KEYk byte j is key byte 4k+j, and key byte 0 sits in bits [127:120]
  for (genvar k = 0; k < 4; k++) begin : g_key_word
    logic key_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      (write_key[k]),
      .test_en (scan_en),
      .gclk    (key_clock)
    );

    always_ff @(posedge key_clock or negedge rst_n) begin
      if (!rst_n) begin
        key[127 - 32 * k -: 32] <= '0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          key[127 - 8 * (4 * k + j) -: 8] <= c_wdata[8 * j +: 8];
        end
      end
    end
  end

  // COMMANDS
  logic command_unknown;

  assign command_unknown = write_command & ((c_wdata == 32'd0) | (c_wdata > 32'd5));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_key_load <= 1'b0;
      cmd_restore  <= 1'b0;
      cmd_format   <= 1'b0;
      cmd_snapshot <= 1'b0;
      cmd_lock     <= 1'b0;
    end else begin
      cmd_key_load <= write_command & (c_wdata == 32'd1);
      cmd_restore  <= write_command & (c_wdata == 32'd2);
      cmd_format   <= write_command & (c_wdata == 32'd3);
      cmd_snapshot <= write_command & (c_wdata == 32'd4);
      cmd_lock     <= write_command & (c_wdata == 32'd5);
    end
  end

  // INTERRUPTS
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_events;
  logic [5:0] irq_clear;

  assign irq_events = {ev_sealed, ev_cmd_reject | command_unknown, ev_cmd_done, ev_flash_error, ev_dram_error, ev_integrity};
  assign irq_clear  = write_irq_status ? c_wdata[5:0] : 6'd0;

  // An event in the cycle of a clearing write stays set, so that it is never lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_irq_enable) begin
        irq_enable <= c_wdata[5:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // INTEGRITY ERRORS
  logic [31:0] error_count;
  logic [19:0] error_index;
  logic        error_clock;

  mie_clock_gate u_error_gate (
    .clk     (clk),
    .en      (ev_integrity),
    .test_en (scan_en),
    .gclk    (error_clock)
  );

  // The count keeps its select, because the gate still opens once it stays at 32'hFFFF_FFFF
  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      error_index <= '0;
    end else begin
      error_index <= ev_integrity_index;
      if (error_count != 32'hFFFF_FFFF) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] status;

  assign status = {24'd0, counter_limit, cmd_busy, format_locked, snapshot_busy, sealed, restore_failed, root_valid, key_ready};

  always_comb begin
    case (word_addr)
      ADDR_ID:            c_rdata = ID_VALUE;
      ADDR_STATUS:        c_rdata = status;
      ADDR_IRQ_STATUS:    c_rdata = {26'd0, irq_status};
      ADDR_IRQ_ENABLE:    c_rdata = {26'd0, irq_enable};
      ADDR_SNAP_INTERVAL: c_rdata = snap_interval;
      ADDR_FLASH_TIMEOUT: c_rdata = flash_timeout;
      ADDR_ERROR_COUNT:   c_rdata = error_count;
      ADDR_DATA_BASE:     c_rdata = data_base;
      ADDR_TAG_BASE:      c_rdata = tag_base;
      ADDR_NODE_BASE:     c_rdata = node_base;
      ADDR_GENERATION:    c_rdata = generation;
      ADDR_MONOTONIC:     c_rdata = monotonic;
      ADDR_ERROR_INDEX:   c_rdata = {12'd0, error_index};
      default:            c_rdata = 32'd0;
    endcase
  end

endmodule
