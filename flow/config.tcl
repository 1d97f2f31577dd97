# PLATFORM
set platform $::env(FLOW_HOME)/platforms/sky130hd
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Setup is repaired at the slow corner and hold at the fast one; the SRAMs have one view for both.
set timing_corners [list ss $slow_lib ff $fast_lib]
set site unithd
set signal_layers met1-met4
set clock_layers met3-met4

# DESIGN
set top mie
set build [expr {[info exists ::env(MIE_BUILD)] ? $::env(MIE_BUILD) : "build/mie"}]
set netlist $build/synth/$top.v
set sdc [expr {[info exists ::env(MIE_SDC)] ? $::env(MIE_SDC) : "constraints/mie_func.sdc"}]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# Run-time copies: the Liberty without the 0.04 ns pin slew limit, the LEF with antenna gate areas.
set macro_libs [lmap master $sram_masters { format "%s/views/%s.lib" $build $master }]
set macro_lefs [lmap master $sram_masters { format "%s/views/%s.lef" $build $master }]
set power_net vccd1
set ground_net vssd1

# FLOORPLAN
# The outline is frozen, so it is given as numbers and not sized from the cells. The core is the
# box of the rows: 6,827 sites by 770 rows on the site grid, about 10 um inside the die.
set die_width 3160.88
set die_height 2117.12
set core_box {10.12 10.88 3150.54 2105.28}
set utilization 0.45
set utilization_tolerance 0.03
set aspect 1.5
set macro_halo 10.0
set macro_gap 60.0
set tag_channel 150.0
# Macros by master and instance name, west to east in each row.
set data_master sky130_sram_2kbyte_1rw1r_32x512_8
set tag_master sky130_sram_1kbyte_1rw1r_32x256_8
set north_row {*u_log0* *u_data0* *u_data1*}
set south_row {*u_log1* *u_data2* *u_data3*}
set tag_north *u_tag0*
set tag_south *u_tag1*

# PINS
set pin_span 780.0
set pin_layer_vertical met2
set pin_layer_horizontal met3
# Fractions of the core height along the west edge.
set flash_band {0.22 0.40}
set test_band {0.42 0.58}
set control_band {0.60 0.78}
set clock_height 0.50

# PORT REGISTERS
# Manhattan distance in microns from a pin's centre to the centre of its first or last register.
set port_register_reach 100.0
# Before global placement each port register is fixed at the free site nearest its pin, searched
# over this many rows each way, with this many sites kept free beside it.
set port_register_rows 30
set port_register_padding 2
# The buffer tree of these inputs starts at the pin, so their first cell is held to the reach instead.
set port_tree_inputs {scan_en test_mode rst_n hresetn}
# Ports that meet no register, as lists of patterns, each with its reason. The patterns take * and ?
# as wildcards only, so brackets stand for themselves.
set unregistered_ports {
    {clk hclk}
    {Clocks, which end at clock pins, clock gates and the SRAM clocks.}
    {ahb_hsel ahb_hready ahb_htrans[1]}
    {Decoded with the state into the select of an address phase.}
    {ahb_hsize[*] ahb_haddr[0] ahb_haddr[1]}
    {Checked for an aligned word access, which decides between the data and error states.}
    {ahb_haddr[8] ahb_haddr[9] ahb_haddr[1?] ahb_haddr[2?] ahb_haddr[3?] ahb_htrans[0]}
    {Not used, because the registers decode the byte offset and htrans[1] alone marks a transfer.}
    {m_axi_bid[2] m_axi_bid[3] m_axi_rid[2] m_axi_rid[3]}
    {Not used, because IDs carry the slot in bits 1:0 and bits 3:2 are always zero.}
    {m_axi_rresp[0]}
    {Not used, because a read error is taken from bit 1 alone.}
    {m_axi_arready m_axi_awready m_axi_wready flash_req_ready}
    {Ready inputs, which decide in logic whether the held request is taken and the next one loads.}
    {s_axi_bready s_axi_rready}
    {Ready inputs, which decide in logic whether the next response loads.}
    {m_axi_arvalid m_axi_awvalid m_axi_wvalid flash_req_valid}
    {Valid outputs, which test_mode holds low behind their registers.}
    {m_axi_arsize[*] m_axi_awsize[*] m_axi_arburst[*] m_axi_awburst[*]}
    {Constant, since every burst is incrementing with 16-byte beats.}
}

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
# Tap area over the free core area, as tapcell leaves it at that distance.
set tap_density 0.0165

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set strap_vertical_pitch 54.28
set strap_vertical_offset 13.57
set strap_horizontal_pitch 54.4
set strap_horizontal_offset 13.6

# SCAN
set scan_map {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
}
set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
# Chains 0 to 6 take the clk registers, chain 7 the hclk registers.
set scan_chains {clk {0 1 2 3 4 5 6} hclk {7}}
# Asynchronous inputs whose first register is a synchronizer stage.
set async_inputs {rst_n hresetn brownout_warn}

