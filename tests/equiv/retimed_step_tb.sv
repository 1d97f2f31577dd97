// One clock of the walker's last-major flags from a forced start state, on the RTL or the netlist.
`timescale 1ns/1ps

module retimed_step_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic [3:0]   s_axi_awid = '0;
  logic [31:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata = '0;
  logic [15:0]  s_axi_wstrb = '0;
  logic         s_axi_wlast = 1'b0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [3:0]   s_axi_arid = '0;
  logic [31:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic         flash_req_valid;
  logic         flash_req_ready = 1'b0;
  logic [31:0]  flash_req_data;
  logic         flash_req_last;
  logic         flash_rsp_valid = 1'b0;
  logic [31:0]  flash_rsp_data = '0;
  logic         flash_rsp_last = 1'b0;
  logic         flash_rsp_error = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         brownout_warn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mie dut (.*);

  always #6.41 clk = ~clk;
  always #10 hclk = ~hclk;

  // STATE UNDER TEST
  // The start state is forced on the register outputs and released in the clock's own time step,
  // after the flops have sampled and before their new values land, so that exactly one clock runs.
  logic [1:0] start_valid;   // {last_valid[1], last_valid[0]}
  logic [2:0] next_state;    // {c_ack_rdata[7], last_valid[1], last_valid[0]}
  string      label;

`ifdef NETLIST
  task automatic hold_start();
    force dut.\u_walker.last_valid[0]$_DFFE_PN0P_ .Q = start_valid[0];
    force dut.\u_walker.last_valid[1]$_DFFE_PN0P_ .Q = start_valid[1];
    force dut.\u_sealer.cache_clear_q$_DFF_PN0_ .Q = 1'b0;
    force dut.\u_reg_cdc.c_valid$_DFF_PN0_ .Q = 1'b1;
    force dut.\u_reg_cdc.c_addr[2]$_DFFE_PN0P_ .Q = 1'b1;
  endtask

  task automatic release_start();
    release dut.\u_walker.last_valid[0]$_DFFE_PN0P_ .Q;
    release dut.\u_walker.last_valid[1]$_DFFE_PN0P_ .Q;
    release dut.\u_sealer.cache_clear_q$_DFF_PN0_ .Q;
    release dut.\u_reg_cdc.c_valid$_DFF_PN0_ .Q;
    release dut.\u_reg_cdc.c_addr[2]$_DFFE_PN0P_ .Q;
  endtask

  function automatic logic [2:0] sample();
    return {dut.\u_reg_cdc.c_ack_rdata[7]$_DFFE_PP_ .Q,
            dut.\u_walker.last_valid[1]$_DFFE_PN0P_ .Q,
            dut.\u_walker.last_valid[0]$_DFFE_PN0P_ .Q};
  endfunction
`else
  task automatic hold_start();
    force dut.u_walker.last_valid = start_valid;
    force dut.u_sealer.cache_clear_q = 1'b0;
    force dut.u_reg_cdc.c_valid = 1'b1;
    force dut.u_reg_cdc.c_addr = 8'h04;
  endtask

  task automatic release_start();
    release dut.u_walker.last_valid;
    release dut.u_sealer.cache_clear_q;
    release dut.u_reg_cdc.c_valid;
    release dut.u_reg_cdc.c_addr;
  endtask

  function automatic logic [2:0] sample();
    return {dut.u_reg_cdc.c_ack_rdata[7], dut.u_walker.last_valid[1], dut.u_walker.last_valid[0]};
  endfunction
`endif

  // RESET, THEN ONE FORCED CLOCK
  // Every register outside the forced ones starts from reset. The STATUS read (c_valid with
  // c_addr at 0x04) makes bit 7 of the captured read data show the refusal flag.
  initial begin
    if (!$value$plusargs("last_valid=%b", start_valid)) begin
      $fatal(1, "give +last_valid=BA, B for last_valid[1] and A for last_valid[0]");
    end
    label = "rtl";
`ifdef NETLIST
    label = "netlist";
`endif
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (16) @(posedge clk);

    @(negedge clk);
    hold_start();
    #1;
    $display("STEP %s start last_valid[1:0]=%b", label, sample()[1:0]);
    @(posedge clk);
    #0 release_start();
    #3;
    next_state = sample();
    $display("STEP %s next  last_valid[1:0]=%b c_ack_rdata[7]=%b", label, next_state[1:0], next_state[2]);
    if ($isunknown(next_state)) begin
      $fatal(1, "next state unknown");
    end
    $finish;
  end

endmodule
