TOP := mie
BUILD := build/$(TOP)
export MIE_BUILD := $(BUILD)

include tools/mie.mk

PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/common.tcl flow/config.tcl $(PNR_HOOKS)
PYTHON := python3

.PHONY: all synth floorplan taps pdn scan_swap global_place spares scan_stitch place image \
        cts global_route route gds final \
        check-floorplan check-floorplan-fails ci-flow equiv equiv-fails early model clean FORCE
.DELETE_ON_ERROR:

all: place
.DEFAULT_GOAL := all

# INPUT SUMS
# A stage is redone when the content of its inputs changes: each stage's sum file is rewritten only
# when the sum of its inputs and of the stage before it differs.
define input_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RUN-TIME VIEWS
# The SRAM Liberty loses its 0.04 ns slew limit on address and mask pins, which no cell meets, and
# the SRAM LEF gets a gate area on each input pin so that antenna repair protects them.
VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib $(BUILD)/views/$(sram).lef)

$(BUILD)/views/%.lib: $(PDK_REF)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(BUILD)/views/%.lef: $(PDK_REF)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SYNTHESIS
SYNTH_UNITS := mie_cmac_engine mie_key_store mie_axi_slave mie_axi_master mie_counter mie_node_cache \
               mie_walker mie_dispatch mie_sealer mie_ahb_regs mie_reg_cdc mie_core_regs
# Delay cells and clock buffers are kept for the tree and hold repair; scan flops come in at the
# floorplan; flops with an enable or both set and clear have slow scan twins. and2_0 beside some
# cells breaks npc.2 in the kit's deck.
SYNTH_DONT_USE := *__dly* *__clkdly* *__clkbuf* *__clkinv* *__probe* *__lpflow* *__sdf* *__sedf* \
                  *__edf* *__dfbb* *__dlx* *__dlr* *__dlclkp* *__and2_0
# SYNTH_PROOF is set only for the builds of the gating proof against release 1.0.
SYNTH_PROOF ?=
SYNTH_SETTINGS := $(SYNTH_UNITS) $(SYNTH_DONT_USE) ENGINES=$(ENGINES) PROOF=$(SYNTH_PROOF)