# SPARE ISLANDS
# Each island is centred on the cells whose names match its pattern. Every engine that the
# design holds gets an island at its load select, found with the pattern below.
set spare_islands {
    dispatch {*u_dispatch.*}
}
set spare_engine_pattern {*g_engine*%d*u_engine.load_q*}
set spare_cells {
    sky130_fd_sc_hd__nand2_2 4 sky130_fd_sc_hd__nor2_2 4 sky130_fd_sc_hd__and2_2 3
    sky130_fd_sc_hd__or2_2 3 sky130_fd_sc_hd__xor2_2 3 sky130_fd_sc_hd__xnor2_2 3
    sky130_fd_sc_hd__mux2_2 3 sky130_fd_sc_hd__a21oi_2 3 sky130_fd_sc_hd__inv_4 2
    sky130_fd_sc_hd__sdfrtp_1 2
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_spread 30.0

# SPARE GROUPS
# Spare groups over every unit's region, about this share of the unit cells, each with the gates that a
# late logic fix needs and two scan flops.
set spare_share 0.01
set spare_group_cells {
    sky130_fd_sc_hd__nand2_2 3 sky130_fd_sc_hd__nor2_2 3 sky130_fd_sc_hd__a21oi_2 2
    sky130_fd_sc_hd__o21ai_2 2 sky130_fd_sc_hd__mux2_2 2 sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__inv_4 2 sky130_fd_sc_hd__buf_2 2 sky130_fd_sc_hd__buf_4 2
    sky130_fd_sc_hd__sdfrtp_1 2
}

# UNIT REGIONS
# Die coordinates in microns: each unit's instance patterns, then its boxes (x0 y0 x1 y1).
set unit_regions {
    slave {u_axi_slave.*} {{10 1450 945 2089}}
    master {u_axi_master.*} {{10 10 945 520} {950 437 1400 650}}
    control {u_ahb_regs.* u_reg_cdc.* u_core_regs.* u_core_reset.* u_fabric_reset.* u_brownout_sync.*} {{10 860 250 1450}}
    sealer {u_sealer.*} {{10 450 60 900} {950 1450 2000 1660}}
    key_store {u_key_store.*} {{250 520 600 1450}}
    engine {g_engine*} {{600 520 945 1450}}
    dispatch {u_dispatch.*} {{950 650 1400 1450}}
    walker {u_walker.*} {{1400 437 1950 1450}}
    counter {u_counter.*} {{1950 600 2280 1450}}
    node_cache {u_node_cache.*} {{2280 437 2630 1660} {2630 971 3120 1123}}
}
set unit_region_share 0.90

# GLOBAL PLACEMENT
set place_density 0.60
set place_padding 1
# Trials draw other placements with MIE_PLACE_SEED. Of three draws of the 1.2 floorplan, the third
# gave the shortest clock tree at global route (3.39 ns against 3.85 and 3.95, runs/r23).
set place_seed [expr {[info exists ::env(MIE_PLACE_SEED)] ? $::env(MIE_PLACE_SEED) : 3}]

# PLACEMENT REPAIR
set max_fanout 24
set tree_input_buffer sky130_fd_sc_hd__buf_8
# An input port's first cell stands at most this far from its pin (um); see flow/cts.tcl.
set port_buffer_reach 50.0
set tie_padding 1
set repair_design_options {}

# CLOCK TREE
set clock_max_skew 0.20
set clock_gate_master sky130_fd_sc_hd__sdlclkp_*
# Registers clocked by one copy of a clock gate, and the width plus height in microns that they may
# span. The crossbar's beat registers behind one gate lie over a millimetre apart, and a copy for 32
# of them still needed four levels below it, which set the depth of the whole tree. With the gated
# DRAM master, copies of 32 over 200 um took the tree from 10 to 15 levels and 3.8 ns at ss, because
# the tree builder reaches every gate early by its own subtree. Copies of 16 over 120 um drive their
# registers with one level or none, and the tree keeps 8 to 10 levels.
set gate_group_size 16
set gate_group_span 120.0
# Left to itself the tree builder keeps to the buf family, which made the tree 0.6 ns later at ss.
set clock_cells {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
}
set clock_max_latency 3.5
# Slews in ns that the tree's leaves aim at, "library" for the builder's own aim of 0.163 ns
# (flow/cts.tcl). Each aim gives another depth and another draw of the tree: fifteen of them, 40 to
# 60 s each. An aim of 0.18 ns gave 131 ps at the clock pins at tt in the sign-off, against its limit
# of 150 ps, so no aim goes over 0.19 ns.
set clock_slew_aims {library 0.150 0.153 0.156 0.159 0.162 0.165 0.168 0.171 0.174 0.177 0.180 0.183 0.186 0.189}
set hold_margin 0.05

# GLOBAL ROUTE
# Capacity held back on each signal layer, most on the crowded lower layers.
set route_adjustments {met1 0.60 met2 0.45 met3 0.20 met4 0.15}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Slew and capacitance margin, in percent, of the last repair after global route.
set route_slew_margin 25

# ROUTE REPAIR
# The routed layout is read with the kit's OpenRCX rules, the worst-case ones at ss and the best-case
# ones at ff, and with the cut resistances of the kit's nominal technology LEF.
set extraction_rules [list \
    ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set nominal_tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# Slew and capacitance margin, in percent, of the repair on the routed layout.
set routed_slew_margin 15
# Setup is repaired there only when it fails, to this margin in ns, with no pin swaps, clones,
# removed buffers or smaller cells. The late change on trial t17 read -0.239 ns in the kit's
# extraction after its own routes (runs/r23).
set routed_setup_margin 0.2
set routed_timing_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_last_gasp}

# DETAILED ROUTE AND FILL
set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# LOOPS
# Name patterns of the registers on the three single-cycle paths that the plan tracks.
set loop_patterns {
    engine_state {*u_engine.state*}
    engine_load_control {*u_engine.load_q*}
    counter_increment {*u_counter.r_new*}
}
