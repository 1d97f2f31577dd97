set port_tree_inputs {scan_en}
set unregistered_ports {
    clk {Clock.}
    m_axi_awburst[0] {Constant.}
    m_axi_bid[3] {Not used, but it reaches a register here.}
    flash_rsp_valid {Not a port of this layout.}
}
