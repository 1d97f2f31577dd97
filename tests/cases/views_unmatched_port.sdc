set_output_delay 1.0 -max -clock [get_clocks {clk}] -add_delay [get_ports {s_axi_rdata_spare}]
