// Sealer, walker and counter unit wired as in the core, every other input free.
module sealer_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // FLASH, COMMANDS AND BROWNOUT
  input  logic         flash_req_ready,
  input  logic         flash_rsp_valid,
  input  logic [31:0]  flash_rsp_data,
  input  logic         flash_rsp_last,
  input  logic         flash_rsp_error,
  input  logic         key_ready,
  input  logic         cmd_restore,
  input  logic         cmd_format,
  input  logic         cmd_snapshot,
  input  logic         cmd_lock,
  input  logic [31:0]  snap_interval,
  input  logic [31:0]  flash_timeout,
  input  logic         brownout,

  // DISPATCH
  input  logic         seal_job_ready,
  input  logic         seal_tag_valid,
  input  logic [63:0]  seal_tag,
  input  logic [2:0]   stage_release,
  input  logic         node_ready,
  input  logic         node_done,
  input  logic [63:0]  node_tag,
  input  logic [63:0]  node_tag_old,
  input  logic         line_done,
  input  logic [1:0]   line_kind,
  input  logic [1:0]   line_idx,
  input  logic [63:0]  line_tag,
  input  logic [63:0]  line_tag_old,

  // NODE CACHE
  input  logic [7:0]   counter_hash_set,
  input  logic [7:0]   walker_hash_set,
  input  logic [31:0]  tag0_q,
  input  logic [31:0]  tag1_q,
  input  logic [127:0] data_q,
  input  logic         lru_way,

  // DRAM MASTER
  input  logic         rd_ready,
  input  logic         rdata_valid,
  input  logic [1:0]   rdata_kind,
  input  logic [2:0]   rdata_tag,
  input  logic [1:0]   rdata_beat,
  input  logic [127:0] rdata_data,
  input  logic         rdata_err,
  input  logic         wr_ready,
  input  logic         wresp_valid,
  input  logic [1:0]   wresp_kind,
  input  logic [2:0]   wresp_tag,
  input  logic         wresp_err,
  input  logic         rsent_valid,
  input  logic [1:0]   rsent_kind,
  input  logic [2:0]   rsent_tag,
  input  logic         wsent_valid,
  input  logic [1:0]   wsent_kind,
  input  logic [2:0]   wsent_tag,

  // SLAVE
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [1:0]   acc_buf,
  input  logic [19:0]  acc_line,
  input  logic         wline_done,
  input  logic [1:0]   wline_buf,
  input  logic         wline_ok
);

  // SEALER SIDE
  logic         flash_req_valid;
  logic [31:0]  flash_req_data;
  logic         flash_req_last;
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
  logic         root_write;
  logic [127:0] root_wdata;
  logic         aw_stop;
  logic         writes_closed;
  logic         writes_idle;
  logic         cache_clear;
  logic         hold_nodes;
  logic         epoch;
  logic         log_valid;
  logic [19:0]  log_node;
  logic         log_ready;
  logic         flush_valid;
  logic [19:0]  flush_node;
  logic         flush_ready;
  logic         flush_done;
  logic         flush_error;
  logic         seal_job_valid;
  logic [255:0] seal_job_data;

  // COUNTER UNIT SIDE
  logic         acc_ready;
  logic         wop_valid;
  logic         wop_ready;
  logic [2:0]   wop_kind;
  logic [19:0]  wop_node;
  logic [2:0]   wop_slot;
  logic         wop_log;
  logic         hold;
  logic         idle;
  logic         iss_valid;
  logic         iss_write;
  logic [19:0]  iss_line;
  logic         iss_stall;
  logic         iss_refuse;             // absent before the end-of-majors fix
  logic         writes_queued;
  logic         miss_valid;
  logic [19:0]  miss_node;
  logic         fill_done;
  logic         fill_fail;
  logic [19:0]  counter_hash_node;
  logic         p_tag_rd;
  logic         p_tag_wr;
  logic         p_tag_way;
  logic [7:0]   p_tag_set;
  logic [31:0]  p_tag_wdata;
  logic         p_data_rd;
  logic         p_data_wr;
  logic [8:0]   p_data_addr;
  logic [127:0] p_data_wdata;
  logic         touch_valid;
  logic [7:0]   touch_set;
  logic         touch_way;
  logic         res_valid;
  logic         res_acc;
  logic [2:0]   res_kind;
  logic [1:0]   res_buf;
  logic [19:0]  res_node;
  logic [2:0]   res_slot;
  logic         res_hit;
  logic         res_way;
  logic [7:0]   res_set;
  logic [31:0]  res_tag;
  logic [127:0] res_old;
  logic [127:0] res_new;
  logic         res_overflow;
  logic         res_dirtied;
  logic         res_held;               // absent before the end-of-majors fix

  // WALKER SIDE
  logic [19:0]  walker_hash_node;
  logic         w_own;
  logic         w_tag_rd;
  logic         w_tag_wr;
  logic [1:0]   w_tag_ways;
  logic [7:0]   w_tag_set;
  logic [31:0]  w_tag_wdata;
  logic         w_data_wr;
  logic [8:0]   w_data_addr;
  logic [127:0] w_data_wdata;
  logic         w_touch_valid;
  logic         w_touch_way;
  logic [7:0]   lru_set;
  logic         lru_clear;
  logic [3:0]   wctr_valid;
  logic [511:0] wctr_beat;
  logic [3:0]   wcancel;
  logic         stage_set;
  logic [1:0]   stage_idx;
  logic [1:0]   stage_id;
  logic [127:0] stage_ctr;
  logic [127:0] stage_new;
  logic         stage_resign;
  logic         stage_zero;
  logic         node_valid;
  logic [127:0] node_b0;
  logic [127:0] node_b1;
  logic [127:0] node_b1new;
  logic         node_resign;
  logic         rd_valid;
  logic [1:0]   rd_kind;
  logic [19:0]  rd_index;
  logic [2:0]   rd_tag;
  logic         wr_valid;
  logic [1:0]   wr_kind;
  logic [19:0]  wr_index;
  logic [2:0]   wr_tag;
  logic [1:0]   wr_buf;
  logic [255:0] wr_data;
  logic         zero_line;
  logic         rbuf_we;
  logic [3:0]   rbuf_waddr;
  logic [127:0] rbuf_wdata;
  logic         bdone_valid;
  logic [1:0]   bdone_buf;
  logic         bdone_ok;
  logic         rdone_valid;
  logic [1:0]   rdone_buf;
  logic         rdone_ok;
  logic         rdone_zero;
  logic         ev_integrity;
  logic [19:0]  ev_integrity_index;
  logic         ev_dram_error;
  logic         counter_limit;          // absent before the end-of-majors fix

  // UNITS
  // Ports are joined by name, so the RTL of a revision with fewer ports reads as well.
  mie_sealer u_sealer (.*);

  mie_counter u_counter (
    .hash_node (counter_hash_node),
    .hash_set  (counter_hash_set),
    .*
  );

  mie_walker #(
    .ENGINES (1)
  ) u_walker (
    .hash_node         (walker_hash_node),
    .hash_set          (walker_hash_set),
    .acc_write_waiting (acc_valid & acc_write),
    .*
  );

  `include "seal_log_closed.svh"

endmodule
