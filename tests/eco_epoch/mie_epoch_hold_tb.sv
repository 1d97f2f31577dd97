`timescale 1ns / 1ps

module mie_epoch_hold_tb;

  localparam real CORE_PERIOD = 12.82;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RESET_NS = 100.0;      // minimum length of either reset
  localparam int SETTLE_CYCLES = 20;
  localparam int HOLD_CYCLES = 16;
  localparam int BLOCK_CYCLES = 11;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(FABRIC_PERIOD / 2.0) hclk = ~hclk;

  // PORTS
  logic         rst_n;
  logic         hresetn;
  logic [3:0]   s_axi_awid;
  logic [31:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [31:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         flash_req_valid;
  logic         flash_req_ready;
  logic [31:0]  flash_req_data;
  logic         flash_req_last;
  logic         flash_rsp_valid;
  logic [31:0]  flash_rsp_data;
  logic         flash_rsp_last;
  logic         flash_rsp_error;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         brownout_warn;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mie dut (.*);

  // The AHB-Lite port is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // IDLE INPUTS
  initial begin
    s_axi_awid = '0;
    s_axi_awaddr = '0;
    s_axi_awlen = '0;
    s_axi_awsize = '0;
    s_axi_awburst = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wlast = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arid = '0;
    s_axi_araddr = '0;
    s_axi_arlen = '0;
    s_axi_arsize = '0;
    s_axi_arburst = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    flash_req_ready = 1'b1;
    flash_rsp_valid = 1'b0;
    flash_rsp_data = '0;
    flash_rsp_last = 1'b0;
    flash_rsp_error = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    brownout_warn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ENGINE 0 INPUTS
  // A node job reaches an idle engine in the cycle that hold_nodes rises only in a rare order of
  // walker, dispatch and sealer, so the five inputs of engine 0 are forced where the routed netlist
  // makes them: nb_write, nb_node and nb_epoch on the dispatch nets that load the next-block
  // register, and hold_nodes and hold_epoch on the outputs of the sealer's hold_nodes_q and
  // epoch_q. epoch_nets.py finds these nets and stops unless the control registers of engine 0,
  // cut at them, see only registers of engine 0. The forces cut away dispatch's job selection and
  // small_epoch, and the sealer's commit sequence, which this test does not check. The engine's
  // load select, nb_epoch_q with its input logic and its clock leaf run as routed.
  logic nb_write;
  logic nb_node;
  logic nb_epoch;
  logic hold_nodes;
  logic hold_epoch;
  wire  nb_epoch_q;
  wire  nb_valid;
  wire  load_q;
  wire  round0;
  wire  round1;
  wire  round2;
  wire  round3;
  wire [3:0] round = {round3, round2, round1, round0};

  `include "epoch_hold_nets.svh"

  // CHECKS
  int errors = 0;

  task automatic expect_that(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("EPOCH HOLD FAIL: %s (nb_epoch_q %b, nb_valid %b, load_q %b, round %b)", what, nb_epoch_q,
                 nb_valid, load_q, round);
      end
    end
  endtask

  // HELD JOB
  bit epoch_missed;
  bit job_started;

  // The job's epoch is the active one and nb_epoch_q holds the other value beforehand, so a missed
  // load shows. The active epoch alternates from one commit to the next, so both values are run.
  task automatic held_job(input logic epoch);
    hold_epoch = epoch;
    nb_epoch = epoch;
    expect_that(nb_valid === 1'b0 && load_q === 1'b0 && round === 4'd0 && nb_epoch_q === !epoch,
                $sformatf("engine 0 is not idle with nb_epoch_q %b before the write", !epoch));
    hold_nodes = 1'b1;
    nb_write = 1'b1;
    @(negedge clk);
    nb_write = 1'b0;
    // Each kind of miss is reported at its first cycle only.
    epoch_missed = 1'b0;
    job_started = 1'b0;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      if (!epoch_missed && nb_epoch_q !== epoch) begin
        expect_that(1'b0, $sformatf("nb_epoch_q did not take the written epoch %b in hold cycle %0d", epoch, cycle));
        epoch_missed = 1'b1;
      end
      if (!job_started && !(nb_valid === 1'b1 && load_q === 1'b0 && round === 4'd0)) begin
        expect_that(1'b0, $sformatf("job of epoch %b was not held in hold cycle %0d", epoch, cycle));
        job_started = 1'b1;
      end
      @(negedge clk);
    end

    hold_nodes = 1'b0;
    @(negedge clk);
    expect_that(load_q === 1'b1 && nb_valid === 1'b0,
                $sformatf("job of epoch %b did not load in the cycle after hold_nodes fell", epoch));
    @(negedge clk);
    expect_that(round === 4'd1, $sformatf("job of epoch %b did not reach round 1", epoch));
    repeat (BLOCK_CYCLES + 2) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    nb_write = 1'b0;
    nb_node = 1'b1;
    nb_epoch = 1'b0;
    hold_nodes = 1'b0;
    hold_epoch = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    force_engine_inputs;
    repeat (4) @(negedge clk);
    held_job(1'b1);
    held_job(1'b0);

    // CLOSED EPOCH
    expect_that(nb_valid === 1'b0 && load_q === 1'b0 && round === 4'd0 && nb_epoch_q === 1'b0,
                "engine 0 is not idle with nb_epoch_q 0 before the closed-epoch write");
    hold_nodes = 1'b1;
    nb_epoch = 1'b1;
    nb_write = 1'b1;
    @(negedge clk);
    nb_write = 1'b0;
    expect_that(load_q === 1'b1 && nb_valid === 1'b0, "job of the closed epoch waited for the hold");
    expect_that(nb_epoch_q === 1'b1, "nb_epoch_q did not take the closed epoch 1");
    hold_nodes = 1'b0;
    repeat (BLOCK_CYCLES + 2) @(negedge clk);
    expect_that(nb_valid === 1'b0 && load_q === 1'b0 && round === 4'd0, "engine 0 is not idle at the end");

    if (errors == 0) begin
      $display("EPOCH HOLD PASS: node jobs of either active epoch written to idle engine 0 as hold_nodes rose %s",
               $sformatf("waited %0d cycles and loaded in the cycle after the drop, and a closed-epoch job loaded at once",
                         HOLD_CYCLES));
    end else begin
      $display("EPOCH HOLD FAIL: %0d checks wrong", errors);
    end
    $finish;
  end

  initial begin
    #(RESET_NS + 200 * CORE_PERIOD);
    $display("EPOCH HOLD FAIL: time-out");
    $finish;
  end

endmodule
