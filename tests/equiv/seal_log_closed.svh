// SEAL RECORD CHECK
// A logged node update opens when the counter unit takes a logged parent increment and stays open until its
// write-back is taken by the DRAM master. Its record waits between the counter unit and the log banks, and its node
// writes until the DRAM answers them. The seal record is copied in the cycle before its record tag is requested, and
// in that cycle no update may be open, no record may wait and no node write may be unanswered.
localparam logic [2:0] KIND_WRITE     = 3'd1;
localparam logic [2:0] KIND_PROBE     = 3'd4;
localparam logic [2:0] KIND_INCREMENT = 3'd5;
localparam logic [2:0] KIND_CLEAN     = 3'd6;
localparam logic [1:0] DRAM_KIND_NODE = 2'd2;

logic       update_start;
logic       node_write_start;
logic       node_write_end;
logic       update_open;
logic [2:0] records_waiting;
logic [2:0] node_writes_open;
logic       log_closed;
logic       log_closed_q;
logic       seal_job_valid_q;
logic       seal_record;

assign update_start      = wop_valid && wop_ready && wop_kind == KIND_INCREMENT && wop_log;
assign node_write_start  = wr_valid && wr_ready && wr_kind == DRAM_KIND_NODE;
assign node_write_end    = wresp_valid && wresp_kind == DRAM_KIND_NODE;
assign log_closed        = !update_open && records_waiting == 3'd0 && node_writes_open == 3'd0;
assign seal_record       = seal_job_valid && !seal_job_valid_q && writes_closed;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    update_open      <= 1'b0;
    records_waiting  <= 3'd0;
    node_writes_open  <= 3'd0;
    log_closed_q     <= 1'b1;
    seal_job_valid_q <= 1'b0;
  end else begin
    if (update_start) begin
      update_open <= 1'b1;
    end else if (node_write_start) begin
      update_open <= 1'b0;
    end
    records_waiting  <= records_waiting + 3'(res_valid && res_dirtied) - 3'(log_valid && log_ready);
    node_writes_open  <= node_writes_open + 3'(node_write_start) - 3'(node_write_end);
    log_closed_q     <= log_closed;
    seal_job_valid_q <= seal_job_valid;
  end
end

always_comb begin
  if (rst_n && seal_record) begin
    seal_log_closed: assert (log_closed_q);
  end
end

// COUNTER UNIT
// The counter unit answers each walker operation that it takes once and gives no other walker result. A result marks
// a record only for a write or for a logged increment, and the result of a write comes only while writes are queued.
// The walker offers only probes, increments and cleans, and takes a new operation only once the last is answered, which
// is asserted here.
logic       operation_start;
logic       walker_result_in;
logic [2:0] operations_pending;
logic       operation_logged;

assign operation_start  = wop_valid && wop_ready;
assign walker_result_in = res_valid && !res_acc;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    operations_pending <= 3'd0;
    operation_logged   <= 1'b0;
  end else begin
    operations_pending <= operations_pending + 3'(operation_start) - 3'(walker_result_in);
    if (operation_start) begin
      operation_logged <= update_start;
    end
  end
end

always_comb begin
  if (rst_n && wop_valid) begin
    walker_operation_kind: assert (wop_kind == KIND_PROBE || wop_kind == KIND_INCREMENT || wop_kind == KIND_CLEAN);
  end
  if (rst_n && operation_start) begin
    walker_one_operation: assert (operations_pending == 3'd0);
  end
  if (walker_result_in) begin
    assume (operations_pending != 3'd0);
  end
  if (res_valid && res_dirtied) begin
    assume (res_acc ? res_kind == KIND_WRITE : operation_logged);
  end
  if (res_valid && res_acc && res_kind == KIND_WRITE) begin
    assume (writes_queued);
  end
end

// ENVIRONMENT
// The units start in reset. The DRAM master answers a node write only after taking it, and it has four write slots, so
// it takes no write while four node writes are outstanding. Other writes and their responses stay free.
logic first_cycle = 1'b1;

always_ff @(posedge clk)
  first_cycle <= 1'b0;

always_comb begin
  if (first_cycle) begin
    assume (!rst_n);
  end
  if (node_write_end) begin
    assume (node_writes_open != 3'd0);
  end
  if (wr_ready) begin
    assume (node_writes_open < 3'd4);
  end
end
