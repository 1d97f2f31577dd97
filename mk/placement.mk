# PORT REGISTERS AND UNIT REGIONS
# The checks read the final DEF as it stands and never make it, because flow/config.tcl, which
# holds their settings, is an input of every layout stage. PLACEMENT_SETTINGS can add a file that
# overrides some settings for a trial.
PLACEMENT_SETTINGS ?= flow/config.tcl
PLACEMENT_FLAGS = $(foreach file,$(PLACEMENT_SETTINGS),--settings $(file))
PLACEMENT_CHECK_STEPS := port-registers port-registers-fails unit-regions unit-regions-fails
ECO_PLACEMENT_CHECK_STEPS := eco-port-registers eco-unit-regions

.PHONY: port-registers port-registers-fails unit-regions unit-regions-fails eco-port-registers eco-unit-regions

port-registers:
	$(PYTHON) scripts/port_reach.py $(BUILD)/final.def $(PLACEMENT_FLAGS) --out $(CHECKS)/port_registers.txt

unit-regions:
	$(PYTHON) scripts/unit_regions.py $(BUILD)/final.def $(PLACEMENT_FLAGS) --out $(CHECKS)/unit_regions.txt

eco-port-registers:
	$(PYTHON) scripts/port_reach.py $(ECO_BUILD)/final.def $(PLACEMENT_FLAGS) --out $(ECO_BUILD)/checks/port_registers.txt

eco-unit-regions:
	$(PYTHON) scripts/unit_regions.py $(ECO_BUILD)/final.def $(PLACEMENT_FLAGS) --out $(ECO_BUILD)/checks/unit_regions.txt

# An input flop 310 um from its pin, an output flop 403 um away, scan_en's first cell 300 um away, a
# ready input through logic that is not listed, a listed input that meets a flop and a list entry that
# matches no port must each fail. The input held through a load-enable multiplexer, the listed clock
# and the tied output must pass.
PORT_REGISTERS_FAILS := $(CHECKS)/port_registers_fails.txt

port-registers-fails:
	! $(PYTHON) scripts/port_reach.py tests/cases/port_register_far_def.txt --settings flow/config.tcl \
	    --settings tests/cases/port_register_far.tcl --out $(PORT_REGISTERS_FAILS) > /dev/null
	grep -q '^FAIL s_axi_wdata\[0\] input: register far_flop 310 um from the pin, over ' $(PORT_REGISTERS_FAILS)
	grep -q '^FAIL flash_req_data\[0\] output: register out_flop 403 um from the pin, over ' $(PORT_REGISTERS_FAILS)
	grep -q '^FAIL scan_en input: first cell scan_inverter 300 um from the pin, over ' $(PORT_REGISTERS_FAILS)
	grep -q '^FAIL s_axi_bready input: no register (nand2_1) and not in unregistered_ports$$' $(PORT_REGISTERS_FAILS)
	grep -q '^FAIL m_axi_bid\[3\] input: listed in unregistered_ports .* but meets the register bid_flop$$' \
	    $(PORT_REGISTERS_FAILS)
	grep -q '^FAIL unregistered_ports entry flash_rsp_valid matches no port without a register$$' $(PORT_REGISTERS_FAILS)
	! grep -q '^FAIL \(ahb_hwdata\|clk\|m_axi_awburst\)' $(PORT_REGISTERS_FAILS)
	grep -q '^port registers: FAIL, 6 failures$$' $(PORT_REGISTERS_FAILS)

# A unit with one cell inside its box, one half inside and two outside holds 37.5% of its area inside
# and must fail, and so must a unit whose pattern matches no cell. The unit with a cell in each of its
# two boxes must pass.
UNIT_REGIONS_FAILS := $(CHECKS)/unit_regions_fails.txt

unit-regions-fails:
	! $(PYTHON) scripts/unit_regions.py tests/cases/unit_region_half_outside_def.txt --settings flow/config.tcl \
	    --settings tests/cases/unit_region_half_outside.tcl --out $(UNIT_REGIONS_FAILS) > /dev/null
	grep -q '^FAIL unit slave: 37.5% of its cell area inside its region, under 90%$$' $(UNIT_REGIONS_FAILS)
	grep -q '^FAIL unit cache: pattern u_node_cache\.\* matches no cell$$' $(UNIT_REGIONS_FAILS)
	! grep -q '^FAIL unit walker' $(UNIT_REGIONS_FAILS)
	grep -q '^unit regions: FAIL, 2 failures$$' $(UNIT_REGIONS_FAILS)
