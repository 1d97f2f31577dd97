module mie(clk, rst_n, hclk, s_axi_wdata, s_axi_bvalid, m_axi_araddr, m_axi_rvalid, flash_rsp_valid,
    flash_req_valid, ahb_hsel, ahb_hreadyout, scan_en, scan_out);
  input clk;
  input rst_n;
  input hclk;
  input [1:0] s_axi_wdata;
  output s_axi_bvalid;
  output [1:0] m_axi_araddr;
  input m_axi_rvalid;
  input flash_rsp_valid;
  output flash_req_valid;
  input ahb_hsel;
  output ahb_hreadyout;
  input scan_en;
  output [1:0] scan_out;
  wire [1:0] mbus;
  wire _lo_;
  wire _hi_;
  wire _ck_;
  wire top_q;
  wire \u_axi_slave.q0 ;
  wire \u_axi_slave.q1 ;
  wire \u_axi_slave.gclk ;
  wire \u_axi_slave.w ;
  wire \u_walker.w[3] ;
  wire \u_dispatch.y ;
  wire \g_engine[0].u_engine.z ;
  wire \u_node_cache.r0 ;
  wire \u_node_cache.r1 ;
  wire \u_node_cache.hit ;
  wire \u_counter.x ;
  wire \u_sealer.s1q ;
  wire \u_sealer.l0 ;
  wire \u_ahb_regs.gclk ;
  wire \u_ahb_regs.gclk2 ;
  wire \u_ahb_regs.q2 ;

  // TOP LEVEL
  sky130_fd_sc_hd__conb_1 _10_ (
    .HI(_hi_),
    .LO(_lo_)
  );
  sky130_fd_sc_hd__buf_1 _11_ (
    .A(_lo_),
    .X(scan_out[0])
  );
  sky130_fd_sc_hd__inv_1 _12_ (
    .A(_hi_),
    .Y(scan_out[1])
  );
  sky130_fd_sc_hd__buf_1 _13_ (
    .A(clk),
    .X(_ck_)
  );
  sky130_fd_sc_hd__dfrtp_1 top_q$_DFF_PP0_ (
    .CLK(clk),
    .D(\u_counter.x ),
    .Q(top_q),
    .RESET_B(rst_n)
  );

  // CROSSBAR SLAVE
  sky130_fd_sc_hd__dfxtp_1 \u_axi_slave.d0  (
    .CLK(clk),
    .D(s_axi_wdata[0]),
    .Q(\u_axi_slave.q0 )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_axi_slave.d1  (
    .CLK(\u_axi_slave.gclk ),
    .D(s_axi_wdata[1]),
    .Q(\u_axi_slave.q1 )
  );
  sky130_fd_sc_hd__sdlclkp_1 \u_axi_slave.u_gate.u_cell  (
    .CLK(clk),
    .GATE(\u_axi_slave.q0 ),
    .GCLK(\u_axi_slave.gclk ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__nand2_1 \u_axi_slave.o1  (
    .A(\u_axi_slave.q0 ),
    .B(\u_axi_slave.q1 ),
    .Y(\u_axi_slave.w )
  );
  sky130_fd_sc_hd__buf_1 \u_axi_slave.o2  (
    .A(\u_axi_slave.q1 ),
    .X(s_axi_bvalid)
  );

  // DRAM MASTER
  sky130_fd_sc_hd__nand2_1 \u_axi_master.m1  (
    .A(\u_axi_slave.w ),
    .B(\u_axi_slave.w ),
    .Y(m_axi_araddr[0])
  );
  sky130_fd_sc_hd__a21oi_1 \u_axi_master.m2  (
    .A1(\u_axi_slave.w ),
    .A2(m_axi_rvalid),
    .B1(\u_axi_slave.q0 ),
    .Y(mbus[0])
  );
  sky130_fd_sc_hd__inv_1 \u_axi_master.m3  (
    .A(m_axi_rvalid),
    .Y(mbus[1])
  );
  sky130_fd_sc_hd__buf_1 \u_axi_master.m4  (
    .A(mbus[1]),
    .X(m_axi_araddr[1])
  );

  // WALKER, DISPATCH AND ENGINE
  sky130_fd_sc_hd__dfrtp_1 \u_walker.w1  (
    .CLK(\u_axi_slave.gclk ),
    .D(\u_axi_slave.w ),
    .Q(\u_walker.w[3] ),
    .RESET_B(rst_n)
  );
  sky130_fd_sc_hd__inv_1 \u_dispatch.d1  (
    .A(\u_walker.w[3] ),
    .Y(\u_dispatch.y )
  );
  sky130_fd_sc_hd__nand2_1 \g_engine[0].u_engine.e1  (
    .A(\u_walker.w[3] ),
    .B(\u_dispatch.y ),
    .Y(\g_engine[0].u_engine.z )
  );

  // NODE CACHE AND COUNTER UNIT
  sky130_fd_sc_hd__nor2_1 \u_node_cache.n1  (
    .A(\u_node_cache.r0 ),
    .B(\u_node_cache.r1 ),
    .Y(\u_node_cache.hit )
  );
  sky130_fd_sc_hd__inv_1 \u_counter.c1  (
    .A(\u_node_cache.r1 ),
    .Y(\u_counter.x )
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_node_cache.u_data0.u_macro  (
    .addr0({ 7'b0000000, mbus }),
    .wmask0({ _lo_, _lo_, _lo_, _lo_ }),
    .csb0(\u_node_cache.hit ),
    .clk0(clk),
    .dout0({ \u_node_cache.r1 , \u_node_cache.r0  }),
    .clk1(_hi_)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_node_cache.u_data1.u_macro  (
    .csb0(\u_node_cache.hit ),
    .clk0(clk),
    .dout1(),
    .clk1(_hi_)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_node_cache.u_data2.u_macro  (
    .csb0(\u_node_cache.hit ),
    .clk0(clk),
    .clk1(_hi_)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_node_cache.u_data3.u_macro  (
    .csb0(\u_node_cache.hit ),
    .clk0(clk),
    .clk1(_hi_)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_node_cache.u_tag0.u_macro  (
    .din0({ 2{ \u_counter.x  } }),
    .csb0(\u_node_cache.hit ),
    .clk0(clk),
    .clk1(_hi_)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_node_cache.u_tag1.u_macro  (
    .csb0(\u_node_cache.hit ),
    .clk0(clk),
    .clk1(_hi_)
  );

  // ROOT SEALER
  sky130_fd_sc_hd__dfrtp_1 \u_sealer.s1  (
    .CLK(clk),
    .D(flash_rsp_valid),
    .Q(\u_sealer.s1q ),
    .RESET_B(rst_n)
  );
  sky130_fd_sc_hd__nor2_1 \u_sealer.s2  (
    .A(\u_sealer.l0 ),
    .B(top_q),
    .Y(flash_req_valid)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sealer.u_log0.u_macro  (
    .csb0(\u_sealer.s1q ),
    .clk0(clk),
    .dout0({ \u_sealer.l0  }),
    .clk1(_hi_)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_sealer.u_log1.u_macro  (
    .csb0(\u_sealer.s1q ),
    .clk0(_ck_),
    .clk1(_hi_)
  );

  // CONTROL
  sky130_fd_sc_hd__dfxtp_1 \u_ahb_regs.a1  (
    .CLK(hclk),
    .D(ahb_hsel),
    .Q(ahb_hreadyout)
  );
  sky130_fd_sc_hd__sdlclkp_1 \u_ahb_regs.u_gate.u_cell  (
    .CLK(hclk),
    .GATE(ahb_hreadyout),
    .GCLK(\u_ahb_regs.gclk ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__sdlclkp_1 \u_ahb_regs.u_gate2.u_cell  (
    .CLK(\u_ahb_regs.gclk ),
    .GATE(ahb_hsel),
    .GCLK(\u_ahb_regs.gclk2 ),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ahb_regs.a2  (
    .CLK(\u_ahb_regs.gclk2 ),
    .D(ahb_hsel),
    .Q(\u_ahb_regs.q2 )
  );
endmodule
