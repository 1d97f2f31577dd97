// Root sealer: root block, dirty-path log, snapshot, brownout seal, restore and format.
module mie_sealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,      // flash_req_valid forced low

  // FLASH REQUEST PORT
  output logic         flash_req_valid,
  input  logic         flash_req_ready,
  output logic [31:0]  flash_req_data,
  output logic         flash_req_last,
  input  logic         flash_rsp_valid,
  input  logic [31:0]  flash_rsp_data,
  input  logic         flash_rsp_last,
  input  logic         flash_rsp_error,

  // COMMANDS AND SETTINGS
  input  logic         key_ready,
  input  logic         cmd_restore,
  input  logic         cmd_format,
  input  logic         cmd_snapshot,
  input  logic         cmd_lock,
  input  logic [31:0]  snap_interval,  // core cycles; 0 stops the timer
  input  logic [31:0]  flash_timeout,  // core cycles
  input  logic         brownout,       // synchronized brownout_warn

  // STATUS
  output logic         root_valid,
  output logic         restore_failed,
  output logic         sealed,
  output logic         snapshot_busy,
  output logic         format_locked,
  output logic         cmd_busy,
  output logic [31:0]  generation,
  output logic [31:0]  monotonic,      // value of the last record read or committed
  output logic [31:0]  session,        // value committed when the root was last opened
  output logic         ev_flash_error,
  output logic         ev_cmd_done,
  output logic         ev_cmd_reject,
  output logic         ev_sealed,

  // ROOT BLOCK
  output logic [127:0] root_block,
  input  logic         root_write,     // walker: a level-5 write-back incremented a root minor
  input  logic [127:0] root_wdata,

  // TRAFFIC CONTROL
  output logic         aw_stop,        // brownout: the slave takes no new AW
  output logic         writes_closed,  // sealed: new writes get SLVERR
  input  logic         writes_idle,    // walker: no accepted write, queued re-sign or node write is left
  output logic         cache_clear,    // one cycle: format or restore drops every cached block
  output logic         hold_nodes,     // commit in flight: node-MAC jobs that have not started wait
  output logic         epoch,          // active log bank

  // DIRTY-PATH LOG
  input  logic         log_valid,      // a cached block went from clean to dirty through traffic
  input  logic [19:0]  log_node,       // {level, index in level}
  output logic         log_ready,      // low while both banks are busy

  // FLUSH
  output logic         flush_valid,    // write back this block and its path to the root
  output logic [19:0]  flush_node,
  input  logic         flush_ready,
  input  logic         flush_done,     // one cycle per accepted flush, every DRAM write returned
  input  logic         flush_error,    // with flush_done: a DRAM write failed

  // RECORD TAG ON AN ENGINE
  output logic         seal_job_valid,
  input  logic         seal_job_ready,
  output logic [255:0] seal_job_data,  // {block 1, block 0}, AES byte order
  input  logic         seal_tag_valid,
  input  logic [63:0]  seal_tag
);

  // CONSTANTS
  localparam logic [31:0] OP_WRITE      = 32'h0000_0001;
  localparam logic [31:0] OP_READ       = 32'h0000_0002;
  localparam logic [3:0]  RECORD_DOMAIN = 4'h3;
  localparam logic [9:0]  BANK_RECORDS  = 10'd512;

  typedef enum logic [1:0] {
    MODE_SNAPSHOT,
    MODE_SEAL,
    MODE_RESTORE,
    MODE_FORMAT
  } mode_type;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_BEGIN,
    STATE_BOUNDARY,
    STATE_FLUSH_READ,
    STATE_FLUSH_DATA,
    STATE_FLUSH_OFFER,
    STATE_FLUSH_WAIT,
    STATE_FLUSH_END,
    STATE_COMMIT,
    STATE_TAG_REQUEST,
    STATE_TAG_WAIT,
    STATE_FLASH_WAIT,
    STATE_READ_WAIT,
    STATE_FINISH
  } state_type;

  typedef enum logic [1:0] {
    FLASH_IDLE,
    FLASH_SEND,
    FLASH_WRITE_WAIT,
    FLASH_READ_WAIT
  } flash_state_type;

  // BYTE ORDER
  function automatic logic [127:0] aes_order(input logic [127:0] beat);
    for (int k = 0; k < 16; k++) begin
      aes_order[127 - 8*k -: 8] = beat[8*k +: 8];
    end
  endfunction

  // SEQUENCER STATE
  state_type    state_q;
  mode_type     mode_q;
  logic         root_valid_q;
  logic         restore_failed_q;
  logic         sealed_q;
  logic         format_locked_q;
  logic         epoch_q;
  logic [127:0] root_q;
  logic [31:0]  generation_q;
  logic [31:0]  session_q;            // value committed when the root was last opened
  logic [31:0]  monotonic_q;
  logic [31:0]  next_value_q;         // value for the next write packet
  logic         brownout_seen_q;
  logic         aw_stop_q;
  logic         writes_closed_q;
  logic         request_q;            // one snapshot pending
  logic         command_waiting_q;    // snapshot command not yet started
  logic         command_running_q;
  logic         snapshot_busy_q;
  logic         bounded_q;            // this snapshot has swapped banks
  logic         verify_q;             // tag job checks a record read from flash
  logic         success_q;
  logic         other_busy_q;         // closed bank holds records not yet flushed
  logic         uncommitted_q;        // last snapshot ended without a commit
  logic [9:0]   flush_index_q;
  logic         flush_valid_q;
  logic [19:0]  flush_node_q;
  logic         seal_job_valid_q;
  logic         hold_nodes_q;
  logic         cache_clear_q;
  logic [31:0]  timer_q;
  logic         ev_cmd_done_q;
  logic         ev_cmd_reject_q;
  logic         ev_sealed_q;
  logic         flash_start_write_q;
  logic         flash_start_read_q;

  // RECORD IN FLIGHT
  logic [127:0] record_root_q;
  logic [31:0]  record_generation_q;
  logic [31:0]  record_value_q;
  logic [63:0]  record_tag_q;

  // FLASH SIDE
  flash_state_type flash_state_q;
  logic         packet_write_q;       // record write, else record read
  logic         readback_q;           // read after a write time-out
  logic [3:0]   word_index_q;
  logic         word_held_q;          // output register holds a word not yet taken
  logic         flash_req_valid_q;
  logic [31:0]  flash_req_data_q;
  logic         flash_req_last_q;
  logic         response_valid_q;     // response port registered at the pin
  logic [31:0]  response_data_q;
  logic         response_last_q;
  logic         response_flag_q;
  logic [3:0]   response_index_q;
  logic         response_error_q;
  logic         response_mismatch_q;
  logic [31:0]  wait_count_q;
  logic         flash_done_q;
  logic         flash_ok_q;
  logic         learnt_valid_q;
  logic [31:0]  learnt_value_q;
  logic         ev_flash_error_q;

  // LOG WRITE PORT, GATED CLOCK
  logic         log_clock;
  logic         log_write_q;
  logic         log_write_bank_q;
  logic [8:0]   log_write_address_q;
  logic [19:0]  log_write_node_q;
  logic [9:0]   log_count0_q;
  logic [9:0]   log_count1_q;

  // BANK VIEW
  logic [9:0]   active_count;
  logic [9:0]   closed_count;
  logic         active_full;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  log_rdata0;           // records fill [19:0]
  logic [31:0]  log_rdata1;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0]  closed_record;

  assign active_count = epoch_q ? log_count1_q : log_count0_q;
  assign closed_count = epoch_q ? log_count0_q : log_count1_q;
  assign active_full  = active_count == BANK_RECORDS;
  assign closed_record = epoch_q ? log_rdata0[19:0] : log_rdata1[19:0];

  // COMMAND DECODE
  logic idle;
  logic closing;
  logic accept_restore;
  logic accept_format;
  logic accept_snapshot;
  logic command_reject;
  logic start_snapshot;
  logic timer_enabled;
  logic timer_expired;

  assign idle            = state_q == STATE_IDLE;
  assign closing         = brownout || brownout_seen_q;
  assign accept_restore  = cmd_restore && idle && key_ready && !root_valid_q && !closing;
  assign accept_format   = cmd_format && idle && key_ready && !root_valid_q && !format_locked_q && !closing;
  assign accept_snapshot = cmd_snapshot && root_valid_q && !closing && !command_waiting_q && !command_running_q;
  assign command_reject  = (cmd_restore && !accept_restore) || (cmd_format && !accept_format) || (cmd_snapshot && !accept_snapshot);
  assign start_snapshot  = idle && root_valid_q && !brownout_seen_q && (request_q || active_full);
  assign timer_enabled   = root_valid_q && !brownout_seen_q && snap_interval != 32'd0;
  assign timer_expired   = timer_enabled && timer_q + 32'd1 >= snap_interval;

  // LOG CONTROL
  logic log_append;
  logic clear_logs;
  logic clear_closed;
  logic clear_bank0;
  logic clear_bank1;
  logic log_gate_enable;

  assign log_append      = log_valid && log_ready;
  assign clear_logs      = accept_restore || accept_format;
  assign clear_closed    = state_q == STATE_FLUSH_END;
  assign clear_bank0     = clear_logs || (clear_closed && epoch_q);
  assign clear_bank1     = clear_logs || (clear_closed && !epoch_q);
  assign log_gate_enable = log_append || log_write_q || clear_bank0 || clear_bank1;

  // FLUSH READ
  logic read_blocked;
  logic read_closed;
  logic flush_complete;
  logic log_write0;
  logic log_write1;
  logic log_read0;
  logic log_read1;

  assign read_blocked   = log_write_q && log_write_bank_q == !epoch_q;
  assign flush_complete = flush_index_q == closed_count;
  assign read_closed    = state_q == STATE_FLUSH_READ && !flush_complete && !read_blocked;
  assign log_write0     = log_write_q && !log_write_bank_q;
  assign log_write1     = log_write_q && log_write_bank_q;
  assign log_read0      = read_closed && epoch_q;
  assign log_read1      = read_closed && !epoch_q;

  // RECORD WORDS
  function automatic logic [31:0] record_word(input logic [2:0] index,
                                              input logic [127:0] root,
                                              input logic [31:0] generation_value,
                                              input logic [31:0] value,
                                              input logic [63:0] tag);
    case (index)
      3'd0:    record_word = root[31:0];
      3'd1:    record_word = root[63:32];
      3'd2:    record_word = root[95:64];
      3'd3:    record_word = root[127:96];
      3'd4:    record_word = generation_value;
      3'd5:    record_word = value;
      3'd6:    record_word = tag[31:0];
      default: record_word = tag[63:32];
    endcase
  endfunction

  // FLASH PACKET SEND
  logic [3:0]  packet_length;
  logic        word_taken;
  logic        slot_free;
  logic        load_word;
  logic        word_held_next;
  logic        flash_timed_out;
  logic        send_abort;
  logic [31:0] packet_word;

  assign packet_length   = packet_write_q ? 4'd9 : 4'd1;
  assign word_taken      = flash_req_valid && flash_req_ready;
  assign slot_free       = !word_held_q || word_taken;
  assign flash_timed_out = wait_count_q >= flash_timeout;
  assign send_abort      = flash_state_q == FLASH_SEND && flash_timed_out && !word_taken;
  assign load_word       = flash_state_q == FLASH_SEND && slot_free && word_index_q != packet_length && !send_abort;

  always_comb begin
    if (word_index_q == 4'd0) begin
      packet_word = packet_write_q ? OP_WRITE : OP_READ;
    end else begin
      packet_word = record_word(3'(word_index_q - 4'd1), record_root_q, record_generation_q, record_value_q, record_tag_q);
    end
  end

  always_comb begin
    if (flash_state_q != FLASH_SEND || send_abort) begin
      word_held_next = 1'b0;
    end else if (load_word) begin
      word_held_next = 1'b1;
    end else if (word_taken) begin
      word_held_next = 1'b0;
    end else begin
      word_held_next = word_held_q;
    end
  end

  // FLASH RESPONSE
  logic        lone_word;
  logic        write_refused;
  logic        response_taken;
  logic        response_bad;
  logic        response_differs;
  logic [31:0] expected_word;
  logic        store_record_word;

  assign lone_word         = response_valid_q && response_last_q && response_index_q == 4'd0;
  assign write_refused     = lone_word && response_flag_q;
  assign response_taken    = flash_state_q == FLASH_READ_WAIT && response_valid_q && !lone_word;
  assign expected_word     = record_word(response_index_q[2:0], record_root_q, record_generation_q, record_value_q, record_tag_q);
  assign response_bad      = response_error_q || response_flag_q || response_index_q[3] || (response_last_q && response_index_q != 4'd7);
  assign response_differs  = response_mismatch_q || response_data_q != expected_word;
  assign store_record_word = response_taken && !readback_q && !response_index_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_state_q       <= FLASH_IDLE;
      response_valid_q    <= 1'b0;
      response_data_q     <= 32'd0;
      response_last_q     <= 1'b0;
      response_flag_q     <= 1'b0;
      packet_write_q      <= 1'b0;
      readback_q          <= 1'b0;
      word_index_q        <= 4'd0;
      word_held_q         <= 1'b0;
      flash_req_valid_q   <= 1'b0;
      flash_req_last_q    <= 1'b0;
      response_index_q    <= 4'd0;
      response_error_q    <= 1'b0;
      response_mismatch_q <= 1'b0;
      wait_count_q        <= 32'd0;
      flash_done_q        <= 1'b0;
      flash_ok_q          <= 1'b0;
      learnt_valid_q      <= 1'b0;
      ev_flash_error_q    <= 1'b0;
    end else begin
      flash_done_q     <= 1'b0;
      flash_ok_q       <= 1'b0;
      learnt_valid_q   <= 1'b0;
      ev_flash_error_q <= 1'b0;

      response_valid_q <= flash_rsp_valid;
      response_data_q  <= flash_rsp_data;
      response_last_q  <= flash_rsp_last;
      response_flag_q  <= flash_rsp_error;

      word_held_q       <= word_held_next;
      flash_req_valid_q <= word_held_next;
      if (load_word) begin
        flash_req_last_q <= word_index_q == packet_length - 4'd1;
        word_index_q     <= word_index_q + 4'd1;
      end

      // Stale multi-word responses are tracked so that their last word is not taken as a lone one
      if (response_valid_q && flash_state_q != FLASH_READ_WAIT) begin
        if (response_last_q) begin
          response_index_q <= 4'd0;
        end else if (!response_index_q[3]) begin
          response_index_q <= response_index_q + 4'd1;
        end
      end

      case (flash_state_q)
        FLASH_IDLE: begin
          wait_count_q <= 32'd0;
          if (flash_start_write_q || flash_start_read_q) begin
            packet_write_q      <= flash_start_write_q;
            readback_q          <= 1'b0;
            word_index_q        <= 4'd0;
            response_error_q    <= 1'b0;
            response_mismatch_q <= 1'b0;
            flash_state_q       <= FLASH_SEND;
          end
        end

        // A packet that the flash does not take in time is withdrawn
        FLASH_SEND: begin
          if (word_taken) begin
            wait_count_q <= 32'd0;
            if (flash_req_last_q) begin
              flash_state_q <= packet_write_q ? FLASH_WRITE_WAIT : FLASH_READ_WAIT;
            end
          end else if (send_abort) begin
            flash_done_q     <= 1'b1;
            ev_flash_error_q <= !readback_q;
            flash_state_q    <= FLASH_IDLE;
          end else begin
            wait_count_q <= wait_count_q + 32'd1;
          end
        end

        // Write response, one word matched by value
        FLASH_WRITE_WAIT: begin
          wait_count_q <= wait_count_q + 32'd1;
          if (write_refused) begin
            flash_done_q     <= 1'b1;
            learnt_valid_q   <= 1'b1;
            ev_flash_error_q <= 1'b1;
            flash_state_q    <= FLASH_IDLE;
          end else if (lone_word && response_data_q == record_value_q) begin
            flash_done_q  <= 1'b1;
            flash_ok_q    <= 1'b1;
            flash_state_q <= FLASH_IDLE;
          end else if (flash_timed_out) begin
            ev_flash_error_q    <= 1'b1;
            packet_write_q      <= 1'b0;
            readback_q          <= 1'b1;
            word_index_q        <= 4'd0;
            wait_count_q        <= 32'd0;
            response_index_q    <= 4'd0;
            response_error_q    <= 1'b0;
            response_mismatch_q <= 1'b0;
            flash_state_q       <= FLASH_SEND;
          end
        end

        // Read response of eight words, where a lone word is a late write response
        FLASH_READ_WAIT: begin
          if (response_taken) begin
            wait_count_q        <= 32'd0;
            response_error_q    <= response_bad;
            response_mismatch_q <= response_differs;
            if (response_last_q) begin
              response_index_q <= 4'd0;
              flash_done_q     <= 1'b1;
              flash_ok_q       <= !response_bad && !(readback_q && response_differs);
              learnt_valid_q   <= !response_bad;
              flash_state_q    <= FLASH_IDLE;
            end else if (!response_index_q[3]) begin
              response_index_q <= response_index_q + 4'd1;
            end
          end else if (flash_timed_out) begin
            flash_done_q     <= 1'b1;
            ev_flash_error_q <= !readback_q;
            flash_state_q    <= FLASH_IDLE;
          end else begin
            wait_count_q <= wait_count_q + 32'd1;
          end
        end

        default: begin
          flash_state_q <= FLASH_IDLE;
        end
      endcase
    end
  end

  // FLASH WORD, GATED CLOCK
  logic flash_word_clock;

  mie_clock_gate u_flash_word_gate (
    .clk     (clk),
    .en      (load_word),
    .test_en (scan_en),
    .gclk    (flash_word_clock)
  );

  always_ff @(posedge flash_word_clock or negedge rst_n) begin
    if (!rst_n) begin
      flash_req_data_q <= 32'd0;
    end else begin
      flash_req_data_q <= packet_word;
    end
  end

  // LEARNT VALUE, GATED CLOCK
  logic learnt_clock;

  mie_clock_gate u_learnt_gate (
    .clk     (clk),
    .en      ((flash_state_q == FLASH_WRITE_WAIT && write_refused) || (response_taken && response_index_q == 4'd5)),
    .test_en (scan_en),
    .gclk    (learnt_clock)
  );

  always_ff @(posedge learnt_clock or negedge rst_n) begin
    if (!rst_n) begin
      learnt_value_q <= 32'd0;
    end else begin
      learnt_value_q <= response_data_q;
    end
  end

  // VALUE BOOKKEEPING
  // After a refused or lost write the next packet carries the stored value + 1. The
  // flash answers in order, so the refused packet can no longer be written later.
  logic [31:0] sent_next;
  logic [31:0] learnt_next;
  logic [31:0] after_write;
  logic [31:0] after_read;

  assign sent_next   = record_value_q + 32'd1;
  assign learnt_next = learnt_value_q + 32'd1;
  assign after_write = learnt_valid_q ? learnt_next : sent_next;
  assign after_read  = learnt_valid_q ? learnt_next : next_value_q;

  // SEQUENCER LOADS
  logic start_format;
  logic commit_record;
  logic tag_rejected;
  logic restore_open;       // restore: tag matches, the root opens under the record read
  logic record_signed;      // tag of a record to be written
  logic write_ok;
  logic value_done;         // flash write or read finished
  logic session_open;

  assign start_format  = accept_format && !accept_restore;
  assign commit_record = state_q == STATE_COMMIT;
  assign tag_rejected  = seal_tag_valid && verify_q && seal_tag != record_tag_q;
  assign restore_open  = state_q == STATE_TAG_WAIT && seal_tag_valid && verify_q && !tag_rejected;
  assign record_signed = state_q == STATE_TAG_WAIT && seal_tag_valid && !verify_q;
  assign write_ok      = state_q == STATE_FLASH_WAIT && flash_done_q && flash_ok_q;
  assign value_done    = flash_done_q && (state_q == STATE_FLASH_WAIT || state_q == STATE_READ_WAIT);
  assign session_open  = state_q == STATE_FINISH && success_q && (mode_q == MODE_RESTORE || mode_q == MODE_FORMAT);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q             <= STATE_IDLE;
      mode_q              <= MODE_SNAPSHOT;
      root_valid_q        <= 1'b0;
      restore_failed_q    <= 1'b0;
      sealed_q            <= 1'b0;
      format_locked_q     <= 1'b0;
      epoch_q             <= 1'b0;
      brownout_seen_q     <= 1'b0;
      aw_stop_q           <= 1'b0;
      writes_closed_q     <= 1'b0;
      request_q           <= 1'b0;
      command_waiting_q   <= 1'b0;
      command_running_q   <= 1'b0;
      snapshot_busy_q     <= 1'b0;
      bounded_q           <= 1'b0;
      verify_q            <= 1'b0;
      success_q           <= 1'b0;
      other_busy_q        <= 1'b0;
      uncommitted_q       <= 1'b0;
      flush_valid_q       <= 1'b0;
      seal_job_valid_q    <= 1'b0;
      hold_nodes_q        <= 1'b0;
      cache_clear_q       <= 1'b0;
      timer_q             <= 32'd0;
      ev_cmd_done_q       <= 1'b0;
      ev_cmd_reject_q     <= 1'b0;
      ev_sealed_q         <= 1'b0;
      flash_start_write_q <= 1'b0;
      flash_start_read_q  <= 1'b0;
    end else begin
      ev_cmd_done_q       <= 1'b0;
      ev_cmd_reject_q     <= command_reject;
      ev_sealed_q         <= 1'b0;
      cache_clear_q       <= 1'b0;
      flash_start_write_q <= 1'b0;
      flash_start_read_q  <= 1'b0;

      // Brownout
      if (brownout) begin
        brownout_seen_q <= 1'b1;
      end
      if (brownout && !writes_closed_q) begin
        aw_stop_q <= 1'b1;
      end

      // Lock
      if (cmd_lock) begin
        format_locked_q <= 1'b1;
        ev_cmd_done_q   <= 1'b1;
      end

      // Interval timer and snapshot requests
      if (!timer_enabled || timer_expired) begin
        timer_q <= 32'd0;
      end else begin
        timer_q <= timer_q + 32'd1;
      end
      if (start_snapshot) begin
        request_q <= 1'b0;
      end
      if (timer_expired && (active_count != 10'd0 || other_busy_q || uncommitted_q)) begin
        request_q <= 1'b1;
      end
      if (accept_snapshot) begin
        request_q         <= 1'b1;
        command_waiting_q <= 1'b1;
      end

      case (state_q)
        STATE_IDLE: begin
          if (brownout_seen_q && !writes_closed_q) begin
            if (root_valid_q) begin
              mode_q            <= MODE_SEAL;
              snapshot_busy_q   <= 1'b1;
              request_q         <= 1'b0;
              command_running_q <= command_waiting_q;
              command_waiting_q <= 1'b0;
              state_q           <= STATE_DRAIN;
            end else begin
              writes_closed_q <= 1'b1;
              aw_stop_q       <= 1'b0;
              sealed_q        <= 1'b1;
              ev_sealed_q     <= 1'b1;
            end
          end else if (accept_restore) begin
            mode_q             <= MODE_RESTORE;
            restore_failed_q   <= 1'b0;
            command_running_q  <= 1'b1;
            other_busy_q       <= 1'b0;
            flash_start_read_q <= 1'b1;
            state_q            <= STATE_READ_WAIT;
          end else if (accept_format) begin
            mode_q            <= MODE_FORMAT;
            command_running_q <= 1'b1;
            other_busy_q      <= 1'b0;
            cache_clear_q     <= 1'b1;
            verify_q          <= 1'b0;
            seal_job_valid_q  <= 1'b1;
            state_q           <= STATE_TAG_REQUEST;
          end else if (start_snapshot) begin
            mode_q          <= MODE_SNAPSHOT;
            snapshot_busy_q <= 1'b1;
            bounded_q       <= 1'b0;
            if (command_waiting_q) begin
              command_running_q <= 1'b1;
              command_waiting_q <= 1'b0;
            end
            state_q <= STATE_BEGIN;
          end
        end

        // Accepted writes and queued re-signs finish before the seal. A write can wait for log room
        // here, so a full active bank is swapped and flushed before the writes close.
        STATE_DRAIN: begin
          if (writes_idle) begin
            writes_closed_q <= 1'b1;
            aw_stop_q       <= 1'b0;
            bounded_q       <= 1'b0;
            state_q         <= STATE_BEGIN;
          end else if (active_full) begin
            state_q <= STATE_BEGIN;
          end
        end

        // A closed bank left by a failed flush is flushed before the next boundary
        STATE_BEGIN: begin
          if (other_busy_q) begin
            state_q <= STATE_FLUSH_READ;
          end else begin
            state_q <= STATE_BOUNDARY;
          end
        end

        STATE_BOUNDARY: begin
          epoch_q      <= !epoch_q;
          other_busy_q <= 1'b1;
          bounded_q    <= 1'b1;
          state_q      <= STATE_FLUSH_READ;
        end

        // Flush of the closed bank, one record at a time
        STATE_FLUSH_READ: begin
          if (flush_complete) begin
            state_q <= STATE_FLUSH_END;
          end else if (!read_blocked) begin
            state_q <= STATE_FLUSH_DATA;
          end
        end

        STATE_FLUSH_DATA: begin
          flush_valid_q <= 1'b1;
          state_q       <= STATE_FLUSH_OFFER;
        end

        STATE_FLUSH_OFFER: begin
          if (flush_ready) begin
            flush_valid_q <= 1'b0;
            state_q       <= STATE_FLUSH_WAIT;
          end
        end

        // A failed DRAM write ends the snapshot without a commit and leaves the bank closed
        STATE_FLUSH_WAIT: begin
          if (flush_done && flush_error) begin
            success_q <= 1'b0;
            state_q   <= STATE_FINISH;
          end else if (flush_done) begin
            state_q <= STATE_FLUSH_READ;
          end
        end

        // During a seal, evictions by reads can log new records, so the banks alternate until one is
        // empty. The last check waits for an idle walker, an empty log FIFO and every node write
        // answered, since an eviction in flight logs its parent and writes the DRAM after the check.
        STATE_FLUSH_END: begin
          other_busy_q <= 1'b0;
          if (mode_q == MODE_SEAL && !writes_closed_q) begin
            state_q <= STATE_DRAIN;
          end else if (!bounded_q || (mode_q == MODE_SEAL && active_count != 10'd0)) begin
            state_q <= STATE_BOUNDARY;
          end else if (mode_q == MODE_SEAL && !(flush_ready && !log_valid && writes_idle)) begin
            state_q <= STATE_FLUSH_END;
          end else begin
            state_q <= STATE_COMMIT;
          end
        end

        // Commit
        STATE_COMMIT: begin
          verify_q         <= 1'b0;
          seal_job_valid_q <= 1'b1;
          state_q          <= STATE_TAG_REQUEST;
        end

        // The hold rises only once the record tag has the small-job slot. A node job
        // already in the slot would otherwise be held there or in its engine, and the
        // record tag would wait behind it for good.
        STATE_TAG_REQUEST: begin
          if (seal_job_ready) begin
            seal_job_valid_q <= 1'b0;
            state_q          <= STATE_TAG_WAIT;
            if (mode_q == MODE_SNAPSHOT || mode_q == MODE_SEAL) begin
              hold_nodes_q     <= 1'b1;
            end
          end
        end

        // Restore checks the tag read from flash, then commits the next value under the same root
        STATE_TAG_WAIT: begin
          if (tag_rejected) begin
            success_q <= 1'b0;
            state_q   <= STATE_FINISH;
          end else if (seal_tag_valid && verify_q) begin
            cache_clear_q    <= 1'b1;
            verify_q         <= 1'b0;
            seal_job_valid_q <= 1'b1;
            state_q          <= STATE_TAG_REQUEST;
          end else if (seal_tag_valid) begin
            flash_start_write_q <= 1'b1;
            state_q             <= STATE_FLASH_WAIT;
          end
        end

        STATE_FLASH_WAIT: begin
          if (flash_done_q) begin
            success_q <= flash_ok_q;
            state_q   <= STATE_FINISH;
          end
        end

        STATE_READ_WAIT: begin
          if (flash_done_q && flash_ok_q) begin
            verify_q         <= 1'b1;
            seal_job_valid_q <= 1'b1;
            state_q          <= STATE_TAG_REQUEST;
          end else if (flash_done_q) begin
            success_q <= 1'b0;
            state_q   <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          hold_nodes_q <= 1'b0;
          state_q      <= STATE_IDLE;
          case (mode_q)
            MODE_SEAL: begin
              if (success_q) begin
                sealed_q          <= 1'b1;
                ev_sealed_q       <= 1'b1;
                snapshot_busy_q   <= 1'b0;
                command_running_q <= 1'b0;
                if (command_running_q) begin
                  ev_cmd_done_q <= 1'b1;
                end
              end else begin
                bounded_q <= 1'b0;
                state_q   <= STATE_BEGIN;
              end
            end

            MODE_RESTORE: begin
              root_valid_q      <= success_q;
              restore_failed_q  <= !success_q;
              ev_cmd_done_q     <= 1'b1;
              command_running_q <= 1'b0;
            end

            MODE_FORMAT: begin
              root_valid_q      <= success_q;
              ev_cmd_done_q     <= 1'b1;
              command_running_q <= 1'b0;
              if (success_q) begin
                restore_failed_q <= 1'b0;
              end
            end

            default: begin
              snapshot_busy_q   <= 1'b0;
              uncommitted_q     <= !success_q;
              // A failed commit is retried at once, without waiting for the timer
              if (!success_q) begin
                request_q <= 1'b1;
              end
              command_running_q <= 1'b0;
              if (command_running_q) begin
                ev_cmd_done_q <= 1'b1;
              end
            end
          endcase
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // ROOT, GATED CLOCK
  logic root_clock;

  mie_clock_gate u_root_gate (
    .clk     (clk),
    .en      ((root_write && root_valid_q) || start_format || restore_open),
    .test_en (scan_en),
    .gclk    (root_clock)
  );

  always_ff @(posedge root_clock or negedge rst_n) begin
    if (!rst_n) begin
      root_q <= 128'd0;
    end else if (start_format) begin
      root_q <= 128'd0;
    end else if (restore_open) begin
      root_q <= record_root_q;
    end else begin
      root_q <= root_wdata;
    end
  end

  // RECORD IN FLIGHT, GATED CLOCKS
  // Words 0 to 3 of a record read from flash are the root, 4 the generation, 5 the value and 6 to 7 the tag.
  for (genvar w = 0; w < 4; w++) begin : g_record_root
    logic word_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      ((store_record_word && response_index_q[2:0] == 3'(w)) || start_format || commit_record),
      .test_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        record_root_q[32*w +: 32] <= 32'd0;
      end else if (start_format) begin
        record_root_q[32*w +: 32] <= 32'd0;
      end else if (commit_record) begin
        record_root_q[32*w +: 32] <= root_q[32*w +: 32];
      end else begin
        record_root_q[32*w +: 32] <= response_data_q;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_record_tag
    logic word_clock;

    mie_clock_gate u_gate (
      .clk     (clk),
      .en      ((store_record_word && response_index_q[2:0] == 3'(6 + w)) || record_signed),
      .test_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        record_tag_q[32*w +: 32] <= 32'd0;
      end else if (record_signed) begin
        record_tag_q[32*w +: 32] <= seal_tag[32*w +: 32];
      end else begin
        record_tag_q[32*w +: 32] <= response_data_q;
      end
    end
  end

  logic record_generation_clock;

  mie_clock_gate u_record_generation_gate (
    .clk     (clk),
    .en      ((store_record_word && response_index_q[2:0] == 3'd4) || start_format || commit_record),
    .test_en (scan_en),
    .gclk    (record_generation_clock)
  );

  always_ff @(posedge record_generation_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_generation_q <= 32'd0;
    end else if (start_format) begin
      record_generation_q <= next_value_q;
    end else if (commit_record) begin
      record_generation_q <= generation_q;
    end else begin
      record_generation_q <= response_data_q;
    end
  end

  logic record_value_clock;

  mie_clock_gate u_record_value_gate (
    .clk     (clk),
    .en      ((store_record_word && response_index_q[2:0] == 3'd5) || start_format || commit_record || restore_open),
    .test_en (scan_en),
    .gclk    (record_value_clock)
  );

  // A restore commits the next value under the root it has just read
  always_ff @(posedge record_value_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_value_q <= 32'd0;
    end else if (start_format || commit_record || restore_open) begin
      record_value_q <= next_value_q;
    end else begin
      record_value_q <= response_data_q;
    end
  end

  // GENERATION AND SESSION, GATED CLOCKS
  logic generation_clock;
  logic session_clock;

  mie_clock_gate u_generation_gate (
    .clk     (clk),
    .en      (start_format || restore_open),
    .test_en (scan_en),
    .gclk    (generation_clock)
  );

  always_ff @(posedge generation_clock or negedge rst_n) begin
    if (!rst_n) begin
      generation_q <= 32'd0;
    end else if (start_format) begin
      generation_q <= next_value_q;
    end else begin
      generation_q <= record_generation_q;
    end
  end

  mie_clock_gate u_session_gate (
    .clk     (clk),
    .en      (restore_open || session_open),
    .test_en (scan_en),
    .gclk    (session_clock)
  );

  always_ff @(posedge session_clock or negedge rst_n) begin
    if (!rst_n) begin
      session_q <= 32'd0;
    end else begin
      session_q <= record_value_q;
    end
  end

  // MONOTONIC VALUES, GATED CLOCKS
  logic monotonic_clock;

  mie_clock_gate u_monotonic_gate (
    .clk     (clk),
    .en      (learnt_valid_q || write_ok),
    .test_en (scan_en),
    .gclk    (monotonic_clock)
  );

  always_ff @(posedge monotonic_clock or negedge rst_n) begin
    if (!rst_n) begin
      monotonic_q <= 32'd0;
    end else if (write_ok) begin
      monotonic_q <= record_value_q;
    end else begin
      monotonic_q <= learnt_value_q;
    end
  end

  // The register resets to 1 and stays on the free-running clock. The bench starts with rst_n low,
  // and behind a closed gate the simulator would never apply that reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_value_q <= 32'd1;
    end else if (value_done && state_q == STATE_FLASH_WAIT) begin
      next_value_q <= after_write;
    end else if (value_done) begin
      next_value_q <= after_read;
    end
  end

  // FLUSH CURSOR, GATED CLOCKS
  logic flush_node_clock;
  logic flush_index_clock;
  logic flush_step;

  assign flush_step = state_q == STATE_FLUSH_WAIT && flush_done && !flush_error;

  mie_clock_gate u_flush_node_gate (
    .clk     (clk),
    .en      (state_q == STATE_FLUSH_DATA),
    .test_en (scan_en),
    .gclk    (flush_node_clock)
  );

  always_ff @(posedge flush_node_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_node_q <= 20'd0;
    end else begin
      flush_node_q <= closed_record;
    end
  end

  mie_clock_gate u_flush_index_gate (
    .clk     (clk),
    .en      (state_q == STATE_BEGIN || state_q == STATE_BOUNDARY || flush_step),
    .test_en (scan_en),
    .gclk    (flush_index_clock)
  );

  always_ff @(posedge flush_index_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_index_q <= 10'd0;
    end else if (flush_step) begin
      flush_index_q <= flush_index_q + 10'd1;
    end else begin
      flush_index_q <= 10'd0;
    end
  end

  // LOG WRITE PORT
  mie_clock_gate u_log_gate (
    .clk     (clk),
    .en      (log_gate_enable),
    .test_en (scan_en),
    .gclk    (log_clock)
  );

  always_ff @(posedge log_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_write_q         <= 1'b0;
      log_write_bank_q    <= 1'b0;
      log_write_address_q <= 9'd0;
      log_write_node_q    <= 20'd0;
      log_count0_q        <= 10'd0;
      log_count1_q        <= 10'd0;
    end else begin
      log_write_q <= log_append;
      if (log_append) begin
        log_write_bank_q    <= epoch_q;
        log_write_address_q <= active_count[8:0];
        log_write_node_q    <= log_node;
      end
      if (clear_bank0) begin
        log_count0_q <= 10'd0;
      end else if (log_append && !epoch_q) begin
        log_count0_q <= log_count0_q + 10'd1;
      end
      if (clear_bank1) begin
        log_count1_q <= 10'd0;
      end else if (log_append && epoch_q) begin
        log_count1_q <= log_count1_q + 10'd1;
      end
    end
  end

  // LOG BANKS
  mie_sram_512x32 u_log0 (
    .clk   (clk),
    .en    (log_write0 || log_read0),
    .we    (log_write0),
    .addr  (log_write0 ? log_write_address_q : flush_index_q[8:0]),
    .wdata ({12'd0, log_write_node_q}),
    .rdata (log_rdata0)
  );

  mie_sram_512x32 u_log1 (
    .clk   (clk),
    .en    (log_write1 || log_read1),
    .we    (log_write1),
    .addr  (log_write1 ? log_write_address_q : flush_index_q[8:0]),
    .wdata ({12'd0, log_write_node_q}),
    .rdata (log_rdata1)
  );

  // OUTPUTS
  // Gated after the pin flop, since scan shifts data through that flop; the held word is sent afterwards
  assign flash_req_valid = flash_req_valid_q && !test_mode;
  assign flash_req_data  = flash_req_data_q;
  assign flash_req_last  = flash_req_last_q;
  assign root_valid      = root_valid_q;
  assign restore_failed  = restore_failed_q;
  assign sealed          = sealed_q;
  assign snapshot_busy   = snapshot_busy_q;
  assign format_locked   = format_locked_q;
  assign cmd_busy        = command_waiting_q || command_running_q;
  assign generation      = generation_q;
  assign monotonic       = monotonic_q;
  assign session         = session_q;
  assign ev_flash_error  = ev_flash_error_q;
  assign ev_cmd_done     = ev_cmd_done_q;
  assign ev_cmd_reject   = ev_cmd_reject_q;
  assign ev_sealed       = ev_sealed_q;
  assign root_block      = root_q;
  assign aw_stop         = aw_stop_q;
  assign writes_closed   = writes_closed_q;
  assign cache_clear     = cache_clear_q;
  assign hold_nodes      = hold_nodes_q;
  assign epoch           = epoch_q;
  assign log_ready       = !active_full;
  assign flush_valid     = flush_valid_q;
  assign flush_node      = flush_node_q;
  assign seal_job_valid  = seal_job_valid_q;
  assign seal_job_data   = {aes_order({32'd0, record_generation_q, record_value_q, 28'd0, RECORD_DOMAIN}), aes_order(record_root_q)};

endmodule
