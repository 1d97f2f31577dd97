// Dispatch with one engine, every other input free.
module dispatch_engine (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           wbeat_valid,
  input  logic [1:0]     wbeat_buf,
  input  logic [1:0]     wbeat_num,
  input  logic [127:0]   wbeat_data,
  input  logic           wline_done,
  input  logic [1:0]     wline_buf,
  input  logic           wline_ok,
  input  logic [127:0]   wbuf_rdata,
  input  logic [3:0]     wctr_valid,
  input  logic [511:0]   wctr_beat,
  input  logic [3:0]     wcancel,
  input  logic           rdata_valid,
  input  logic [1:0]     rdata_kind,
  input  logic [2:0]     rdata_tag,
  input  logic [1:0]     rdata_beat,
  input  logic [127:0]   rdata_data,
  input  logic           stage_set,
  input  logic [1:0]     stage_idx,
  input  logic [1:0]     stage_id,
  input  logic [127:0]   stage_ctr,
  input  logic [127:0]   stage_new,
  input  logic           stage_resign,
  input  logic           stage_zero,
  input  logic           node_valid,
  input  logic [127:0]   node_b0,
  input  logic [127:0]   node_b1,
  input  logic [127:0]   node_b1new,
  input  logic           node_resign,
  input  logic           seal_job_valid,
  input  logic [255:0]   seal_job_data,
  input  logic           l_req,
  input  logic [127:0]   sk1,
  input  logic [127:0]   rk_data,
  input  logic           hold_nodes,
  output logic [3:0]     wbuf_raddr,
  output logic [2:0]     stage_release,
  output logic           node_ready,
  output logic           node_done,
  output logic [63:0]    node_tag,
  output logic [63:0]    node_tag_old,
  output logic           seal_job_ready,
  output logic           seal_tag_valid,
  output logic [63:0]    seal_tag,
  output logic           l_valid,
  output logic [127:0]   l_data,
  output logic           line_done,
  output logic [1:0]     line_kind,
  output logic [1:0]     line_idx,
  output logic [63:0]    line_tag,
  output logic [63:0]    line_tag_old,
  output logic           busy,
  output logic           engine_busy,
  output logic [3:0]     rk_sel
);

  logic         nb_write;
  logic [127:0] nb_data;
  logic         nb_chain;
  logic         nb_last;
  logic         nb_node;
  logic         nb_free;
  logic         out_valid;
  logic [127:0] out_data;

  // Both start in reset.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb
    if (first_cycle)
      assume (!rst_n);

  mie_dispatch #(
    .ENGINES (1)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .wbuf_raddr     (wbuf_raddr),
    .wbuf_rdata     (wbuf_rdata),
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
    .busy           (busy)
  );

  mie_cmac_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .nb_write   (nb_write),
    .nb_data    (nb_data),
    .nb_chain   (nb_chain),
    .nb_last    (nb_last),
    .nb_node    (nb_node),
    .nb_free    (nb_free),
    .hold_nodes (hold_nodes),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .busy       (engine_busy),
    .rk_sel     (rk_sel),
    .rk_data    (rk_data),
    .sk1        (sk1)
  );

endmodule
