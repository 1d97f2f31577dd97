# HAND-OFF VIEWS
# Every view of a revision is made from its final database and merged GDS. The base takes this
# build's routed database; the late change names its own, for example
#   make views VIEWS_REV=eco VIEWS_DB=build/mie_eco/final.odb VIEWS_GDS=build/mie_eco/final.gds
VIEWS_REV ?= base
VIEWS_DB ?= $(BUILD)/12_route_repair.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))final.gds
VIEWS_OUT ?= $(BUILD)/handoff/$(VIEWS_REV)
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
VIEWS_MACRO_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib)

# Sign-off's pairing of extraction rules and corners: most resistance and capacitance at the slow
# corner, least at the fast one.
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre

VIEWS_FILES := $(VIEWS_OUT)/mie.gds $(VIEWS_OUT)/mie.lef $(VIEWS_OUT)/mie.v $(VIEWS_OUT)/mie.pg.v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mie_$(corner).spef $(VIEWS_OUT)/mie_$(corner).lib) \
               $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mie_$(mode)_$(corner).sdc))

.PHONY: views check-views check-views-fails views-hold-spread

views: $(VIEWS_FILES)

# Runs one view script in the layout tool; $(1) is the script, $(2) the log's name and $(3) the
# script's settings.
define views_pnr
	@mkdir -p $(VIEWS_OUT)/logs
	$(3) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(call run_pnr,$(1),$(VIEWS_OUT)/logs/$(2).log) > /dev/null \
	    || { tail -20 $(VIEWS_OUT)/logs/$(2).log; exit 1; }
endef

# GDS
$(VIEWS_OUT)/mie.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_OUT)/mie.lef $(VIEWS_OUT)/mie.v $(VIEWS_OUT)/mie.pg.v &: $(VIEWS_DB) flow/views_abstract.tcl $(FLOW_COMMON)
	$(call views_pnr,flow/views_abstract.tcl,abstract,)

# PARASITICS
$(VIEWS_OUT)/mie_%.spef: $(VIEWS_DB) flow/views_extract.tcl $(FLOW_COMMON)
	$(call views_pnr,flow/views_extract.tcl,extract_$*,VIEWS_RC_RULES=$(call VIEWS_RC_RULES,$*) VIEWS_SPEF=$@)

# TIMING MODELS
# The models are written from the functional SDC without its set_driving_cell line. A model's arcs
# are tables over the slew at each pin, so the chip's own drivers give that slew.
# The derates stay. The model writer puts them into the setup and hold arcs, where the block's own
# clock latency counts early against its late data path, and leaves the clock-to-output arcs bare
# for the chip's own cell derate. A model written without them and derated by the chip was up to
# 0.19 ns optimistic on its input arcs at the slow corner.
$(VIEWS_OUT)/work/mie_model.sdc: constraints/mie_func.sdc mk/views.mk
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n 'set_driving_cell' $@
	grep -q '^set_timing_derate ' $@

$(VIEWS_OUT)/mie_%.lib: $(VIEWS_OUT)/mie_%.spef $(VIEWS_OUT)/work/mie_model.sdc $(VIEWS) flow/views_liberty.tcl $(FLOW_COMMON)
	$(call views_pnr,flow/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/mie_$*.spef \
	    VIEWS_MODEL_SDC=$(VIEWS_OUT)/work/mie_model.sdc VIEWS_LIBERTY=$@)

# STANDALONE CONSTRAINTS
# The sign-off helper is evaluated by the static timer on the hand-off netlist and parasitics,
# as sign-off reads it, and each port delay is written as a number for that corner. $(1) is the
# mode and $(2) the corner.
define views_sdc_rule
$(VIEWS_OUT)/mie_$(1)_$(2).sdc: constraints/mie_$(1).sdc $(VIEWS_OUT)/mie.v $(VIEWS_OUT)/mie_$(2).spef $(VIEWS) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_OUT)/logs $(VIEWS_OUT)/work
	VIEWS_CORNER=$(2) VIEWS_MACRO_LIBS="$(VIEWS_MACRO_LIBS)" VIEWS_NETLIST=$(VIEWS_OUT)/mie.v \
	VIEWS_SPEF=$(VIEWS_OUT)/mie_$(2).spef VIEWS_MODE_SDC=constraints/mie_$(1).sdc VIEWS_DB=$(VIEWS_DB) \
	VIEWS_PORT_SLACKS=$(VIEWS_OUT)/work/ports_$(1)_$(2).txt VIEWS_SDC=$$@ \
	sta -no_splash -exit flow/views_sdc.tcl > $(VIEWS_OUT)/logs/sdc_$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -20 $(VIEWS_OUT)/logs/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# OWN CHECK
