// PORT TRACE
// One line per handshake, for comparing the cycle timing of two RTL versions.
always @(posedge clk)
  if (trace_on) begin
    if (s_axi_awvalid && s_axi_awready)
      $display("TRACE %0d s_aw id=%h addr=%h len=%h size=%h burst=%h", cycle, s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst);
    if (s_axi_wvalid && s_axi_wready)
      $display("TRACE %0d s_w data=%h strb=%h last=%b", cycle, s_axi_wdata, s_axi_wstrb, s_axi_wlast);
    if (s_axi_bvalid && s_axi_bready)
      $display("TRACE %0d s_b id=%h resp=%h", cycle, s_axi_bid, s_axi_bresp);
    if (s_axi_arvalid && s_axi_arready)
      $display("TRACE %0d s_ar id=%h addr=%h len=%h size=%h burst=%h", cycle, s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst);
    if (s_axi_rvalid && s_axi_rready)
      $display("TRACE %0d s_r id=%h data=%h resp=%h last=%b", cycle, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast);
    if (m_axi_awvalid && m_axi_awready)
      $display("TRACE %0d m_aw id=%h addr=%h len=%h size=%h burst=%h", cycle, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
    if (m_axi_wvalid && m_axi_wready)
      $display("TRACE %0d m_w data=%h strb=%h last=%b", cycle, m_axi_wdata, m_axi_wstrb, m_axi_wlast);
    if (m_axi_bvalid && m_axi_bready)
      $display("TRACE %0d m_b id=%h resp=%h", cycle, m_axi_bid, m_axi_bresp);
    if (m_axi_arvalid && m_axi_arready)
      $display("TRACE %0d m_ar id=%h addr=%h len=%h size=%h burst=%h", cycle, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
    if (m_axi_rvalid && m_axi_rready)
      $display("TRACE %0d m_r id=%h data=%h resp=%h last=%b", cycle, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast);
    if (flash_req_valid && flash_req_ready)
      $display("TRACE %0d flash_req data=%h last=%b", cycle, flash_req_data, flash_req_last);
    if (flash_rsp_valid)
      $display("TRACE %0d flash_rsp data=%h last=%b error=%b", cycle, flash_rsp_data, flash_rsp_last, flash_rsp_error);
  end

// AHB events carry the hclk cycle, so that no line depends on how the two clock edges interleave.
// The bus is read at the falling edge and judged at the next rising edge, the one at which the slave samples it. The bus
// process drives its outputs from a suspended task, whose new values a process at the same rising edge can already see.
int          sampled_hcycle = 0;
logic        sampled_hsel = 0;
logic [31:0] sampled_haddr = '0;
logic [1:0]  sampled_htrans = '0;
logic        sampled_hwrite = 0;
logic [2:0]  sampled_hsize = '0;
logic [31:0] sampled_hwdata = '0;
logic        sampled_hready = 0;
logic [31:0] sampled_hrdata = '0;
logic        sampled_hresp = 0;
logic        sampled_irq = 0;

always @(negedge hclk) begin
  sampled_hcycle <= int'(hcycle);
  sampled_hsel <= ahb_hsel;
  sampled_haddr <= ahb_haddr;
  sampled_htrans <= ahb_htrans;
  sampled_hwrite <= ahb_hwrite;
  sampled_hsize <= ahb_hsize;
  sampled_hwdata <= ahb_hwdata;
  sampled_hready <= ahb_hready;
  sampled_hrdata <= ahb_hrdata;
  sampled_hresp <= ahb_hresp;
  sampled_irq <= ahb_irq;
end

// Address and data phases
bit   trace_ahb_data = 0;
bit   trace_ahb_write = 0;
logic trace_irq = 0;

always @(posedge hclk)
  if (trace_on) begin
    if (trace_ahb_data && sampled_hready) begin
      $display("TRACE h%0d ahb_d %s=%h resp=%b", sampled_hcycle, trace_ahb_write ? "wdata" : "rdata",
               trace_ahb_write ? sampled_hwdata : sampled_hrdata, sampled_hresp);
      trace_ahb_data <= 0;
    end
    if (sampled_hsel && sampled_htrans[1] && sampled_hready) begin
      $display("TRACE h%0d ahb_a addr=%h write=%b size=%h", sampled_hcycle, sampled_haddr, sampled_hwrite, sampled_hsize);
      trace_ahb_data <= 1;
      trace_ahb_write <= sampled_hwrite;
    end
    if (sampled_irq !== trace_irq) begin
      $display("TRACE h%0d irq %b", sampled_hcycle, sampled_irq);
      trace_irq <= sampled_irq;
    end
  end
