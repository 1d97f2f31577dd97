include = ["signoff/mie.limits.toml", "signoff/mie_power.limits.toml"]
design = "build/eco/src/signoff_design.json"

# The revised RTL is the patched copy that make writes, and equivalence is against its own synthesis.
[files]
synth = "build/eco/synth/mie.v"
def = "build/mie_eco/final.def"
gds = "build/mie_eco/final.gds"

# The ECO starts from the routed base layout and keeps its ports, pins, outline and clock tree.
# The two new registers take over spare scan flops in place, which were on the tree and in the
# chains from the base on, so the tree sees them under new names. Which spares they take depends on
# the base placement (the ECO log names them), so the list follows each new base layout.
[frozen]
start = "build/mie/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_dispatch.small_epoch$_DFFE_PN0P_", "g_engine[0].u_engine.nb_epoch_q$_DFFE_PN0P_", "spare_engine_2_20", "spare_engine_2_21"]
reason = "the new registers nb_epoch_q and small_epoch are the spare scan flops spare_engine_2_20 and spare_engine_2_21 of the base, renamed on the clock leaf that the tree gave them"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_shift.sdc"]

# The LEF copies give each SRAM input pin an antenna gate area, so that the router's antenna
# repair protects the nets into them; the kit's LEF has none.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mie_eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/mie_eco/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no cell of the kit drives; they are held to the SDC's 1.0 ns, the range of the view's own tables being flat"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["brownout_warn"]
reason = "supply monitor pin, sampled by the two-flop synchronizer u_brownout_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each pin reset asserts asynchronously and releases through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode routes the pin resets straight to the registers, so that scan controls every reset"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set for a whole test and held by case analysis in both modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.h_req", "u_reg_cdc.c_ack", "u_reg_cdc.c_ready", "u_core_regs.irq"]
reason = "four-phase register handshake, the core's ready state and the interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.h_req_write", "u_reg_cdc.h_req_addr", "u_reg_cdc.h_req_wdata", "u_reg_cdc.c_ack_rdata"]
reason = "request and read data held stable while req or ack is high; the other side loads them only after its synchronized req or ack"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_awsize", "m_axi_awburst"]
reason = "every DRAM burst is INCR of 16-byte beats, so size and type are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the registers fill 256 bytes, and the fabric decodes the block's address range"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the registers treat SEQ as NONSEQ"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[2]", "m_axi_rid[3]"]
reason = "the master issues IDs 0 to 3 only, so the responses' upper ID bits carry nothing"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "no exclusive access is issued, so RRESP[1] alone tells OKAY from SLVERR and DECERR"
