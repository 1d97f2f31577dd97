// Counter-tree DRAM integrity engine, top level.
module mie #(
  parameter int ENGINES = 1
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // FABRIC CLOCK AND RESET
  input  logic         hclk,
  input  logic         hresetn,

  // CROSSBAR AXI4 SLAVE
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // DRAM AXI4 MASTER
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // FLASH REQUEST PORT
  output logic         flash_req_valid,
  input  logic         flash_req_ready,
  output logic [31:0]  flash_req_data,
  output logic         flash_req_last,
  input  logic         flash_rsp_valid,
  input  logic [31:0]  flash_rsp_data,
  input  logic         flash_rsp_last,
  input  logic         flash_rsp_error,

  // AHB-LITE CONTROL
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // SUPPLY MONITOR
  input  logic         brownout_warn,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS AND SYNCHRONIZERS
  logic core_rst_n;
  logic fabric_rst_n;
  logic brownout;

  mie_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mie_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  mie_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_brownout_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (brownout_warn),
    .q     (brownout)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // CONTROL REGISTERS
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

  mie_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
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

  mie_reg_cdc u_reg_cdc (
    .hclk    (hclk),
    .h_rst_n (fabric_rst_n),
    .h_start (h_start),
    .h_write (h_write),
    .h_addr  (h_addr),
    .h_wdata (h_wdata),
    .h_done  (h_done),
    .h_error (h_error),
    .h_rdata (h_rdata),
    .h_irq   (h_irq),
    .clk     (clk),
    .c_rst_n (core_rst_n),
    .c_valid (c_valid),
    .c_write (c_write),
    .c_addr  (c_addr),
    .c_wdata (c_wdata),
    .c_rdata (c_rdata),
    .c_irq   (c_irq)
  );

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
  logic         key_ready;
  logic         key_busy;
  logic         root_valid;
  logic         restore_failed;
  logic         sealed;
  logic         snapshot_busy;
  logic         format_locked;
  logic         cmd_busy;
  logic [31:0]  generation;
  logic [31:0]  monotonic;
  logic [31:0]  session;
  logic         counter_limit;
  logic         ev_integrity;
  logic [19:0]  ev_integrity_index;
  logic         ev_dram_error;
  logic         ev_flash_error;
  logic         ev_cmd_done;
  logic         ev_cmd_reject;
  logic         ev_sealed;

  mie_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
    .key_ready          (key_ready),
    .root_valid         (root_valid),
    .restore_failed     (restore_failed),
    .sealed             (sealed),
    .snapshot_busy      (snapshot_busy),
    .format_locked      (format_locked),
    .cmd_busy           (cmd_busy | key_busy),
    .counter_limit      (counter_limit),
    .generation         (generation),
    .monotonic          (monotonic),
    .ev_integrity       (ev_integrity),
    .ev_integrity_index (ev_integrity_index),
    .ev_dram_error      (ev_dram_error),
    .ev_flash_error     (ev_flash_error),
    .ev_cmd_done        (ev_cmd_done | key_done),
    .ev_cmd_reject      (ev_cmd_reject | key_reject),
    .ev_sealed          (ev_sealed)
  );

  // KEY STORE
  // A key load is taken only while no root is open and no other command runs.
  logic                   key_accept;
  logic                   key_reject;
  logic                   key_done;
  logic                   key_busy_q;
  logic                   dispatch_busy;

  assign key_accept = cmd_key_load & !root_valid & !cmd_busy & !key_busy & !sealed & !dispatch_busy;
  assign key_reject = cmd_key_load & !key_accept;
  assign key_done   = key_busy_q & !key_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      key_busy_q <= 1'b0;
    end else begin
      key_busy_q <= key_busy;
    end
  end

  logic                   l_req;
  logic                   l_valid;
  logic [127:0]           l_data;
  logic [4*ENGINES-1:0]   rk_sel;
  logic [128*ENGINES-1:0] rk_data;
  logic [127:0]           sk1;

  mie_key_store #(
    .ENGINES (ENGINES)
  ) u_key_store (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (key_accept),
    .key     (key),
    .ready   (key_ready),
    .busy    (key_busy),
    .l_req   (l_req),
    .l_valid (l_valid),
    .l_data  (l_data),
    .rk_sel  (rk_sel),
    .rk_data (rk_data),
    .sk1     (sk1)
  );

  // CMAC ENGINES
  logic [ENGINES-1:0]     nb_write;
  logic [128*ENGINES-1:0] nb_data;
  logic [ENGINES-1:0]     nb_chain;
  logic [ENGINES-1:0]     nb_last;
  logic [ENGINES-1:0]     nb_node;
  logic [ENGINES-1:0]     nb_free;
  logic [ENGINES-1:0]     out_valid;
  logic [128*ENGINES-1:0] out_data;
  logic [ENGINES-1:0]     engine_busy;
  logic                   hold_nodes;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mie_cmac_engine u_engine (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .nb_write   (nb_write[e]),
      .nb_data    (nb_data[128 * e +: 128]),
      .nb_chain   (nb_chain[e]),
      .nb_last    (nb_last[e]),
      .nb_node    (nb_node[e]),
      .nb_free    (nb_free[e]),
      .hold_nodes (hold_nodes),
      .out_valid  (out_valid[e]),
      .out_data   (out_data[128 * e +: 128]),
      .busy       (engine_busy[e]),
      .rk_sel     (rk_sel[4 * e +: 4]),
      .rk_data    (rk_data[128 * e +: 128]),
      .sk1        (sk1)
    );
  end

  // CROSSBAR SLAVE
  logic         aw_stop;
  logic         writes_closed;
  logic         acc_valid;
  logic         acc_ready;
  logic         acc_write;
  logic [1:0]   acc_buf;
  logic [19:0]  acc_line;
  logic         wbeat_valid;
  logic [1:0]   wbeat_buf;
  logic [1:0]   wbeat_num;
  logic [127:0] wbeat_data;
  logic         wline_done;
  logic [1:0]   wline_buf;
  logic         wline_ok;
  logic [3:0]   dispatch_wbuf_raddr;
  logic [127:0] dispatch_wbuf_rdata;
  logic [3:0]   master_wbuf_raddr;
  logic [127:0] slave_wbuf_rdata;
  logic [127:0] master_wbuf_rdata;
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

  mie_axi_slave u_axi_slave (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .root_valid    (root_valid),
    .aw_stop       (aw_stop),
    .writes_closed (writes_closed),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_write     (acc_write),
    .acc_buf       (acc_buf),
    .acc_line      (acc_line),
    .wbeat_valid   (wbeat_valid),
    .wbeat_buf     (wbeat_buf),
    .wbeat_num     (wbeat_num),
    .wbeat_data    (wbeat_data),
    .wline_done    (wline_done),
    .wline_buf     (wline_buf),
    .wline_ok      (wline_ok),
    .wbuf_raddr_a  (dispatch_wbuf_raddr),
    .wbuf_rdata_a  (dispatch_wbuf_rdata),
    .wbuf_raddr_b  (master_wbuf_raddr),
    .wbuf_rdata_b  (slave_wbuf_rdata),
    .rbuf_we       (rbuf_we),
    .rbuf_waddr    (rbuf_waddr),
    .rbuf_wdata    (rbuf_wdata),
    .bdone_valid   (bdone_valid),
    .bdone_buf     (bdone_buf),
    .bdone_ok      (bdone_ok),
    .rdone_valid   (rdone_valid),
    .rdone_buf     (rdone_buf),
    .rdone_ok      (rdone_ok),
    .rdone_zero    (rdone_zero)
  );

  // DRAM MASTER
  logic         rd_valid;
  logic         rd_ready;
  logic [1:0]   rd_kind;
  logic [19:0]  rd_index;
  logic [2:0]   rd_tag;
  logic         rdata_valid;
  logic [1:0]   rdata_kind;
  logic [2:0]   rdata_tag;
  logic [1:0]   rdata_beat;
  logic         rdata_last;
  logic [127:0] rdata_data;
  logic         rdata_err;
  logic         wr_valid;
  logic         wr_ready;
  logic [1:0]   wr_kind;
  logic [19:0]  wr_index;
  logic [2:0]   wr_tag;
  logic [1:0]   wr_buf;
  logic [255:0] wr_data;
  logic         wresp_valid;
  logic [1:0]   wresp_kind;
  logic [2:0]   wresp_tag;
  logic         wresp_err;
  logic         rsent_valid;
  logic [1:0]   rsent_kind;
  logic [2:0]   rsent_tag;
  logic         wsent_valid;
  logic [1:0]   wsent_kind;
  logic [2:0]   wsent_tag;
  logic         zero_line;

  // A never-written line is re-signed as zeros. The walker issues that write
  // alone, so every write-buffer read of the master meanwhile belongs to it.
  assign master_wbuf_rdata = zero_line ? 128'd0 : slave_wbuf_rdata;

  mie_axi_master u_axi_master (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .data_base     (data_base),
    .tag_base      (tag_base),
    .node_base     (node_base),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_kind       (rd_kind),
    .rd_index      (rd_index),
    .rd_tag        (rd_tag),
    .rdata_valid   (rdata_valid),
    .rdata_kind    (rdata_kind),
    .rdata_tag     (rdata_tag),
    .rdata_beat    (rdata_beat),
    .rdata_last    (rdata_last),
    .rdata_data    (rdata_data),
    .rdata_err     (rdata_err),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_kind       (wr_kind),
    .wr_index      (wr_index),
    .wr_tag        (wr_tag),
    .wr_buf        (wr_buf),
    .wr_data       (wr_data),
    .wbuf_raddr    (master_wbuf_raddr),
    .wbuf_rdata    (master_wbuf_rdata),
    .wresp_valid   (wresp_valid),
    .wresp_kind    (wresp_kind),
    .wresp_tag     (wresp_tag),
    .wresp_err     (wresp_err),
    .rsent_valid   (rsent_valid),
    .rsent_kind    (rsent_kind),
    .rsent_tag     (rsent_tag),
    .wsent_valid   (wsent_valid),
    .wsent_kind    (wsent_kind),
    .wsent_tag     (wsent_tag)
  );

  // NODE CACHE
  logic [19:0]  hash_node_a;
  logic [7:0]   hash_set_a;
  logic [19:0]  hash_node_b;
  logic [7:0]   hash_set_b;
  logic         p_tag_rd;
  logic         p_tag_wr;
  logic         p_tag_way;
  logic [7:0]   p_tag_set;
  logic [31:0]  p_tag_wdata;
  logic         p_data_rd;
  logic         p_data_wr;
  logic [8:0]   p_data_addr;
  logic [127:0] p_data_wdata;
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
  logic [31:0]  tag0_q;
  logic [31:0]  tag1_q;
  logic [127:0] data_q;
  logic [7:0]   lru_set;
  logic         lru_way;
  logic         touch_valid;
  logic [7:0]   touch_set;
  logic         touch_way;
  logic         lru_clear;

  mie_node_cache u_node_cache (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hash_node_a   (hash_node_a),
    .hash_set_a    (hash_set_a),
    .hash_node_b   (hash_node_b),
    .hash_set_b    (hash_set_b),
    .p_tag_rd      (p_tag_rd),
    .p_tag_wr      (p_tag_wr),
    .p_tag_way     (p_tag_way),
    .p_tag_set     (p_tag_set),
    .p_tag_wdata   (p_tag_wdata),
    .p_data_rd     (p_data_rd),
    .p_data_wr     (p_data_wr),
    .p_data_addr   (p_data_addr),
    .p_data_wdata  (p_data_wdata),
    .w_own         (w_own),
    .w_tag_rd      (w_tag_rd),
    .w_tag_wr      (w_tag_wr),
    .w_tag_ways    (w_tag_ways),
    .w_tag_set     (w_tag_set),
    .w_tag_wdata   (w_tag_wdata),
    .w_data_wr     (w_data_wr),
    .w_data_addr   (w_data_addr),
    .w_data_wdata  (w_data_wdata),
    .w_touch_valid (w_touch_valid),
    .w_touch_way   (w_touch_way),
    .tag0_q        (tag0_q),
    .tag1_q        (tag1_q),
    .data_q        (data_q),
    .lru_set       (lru_set),
    .lru_way       (lru_way),
    .touch_valid   (touch_valid),
    .touch_set     (touch_set),
    .touch_way     (touch_way),
    .lru_clear     (lru_clear)
  );

  // COUNTER UNIT
  logic         wop_valid;
  logic         wop_ready;
  logic [2:0]   wop_kind;
  logic [19:0]  wop_node;
  logic [2:0]   wop_slot;
  logic         wop_log;
  logic         cache_hold;
  logic         counter_idle;
  logic         iss_valid;
  logic         iss_write;
  logic [19:0]  iss_line;
  logic         iss_stall;
  logic         iss_refuse;
  logic         writes_queued;
  logic         miss_valid;
  logic [19:0]  miss_node;
  logic         fill_done;
  logic         fill_fail;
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
  logic         res_held;
  logic [127:0] root_block;

  mie_counter u_counter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_ready     (acc_ready),
    .acc_write     (acc_write),
    .acc_buf       (acc_buf),
    .acc_line      (acc_line),
    .wline_done    (wline_done),
    .wline_buf     (wline_buf),
    .wline_ok      (wline_ok),
    .session       (session),
    .root_block    (root_block),
    .wop_valid     (wop_valid),
    .wop_ready     (wop_ready),
    .wop_kind      (wop_kind),
    .wop_node      (wop_node),
    .wop_slot      (wop_slot),
    .wop_log       (wop_log),
    .hold          (cache_hold),
    .idle          (counter_idle),
    .iss_valid     (iss_valid),
    .iss_write     (iss_write),
    .iss_line      (iss_line),
    .iss_stall     (iss_stall),
    .iss_refuse    (iss_refuse),
    .writes_queued (writes_queued),
    .miss_valid    (miss_valid),
    .miss_node     (miss_node),
    .fill_done     (fill_done),
    .fill_fail     (fill_fail),
    .hash_node     (hash_node_a),
    .hash_set      (hash_set_a),
    .p_tag_rd      (p_tag_rd),
    .p_tag_wr      (p_tag_wr),
    .p_tag_way     (p_tag_way),
    .p_tag_set     (p_tag_set),
    .p_tag_wdata   (p_tag_wdata),
    .p_data_rd     (p_data_rd),
    .p_data_wr     (p_data_wr),
    .p_data_addr   (p_data_addr),
    .p_data_wdata  (p_data_wdata),
    .tag0_q        (tag0_q),
    .tag1_q        (tag1_q),
    .data_q        (data_q),
    .touch_valid   (touch_valid),
    .touch_set     (touch_set),
    .touch_way     (touch_way),
    .res_valid     (res_valid),
    .res_acc       (res_acc),
    .res_kind      (res_kind),
    .res_buf       (res_buf),
    .res_node      (res_node),
    .res_slot      (res_slot),
    .res_hit       (res_hit),
    .res_way       (res_way),
    .res_set       (res_set),
    .res_tag       (res_tag),
    .res_old       (res_old),
    .res_new       (res_new),
    .res_overflow  (res_overflow),
    .res_dirtied   (res_dirtied),
    .res_held      (res_held)
  );

  // DISPATCH
  logic [3:0]             wctr_valid;
  logic [511:0]           wctr_beat;
  logic [3:0]             wcancel;
  logic                   stage_set;
  logic [1:0]             stage_idx;
  logic [1:0]             stage_id;
  logic [127:0]           stage_ctr;
  logic [127:0]           stage_new;
  logic                   stage_resign;
  logic                   stage_zero;
  logic [2:0]             stage_release;
  logic                   node_valid;
  logic                   node_ready;
  logic [127:0]           node_b0;
  logic [127:0]           node_b1;
  logic [127:0]           node_b1new;
  logic                   node_resign;
  logic                   node_done;
  logic [63:0]            node_tag;
  logic [63:0]            node_tag_old;
  logic                   seal_job_valid;
  logic                   seal_job_ready;
  logic [255:0]           seal_job_data;
  logic                   seal_tag_valid;
  logic [63:0]            seal_tag;
  logic [ENGINES-1:0]     line_done;
  logic [2*ENGINES-1:0]   line_kind;
  logic [2*ENGINES-1:0]   line_idx;
  logic [64*ENGINES-1:0]  line_tag;
  logic [64*ENGINES-1:0]  line_tag_old;

  mie_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .nb_write       (nb_write),
    .nb_data        (nb_data),
    .nb_chain       (nb_chain),
    .nb_last        (nb_last),
    .nb_node        (nb_node),
    .nb_free        (nb_free),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .wbeat_valid    (wbeat_valid),
    .wbeat_buf      (wbeat_buf),
    .wbeat_num      (wbeat_num),
    .wbeat_data     (wbeat_data),
    .wline_done     (wline_done),
    .wline_buf      (wline_buf),
    .wline_ok       (wline_ok),
    .wbuf_raddr     (dispatch_wbuf_raddr),
    .wbuf_rdata     (dispatch_wbuf_rdata),
    .wctr_valid     (wctr_valid),
    .wctr_beat      (wctr_beat),
    .wcancel        (wcancel),
    .rdata_valid    (rdata_valid),
    .rdata_kind     (rdata_kind),
    .rdata_tag      (rdata_tag),
    .rdata_beat     (rdata_beat),
    .rdata_data     (rdata_data),
    .stage_set      (stage_set),
    .stage_idx      (stage_idx),
    .stage_id       (stage_id),
    .stage_ctr      (stage_ctr),
    .stage_new      (stage_new),
    .stage_resign   (stage_resign),
    .stage_zero     (stage_zero),
    .stage_release  (stage_release),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_b0        (node_b0),
    .node_b1        (node_b1),
    .node_b1new     (node_b1new),
    .node_resign    (node_resign),
    .node_done      (node_done),
    .node_tag       (node_tag),
    .node_tag_old   (node_tag_old),
    .seal_job_valid (seal_job_valid),
    .seal_job_ready (seal_job_ready),
    .seal_job_data  (seal_job_data),
    .seal_tag_valid (seal_tag_valid),
    .seal_tag       (seal_tag),
    .l_req          (l_req),
    .l_valid        (l_valid),
    .l_data         (l_data),
    .sk1            (sk1),
    .hold_nodes     (hold_nodes),
    .line_done      (line_done),
    .line_kind      (line_kind),
    .line_idx       (line_idx),
    .line_tag       (line_tag),
    .line_tag_old   (line_tag_old),
    .busy           (dispatch_busy)
  );

  // TREE WALKER
  logic         root_write;
  logic [127:0] root_wdata;
  logic         writes_idle;
  logic         cache_clear;
  logic         log_valid;
  logic [19:0]  log_node;
  logic         log_ready;
  logic         flush_valid;
  logic [19:0]  flush_node;
  logic         flush_ready;
  logic         flush_done;
  logic         flush_error;

  mie_walker #(
    .ENGINES (ENGINES)
  ) u_walker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .wop_valid          (wop_valid),
    .wop_ready          (wop_ready),
    .wop_kind           (wop_kind),
    .wop_node           (wop_node),
    .wop_slot           (wop_slot),
    .wop_log            (wop_log),
    .hold               (cache_hold),
    .idle               (counter_idle),
    .iss_valid          (iss_valid),
    .iss_write          (iss_write),
    .iss_line           (iss_line),
    .iss_stall          (iss_stall),
    .iss_refuse         (iss_refuse),
    .writes_queued      (writes_queued),
    .miss_valid         (miss_valid),
    .miss_node          (miss_node),
    .fill_done          (fill_done),
    .fill_fail          (fill_fail),
    .res_valid          (res_valid),
    .res_acc            (res_acc),
    .res_kind           (res_kind),
    .res_buf            (res_buf),
    .res_node           (res_node),
    .res_slot           (res_slot),
    .res_hit            (res_hit),
    .res_way            (res_way),
    .res_set            (res_set),
    .res_tag            (res_tag),
    .res_old            (res_old),
    .res_new            (res_new),
    .res_overflow       (res_overflow),
    .res_dirtied        (res_dirtied),
    .res_held           (res_held),
    .hash_node          (hash_node_b),
    .hash_set           (hash_set_b),
    .w_own              (w_own),
    .w_tag_rd           (w_tag_rd),
    .w_tag_wr           (w_tag_wr),
    .w_tag_ways         (w_tag_ways),
    .w_tag_set          (w_tag_set),
    .w_tag_wdata        (w_tag_wdata),
    .w_data_wr          (w_data_wr),
    .w_data_addr        (w_data_addr),
    .w_data_wdata       (w_data_wdata),
    .w_touch_valid      (w_touch_valid),
    .w_touch_way        (w_touch_way),
    .tag0_q             (tag0_q),
    .tag1_q             (tag1_q),
    .lru_set            (lru_set),
    .lru_way            (lru_way),
    .lru_clear          (lru_clear),
    .wctr_valid         (wctr_valid),
    .wctr_beat          (wctr_beat),
    .wcancel            (wcancel),
    .stage_set          (stage_set),
    .stage_idx          (stage_idx),
    .stage_id           (stage_id),
    .stage_ctr          (stage_ctr),
    .stage_new          (stage_new),
    .stage_resign       (stage_resign),
    .stage_zero         (stage_zero),
    .stage_release      (stage_release),
    .node_valid         (node_valid),
    .node_ready         (node_ready),
    .node_b0            (node_b0),
    .node_b1            (node_b1),
    .node_b1new         (node_b1new),
    .node_resign        (node_resign),
    .node_done          (node_done),
    .node_tag           (node_tag),
    .node_tag_old       (node_tag_old),
    .line_done          (line_done),
    .line_kind          (line_kind),
    .line_idx           (line_idx),
    .line_tag           (line_tag),
    .line_tag_old       (line_tag_old),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_kind            (rd_kind),
    .rd_index           (rd_index),
    .rd_tag             (rd_tag),
    .rdata_valid        (rdata_valid),
    .rdata_kind         (rdata_kind),
    .rdata_tag          (rdata_tag),
    .rdata_beat         (rdata_beat),
    .rdata_data         (rdata_data),
    .rdata_err          (rdata_err),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_kind            (wr_kind),
    .wr_index           (wr_index),
    .wr_tag             (wr_tag),
    .wr_buf             (wr_buf),
    .wr_data            (wr_data),
    .wresp_valid        (wresp_valid),
    .wresp_kind         (wresp_kind),
    .wresp_tag          (wresp_tag),
    .wresp_err          (wresp_err),
    .rsent_valid        (rsent_valid),
    .rsent_kind         (rsent_kind),
    .rsent_tag          (rsent_tag),
    .wsent_valid        (wsent_valid),
    .wsent_kind         (wsent_kind),
    .wsent_tag          (wsent_tag),
    .zero_line          (zero_line),
    .rbuf_we            (rbuf_we),
    .rbuf_waddr         (rbuf_waddr),
    .rbuf_wdata         (rbuf_wdata),
    .bdone_valid        (bdone_valid),
    .bdone_buf          (bdone_buf),
    .bdone_ok           (bdone_ok),
    .rdone_valid        (rdone_valid),
    .rdone_buf          (rdone_buf),
    .rdone_ok           (rdone_ok),
    .rdone_zero         (rdone_zero),
    .acc_write_waiting  (acc_valid & acc_write),
    .generation         (generation),
    .session            (session),
    .root_block         (root_block),
    .root_write         (root_write),
    .root_wdata         (root_wdata),
    .writes_idle        (writes_idle),
    .cache_clear        (cache_clear),
    .log_valid          (log_valid),
    .log_node           (log_node),
    .log_ready          (log_ready),
    .flush_valid        (flush_valid),
    .flush_node         (flush_node),
    .flush_ready        (flush_ready),
    .flush_done         (flush_done),
    .flush_error        (flush_error),
    .ev_integrity       (ev_integrity),
    .ev_integrity_index (ev_integrity_index),
    .ev_dram_error      (ev_dram_error),
    .counter_limit      (counter_limit)
  );

  // ROOT SEALER
  logic epoch;

  mie_sealer u_sealer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (flash_req_ready),
    .flash_req_data  (flash_req_data),
    .flash_req_last  (flash_req_last),
    .flash_rsp_valid (flash_rsp_valid),
    .flash_rsp_data  (flash_rsp_data),
    .flash_rsp_last  (flash_rsp_last),
    .flash_rsp_error (flash_rsp_error),
    .key_ready       (key_ready),
    .cmd_restore     (cmd_restore),
    .cmd_format      (cmd_format),
    .cmd_snapshot    (cmd_snapshot),
    .cmd_lock        (cmd_lock),
    .snap_interval   (snap_interval),
    .flash_timeout   (flash_timeout),
    .brownout        (brownout),
    .root_valid      (root_valid),
    .restore_failed  (restore_failed),
    .sealed          (sealed),
    .snapshot_busy   (snapshot_busy),
    .format_locked   (format_locked),
    .cmd_busy        (cmd_busy),
    .generation      (generation),
    .monotonic       (monotonic),
    .session         (session),
    .ev_flash_error  (ev_flash_error),
    .ev_cmd_done     (ev_cmd_done),
    .ev_cmd_reject   (ev_cmd_reject),
    .ev_sealed       (ev_sealed),
    .root_block      (root_block),
    .root_write      (root_write),
    .root_wdata      (root_wdata),
    .aw_stop         (aw_stop),
    .writes_closed   (writes_closed),
    .writes_idle     (writes_idle),
    .cache_clear     (cache_clear),
    .hold_nodes      (hold_nodes),
    .epoch           (epoch),
    .log_valid       (log_valid),
    .log_node        (log_node),
    .log_ready       (log_ready),
    .flush_valid     (flush_valid),
    .flush_node      (flush_node),
    .flush_ready     (flush_ready),
    .flush_done      (flush_done),
    .flush_error     (flush_error),
    .seal_job_valid  (seal_job_valid),
    .seal_job_ready  (seal_job_ready),
    .seal_job_data   (seal_job_data),
    .seal_tag_valid  (seal_tag_valid),
    .seal_tag        (seal_tag)
  );

endmodule