check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS_OUT) --macro-libs $(VIEWS_MACRO_LIBS) \
	    --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --out $(VIEWS_OUT)/check

# The model's hold arcs that depart most from the routed block, against the spread of arrival and
# required times over the registers each input reaches (a table with no bound), after check-views.
views-hold-spread:
	$(PYTHON) scripts/view_hold_spread.py --views $(VIEWS_OUT) --macro-libs $(VIEWS_MACRO_LIBS) \
	    --out $(VIEWS_OUT)/spread

# BAD VIEWS
# Each case links the revision's views into a folder of its own, spoils one view of the slow
# corner and must fail the check on that view's item. The same items must pass on the views as
# built.
VIEWS_FAILS := $(VIEWS_OUT)/fails
VIEWS_SLOW := ss_100C_1v60
VIEWS_FAILS_CASES := arc arc_any budget pin missing unmatched

.PHONY: $(addprefix views-fails-,good $(VIEWS_FAILS_CASES))

# $(1) is the case folder
define views_copy
	rm -rf $(1)
	mkdir -p $(1)
	for view in $(notdir $(VIEWS_FILES)) work; do ln -s $(abspath $(VIEWS_OUT))/$$view $(1)/$$view; done
endef

# $(1) is the case folder and $(2) the groups checked
define views_check_slow
$(PYTHON) scripts/check_views.py --views $(1) --macro-libs $(VIEWS_MACRO_LIBS) --corners $(VIEWS_SLOW) \
	    --modes func $(2) --out $(1)/check > $(1)/check.log
endef

views-fails-good: views
	$(call views_copy,$(VIEWS_FAILS)/good)
	$(call views_check_slow,$(VIEWS_FAILS)/good,--only liberty --only sdc --only layout --only spef)
	grep '^PASS liberty $(VIEWS_SLOW) s_axi_wdata\[0\] setup' $(VIEWS_FAILS)/good/check/check_views.txt
	grep '^PASS liberty $(VIEWS_SLOW) all_arcs' $(VIEWS_FAILS)/good/check/check_views.txt
	grep '^PASS sdc func_$(VIEWS_SLOW)_ports' $(VIEWS_FAILS)/good/check/check_views.txt
	grep '^PASS sdc func_$(VIEWS_SLOW)_read' $(VIEWS_FAILS)/good/check/check_views.txt
	grep '^PASS layout lef_pins' $(VIEWS_FAILS)/good/check/check_views.txt
	grep '^PASS files mie_$(VIEWS_SLOW).spef' $(VIEWS_FAILS)/good/check/check_views.txt

# Model with the setup arc of one input 0.3 ns late
views-fails-arc: views
	$(call views_copy,$(VIEWS_FAILS)/arc)
	rm $(VIEWS_FAILS)/arc/mie_$(VIEWS_SLOW).lib
	$(PYTHON) tests/cases/views_late_setup_arc.py --pin 's_axi_wdata[0]' --add 0.3 \
	    $(VIEWS_OUT)/mie_$(VIEWS_SLOW).lib $(VIEWS_FAILS)/arc/mie_$(VIEWS_SLOW).lib
	! $(call views_check_slow,$(VIEWS_FAILS)/arc,--only liberty)
	grep '^FAIL liberty $(VIEWS_SLOW) s_axi_wdata\[0\] setup' $(VIEWS_FAILS)/arc/check/check_views.txt