$(BUILD)/synth/inputs.sum: FORCE
	$(call input_sum,$(RTL) tools/synth.tcl tools/mie.mk constraints/mie_func.sdc,$(SYNTH_SETTINGS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sum $(VIEWS)
	THREADS=$(SYNTH_THREADS) TOP=$(TOP) OUT=$(@D) RTL_FILES="$(RTL)" MIE_ENGINES=$(ENGINES) \
	SLOW_LIB=$(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	MACRO_LIBS="$(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib)" \
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SDC=constraints/mie_func.sdc SDC_HELPER_DIR=/opt/signoff \
	SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PROOF=$(SYNTH_PROOF) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	awk '$$1 ~ /^sky130_/ { name = $$2; sub(/^\\/, "", name); split(name, path, "."); \
	     unit = (name ~ /\./) ? path[1] : "(top)"; count[unit]++ } \
	     END { for (unit in count) printf "%-24s %7d\n", unit, count[unit] }' $@ | sort > $(@D)/unit_cells.txt
	@cat $(@D)/unit_cells.txt

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# Each stage starts from the database of the one before and saves its own.
STAGES := 1_floorplan 2_taps 3_pdn 4_scan_swap 5_global_place 6_spares 7_scan_stitch 8_place \
          9_cts 10_global_route 11_detail_route 12_route_repair
SCRIPT_1_floorplan := flow/floorplan.tcl
SCRIPT_2_taps := flow/taps.tcl
SCRIPT_3_pdn := flow/pdn.tcl
SCRIPT_4_scan_swap := flow/scan_swap.tcl
SCRIPT_5_global_place := flow/global_place.tcl
SCRIPT_6_spares := flow/spares.tcl
SCRIPT_7_scan_stitch := flow/scan_stitch.tcl
SCRIPT_8_place := flow/place.tcl flow/report_loops.tcl
SCRIPT_9_cts := flow/cts.tcl flow/report_loops.tcl
SCRIPT_10_global_route := flow/global_route.tcl flow/report_loops.tcl
SCRIPT_11_detail_route := flow/detail_route.tcl flow/report_loops.tcl
SCRIPT_12_route_repair := flow/route_repair.tcl flow/report_loops.tcl
PREVIOUS_1_floorplan := $(BUILD)/synth/inputs.sum
PREVIOUS_2_taps := $(BUILD)/1_floorplan.sum
PREVIOUS_3_pdn := $(BUILD)/2_taps.sum
PREVIOUS_4_scan_swap := $(BUILD)/3_pdn.sum
PREVIOUS_5_global_place := $(BUILD)/4_scan_swap.sum
PREVIOUS_6_spares := $(BUILD)/5_global_place.sum
PREVIOUS_7_scan_stitch := $(BUILD)/6_spares.sum
PREVIOUS_8_place := $(BUILD)/7_scan_stitch.sum
PREVIOUS_9_cts := $(BUILD)/8_place.sum
PREVIOUS_10_global_route := $(BUILD)/9_cts.sum
PREVIOUS_11_detail_route := $(BUILD)/10_global_route.sum
PREVIOUS_12_route_repair := $(BUILD)/11_detail_route.sum
DATABASE_2_taps := $(BUILD)/1_floorplan.odb
DATABASE_3_pdn := $(BUILD)/2_taps.odb
DATABASE_4_scan_swap := $(BUILD)/3_pdn.odb
DATABASE_5_global_place := $(BUILD)/4_scan_swap.odb
DATABASE_6_spares := $(BUILD)/5_global_place.odb
DATABASE_7_scan_stitch := $(BUILD)/6_spares.odb
DATABASE_8_place := $(BUILD)/7_scan_stitch.odb
DATABASE_9_cts := $(BUILD)/8_place.odb
DATABASE_10_global_route := $(BUILD)/9_cts.odb
DATABASE_11_detail_route := $(BUILD)/10_global_route.odb
DATABASE_12_route_repair := $(BUILD)/11_detail_route.odb

define stage_rules
$(BUILD)/$(1).sum: FORCE $(PREVIOUS_$(1))
	$$(call input_sum,$(SCRIPT_$(1)) $(FLOW_COMMON) constraints/mie_func.sdc $(PREVIOUS_$(1)),$(PNR_THREADS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum $(DATABASE_$(1)) $(if $(filter 1_floorplan,$(1)),$(BUILD)/synth/$(TOP).v $(VIEWS))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$$(call run_pnr,$(firstword $(SCRIPT_$(1))),$(BUILD)/logs/$(1).log) > /dev/null || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# The clock tree stage keeps the best of several trees, each built in a session of its own
# (flow/cts.tcl).
CLOCK_SLEW_AIMS := $(shell sed -n 's/^set clock_slew_aims {\(.*\)}$$/\1/p' flow/config.tcl)
$(BUILD)/reports/9_cts_aims.txt: $(BUILD)/9_cts.sum $(BUILD)/8_place.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@test -n "$(CLOCK_SLEW_AIMS)" || { echo "flow/config.tcl gives no clock_slew_aims"; exit 1; }
	for aim in $(CLOCK_SLEW_AIMS); do \
	    CTS_TRIAL_AIM=$$aim $(call run_pnr,flow/cts.tcl,$(BUILD)/logs/9_cts_aim_$$aim.log) > /dev/null \
	        || { tail -30 $(BUILD)/logs/9_cts_aim_$$aim.log; exit 1; }; \
	done
	cat $(foreach aim,$(CLOCK_SLEW_AIMS),$(BUILD)/reports/9_cts_aim_$(aim).txt) > $@

$(BUILD)/9_cts.odb: $(BUILD)/reports/9_cts_aims.txt

floorplan: $(BUILD)/1_floorplan.odb
taps: $(BUILD)/2_taps.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
global_place: $(BUILD)/5_global_place.odb
spares: $(BUILD)/6_spares.odb
scan_stitch: $(BUILD)/7_scan_stitch.odb
place: $(BUILD)/8_place.odb image
cts: $(BUILD)/9_cts.odb
global_route: $(BUILD)/10_global_route.odb
route: $(BUILD)/12_route_repair.odb

# PICTURE
$(BUILD)/reports/8_place.png: $(BUILD)/8_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/image.log; exit 1; }

image: $(BUILD)/reports/8_place.png

# FINAL VIEWS
# The GDS is merged from the routed DEF, the kit's cell layouts and the SRAM layouts.
FINAL_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
              $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)
FINAL_LAYOUTS := $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                 $(foreach sram,$(SRAMS),$(PDK_REF)/sky130_sram_macros/gds/$(sram).gds)

$(BUILD)/final.def: $(BUILD)/12_route_repair.odb
	cp $(BUILD)/12_route_repair.def $@

$(BUILD)/final.v: $(BUILD)/12_route_repair.odb
	cp $(BUILD)/12_route_repair.v $@

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $< --top $(TOP) --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(FINAL_LEFS) --gds $(FINAL_LAYOUTS) --out $@ > $(BUILD)/logs/12_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/12_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/12_gds.log

$(BUILD)/reports/final.png: $(BUILD)/final.def flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/final_image.tcl > $(BUILD)/logs/final_image.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/final_image.log; exit 1; }

gds: $(BUILD)/final.gds
final: gds $(BUILD)/final.v $(BUILD)/reports/final.png

# CHECKS
check-floorplan: $(BUILD)/8_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/8_place.def --settings flow/config.tcl \
	    --chains $(BUILD)/reports/scan_chains.txt

# The check must refuse a layout whose pins stand on the wrong side, and one whose die is not the frozen outline.
check-floorplan-fails:
	@mkdir -p $(BUILD)/reports
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_wrong_side_def.txt --settings flow/config.tcl \
	    --only pins > $(BUILD)/reports/check_floorplan_fails.txt
	grep -q "s_axi_awvalid on the west side, north planned" $(BUILD)/reports/check_floorplan_fails.txt
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_wrong_side_def.txt --settings flow/config.tcl \
	    --only outline > $(BUILD)/reports/check_outline_fails.txt
	grep -q "die (0.00 0.00) (3235.40 2166.08), frozen outline 3160.88 x 2117.12 um" $(BUILD)/reports/check_outline_fails.txt

early: $(BUILD)/5_global_place.odb
	signoff run signoff/mie.toml --early $(BUILD)/5_global_place.def

# CI's flow ends after the scan stitch, which takes seconds after global placement, so that the
# netlist it proves equal to the RTL has its chains.
ci-flow: $(BUILD)/7_scan_stitch.odb check-floorplan-fails ci-flow-fails
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/5_global_place.def --settings flow/config.tcl --global-placement
	signoff run signoff/mie.toml --early $(BUILD)/5_global_place.def --out build/ci/early

# MODELS
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)

# PROJECT CHECKS
-include $(wildcard mk/*.mk)