# Model with the setup arc of an input outside the listed ones 0.3 ns late: the check compares
# every port, and the corner's all_arcs item names it
views-fails-arc_any: views
	$(call views_copy,$(VIEWS_FAILS)/arc_any)
	rm $(VIEWS_FAILS)/arc_any/mie_$(VIEWS_SLOW).lib
	$(PYTHON) tests/cases/views_late_setup_arc.py --pin 'm_axi_rdata[5]' --add 0.3 \
	    $(VIEWS_OUT)/mie_$(VIEWS_SLOW).lib $(VIEWS_FAILS)/arc_any/mie_$(VIEWS_SLOW).lib
	! $(call views_check_slow,$(VIEWS_FAILS)/arc_any,--only liberty)
	grep '^FAIL liberty $(VIEWS_SLOW) m_axi_rdata\[5\] setup' $(VIEWS_FAILS)/arc_any/check/check_views.txt
	grep "^FAIL liberty $(VIEWS_SLOW) all_arcs .*'m_axi_rdata\[5\]'" $(VIEWS_FAILS)/arc_any/check/check_views.txt

# Standalone SDC with the output budget of one port 0.2 ns larger
views-fails-budget: views
	$(call views_copy,$(VIEWS_FAILS)/budget)
	rm $(VIEWS_FAILS)/budget/mie_func_$(VIEWS_SLOW).sdc
	$(PYTHON) tests/cases/views_changed_budget.py --port 's_axi_rdata[0]' --add 0.2 \
	    $(VIEWS_OUT)/mie_func_$(VIEWS_SLOW).sdc $(VIEWS_FAILS)/budget/mie_func_$(VIEWS_SLOW).sdc
	! $(call views_check_slow,$(VIEWS_FAILS)/budget,--only sdc)
	grep "^FAIL sdc func_$(VIEWS_SLOW)_ports .*differ \['s_axi_rdata\[0\]'\]" $(VIEWS_FAILS)/budget/check/check_views.txt

# Abstract without one output pin
views-fails-pin: views
	$(call views_copy,$(VIEWS_FAILS)/pin)
	rm $(VIEWS_FAILS)/pin/mie.lef
	$(PYTHON) tests/cases/views_removed_pin.py --pin 's_axi_rdata[0]' $(VIEWS_OUT)/mie.lef $(VIEWS_FAILS)/pin/mie.lef
	! $(call views_check_slow,$(VIEWS_FAILS)/pin,--only layout)
	grep "^FAIL layout lef_pins .*missing \['s_axi_rdata\[0\]'\]" $(VIEWS_FAILS)/pin/check/check_views.txt

# Slow corner's parasitics missing
views-fails-missing: views
	$(call views_copy,$(VIEWS_FAILS)/missing)
	rm $(VIEWS_FAILS)/missing/mie_$(VIEWS_SLOW).spef
	! $(call views_check_slow,$(VIEWS_FAILS)/missing,--only spef)
	grep '^FAIL files mie_$(VIEWS_SLOW).spef missing' $(VIEWS_FAILS)/missing/check/check_views.txt
	grep '^FAIL timing flat_func_$(VIEWS_SLOW) session failed' $(VIEWS_FAILS)/missing/check/check_views.txt

# Standalone SDC with a line whose port does not exist, which the timer drops with a warning only
views-fails-unmatched: views
	$(call views_copy,$(VIEWS_FAILS)/unmatched)
	rm $(VIEWS_FAILS)/unmatched/mie_func_$(VIEWS_SLOW).sdc
	cat $(VIEWS_OUT)/mie_func_$(VIEWS_SLOW).sdc tests/cases/views_unmatched_port.sdc \
	    > $(VIEWS_FAILS)/unmatched/mie_func_$(VIEWS_SLOW).sdc
	! $(call views_check_slow,$(VIEWS_FAILS)/unmatched,--only sdc)
	grep '^FAIL sdc func_$(VIEWS_SLOW)_read 1 warnings' $(VIEWS_FAILS)/unmatched/check/check_views.txt

# The views as built go last, so that every spoiled case has run when they fail.
check-views-fails: $(addprefix views-fails-,$(VIEWS_FAILS_CASES)) views-fails-good
