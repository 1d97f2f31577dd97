# LATE CHANGE
# The frozen RTL and testbench stay as they are. The change is a patch to a copy of rtl/ and one to
# a copy of tb/, and that copy is synthesized, simulated and timed in a folder beside the base build.
ECO ?= $(dir $(BUILD))eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/late_change.patch
ECO_BENCH_PATCH := eco/late_change_bench.patch
ECO_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL := $(addprefix $(ECO_SRC)/,$(ECO_FILES))
ECO_BASE_NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: eco-rtl eco-synth eco-timing eco-place

# PATCHED COPIES
# A copy holds the RTL, the testbench and what the bench script needs, with the RTL patch, the bench
# patch or both applied; $(1) is the copy, $(2) the RTL patch and $(3) the bench patch, either of
# which can be empty. Its design.json names its own files, so that its bench script runs in it.
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb scripts design.json $(1)/
	cp -r tests/run_bench.sh tests/fixtures $(1)/tests/
	$(if $(2),patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $(2))
	$(if $(3),patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $(3))
endef

# The late change's copy serves synthesis, sign-off and its bench. Sign-off takes the paths inside
# a design.json from the project's root, so the copy gets a second one for it.
$(ECO_SRC)/patched: $(ECO_PATCH) $(ECO_BENCH_PATCH) $(wildcard rtl/*.sv tb/* scripts/* tests/fixtures/*) design.json \
        tests/run_bench.sh
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCH),$(ECO_BENCH_PATCH))
	$(PYTHON) scripts/eco_design.py --copy $(ECO_SRC) --design $(ECO_SRC)/design.json --out $(ECO_SRC)/signoff_design.json
	touch $@

eco-rtl: $(ECO_SRC)/patched

# The project's own synthesis rule, with the build directory and the RTL list pointed at the copy.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth BUILD=$(ECO) RTL="$(ECO_RTL)"

# Load control, state loop and cell counts of both netlists at the slow corner. The base netlist is
# the frozen design's own synthesis.
ECO_STA = ECO_VIEWS=$(ECO)/views SDC=constraints/mie_func.sdc sta -no_splash -exit eco/timing.tcl

eco-timing: eco-synth synth
	@mkdir -p $(ECO)/timing
	ECO_NETLIST=$(ECO_BASE_NETLIST) ECO_OUT=$(ECO)/timing/base.txt $(ECO_STA) > $(ECO)/timing/base.log 2>&1 \
	    || { tail -20 $(ECO)/timing/base.log; exit 1; }
	ECO_NETLIST=$(ECO)/synth/mie.v ECO_OUT=$(ECO)/timing/eco.txt $(ECO_STA) > $(ECO)/timing/eco.log 2>&1 \
	    || { tail -20 $(ECO)/timing/eco.log; exit 1; }
	awk 'NR == FNR { base[$$1] = $$2; next } \
	     { printf "%-22s %10s %10s %10s\n", $$1, base[$$1], $$2, ($$2 == "none" ? "" : $$2 - base[$$1]) }' \
	    $(ECO)/timing/base.txt $(ECO)/timing/eco.txt > $(ECO)/timing/compare.txt
	@printf '%-22s %10s %10s %10s\n' figure base eco change
	@cat $(ECO)/timing/compare.txt

# The patched copy through the flow to detailed placement, for the load control at placement. The
# routed ECO itself is a script on the base database, not this rebuild.
ECO_PLACED ?= $(dir $(BUILD))eco-pl

eco-place: eco-rtl
	$(MAKE) --no-print-directory $(ECO_PLACED)/8_place.odb BUILD=$(ECO_PLACED) RTL="$(ECO_RTL)"
	@cat $(ECO_PLACED)/reports/loops.txt

# ECO LAYOUT
# The routed base database is patched by script. The patch is the difference between the base
# synthesis and the revised one, and the database only takes what it needs from the base.
ECO_BUILD ?= $(BUILD)_eco
ECO_NETLIST := $(ECO)/synth/$(TOP).v
ECO_SLOW_LIB := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_LEFS := $(foreach sram,$(SRAMS),--lef $(BUILD)/views/$(sram).lef)
# Runs one ECO stage; $(1) is the script, $(2) the log's name and $(3) the build folder, which is
# ECO_BUILD unless given.
ECO_STAGE = MIE_BUILD=$(or $(3),$(ECO_BUILD)) ECO_BASE=$(BUILD) ECO_PATCH=$(or $(3),$(ECO_BUILD))/patch.tcl \
            ECO_BASE_CHAINS=$(BUILD)/reports/scan_chains.txt $(call run_pnr,$(1),$(or $(3),$(ECO_BUILD))/logs/$(2).log)

.PHONY: eco-layout eco-final eco-count eco-count-fails eco-gated-leaf-fails eco-spare-drive eco-netlist-check \
        eco-netlist-check-fails eco-netlist-check-copy-fails eco-scan-sim eco-clock-report eco-gating-checks \
        eco-power-by-unit eco-xcheck eco-check-floorplan eco-loops \
        eco-signoff

# The synthesis of the copy runs in a make of its own, whose input sums decide whether it is redone.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO)))
$(ECO_NETLIST): $(ECO_SRC)/patched FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO) RTL="$(ECO_RTL)"
endif

$(ECO_BUILD)/views/%: $(BUILD)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/eco_0_base.odb: $(BUILD)/12_route_repair.odb
	@mkdir -p $(@D) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ln -sf $(abspath $<) $@

$(ECO_BUILD)/patch.tcl: $(ECO_BASE_NETLIST) $(ECO_NETLIST) $(BUILD)/12_route_repair.odb scripts/eco_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --liberty $(ECO_SLOW_LIB) $(ECO_LEFS) patch --base $(ECO_BASE_NETLIST) \
	    --revised $(ECO_NETLIST) --layout $(BUILD)/12_route_repair.v --out $@ --report $(ECO_BUILD)/patch.txt \
	    > $(ECO_BUILD)/patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	@grep -E '^(changed|registers|substituted|rewired|new gates)' $(ECO_BUILD)/patch.txt

$(ECO_BUILD)/eco_3_global_route.odb: $(ECO_BUILD)/eco_0_base.odb $(ECO_BUILD)/patch.tcl flow/eco_patch.tcl \
        $(FLOW_COMMON) $(subst $(BUILD)/,$(ECO_BUILD)/,$(VIEWS))
	$(call ECO_STAGE,flow/eco_patch.tcl,eco_patch) > /dev/null || { tail -30 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }
	@grep '^ECO' $(ECO_BUILD)/logs/eco_patch.log

$(ECO_BUILD)/eco_4_detail_route.odb: $(ECO_BUILD)/eco_3_global_route.odb flow/eco_route.tcl flow/report_loops.tcl
	$(call ECO_STAGE,flow/eco_route.tcl,eco_route) > /dev/null || { tail -30 $(ECO_BUILD)/logs/eco_route.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_4_detail_route_summary.txt

# The routed late change gets the base's repair on the routed layout.
$(ECO_BUILD)/eco_5_route_repair.odb: $(ECO_BUILD)/eco_4_detail_route.odb flow/route_repair.tcl flow/report_loops.tcl
	REPAIR_FROM=eco_4_detail_route REPAIR_TO=eco_5_route_repair $(call ECO_STAGE,flow/route_repair.tcl,eco_route_repair) \
	    > /dev/null || { tail -30 $(ECO_BUILD)/logs/eco_route_repair.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_5_route_repair_summary.txt

eco-layout: $(ECO_BUILD)/eco_5_route_repair.odb

# ECO FINAL VIEWS
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco_5_route_repair.odb
	cp $(ECO_BUILD)/eco_5_route_repair.def $@

$(ECO_BUILD)/final.v: $(ECO_BUILD)/eco_5_route_repair.odb
	cp $(ECO_BUILD)/eco_5_route_repair.v $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $< --top $(TOP) --tech $(PLATFORM)/sky130hd.lyt \
	    --lef $(subst $(BUILD)/,$(ECO_BUILD)/,$(FINAL_LEFS)) --gds $(FINAL_LAYOUTS) --out $@ \
	    > $(ECO_BUILD)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/eco_gds.log

$(ECO_BUILD)/reports/final.png: $(ECO_BUILD)/final.def flow/final_image.tcl
	MIE_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/final_image.tcl \
	    > $(ECO_BUILD)/logs/final_image.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/final_image.log; exit 1; }

eco-final: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/reports/final.png

# ECO CHECKS
# The count compares the ECO layout with the base layout it started from.
eco-count: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/eco_count.py --base $(BUILD)/12_route_repair.def --eco $(ECO_BUILD)/final.def \
	    --out $(ECO_BUILD)/reports/eco_count.txt > $(ECO_BUILD)/reports/eco_count.log \
	    || { tail -4 $(ECO_BUILD)/reports/eco_count.log; exit 1; }
	@tail -4 $(ECO_BUILD)/reports/eco_count.log

# Three cells moved against a limit of two must fail.
eco-count-fails:
	@mkdir -p $(ECO_BUILD)/reports
	! $(PYTHON) scripts/eco_count.py --base tests/cases/eco_count_base_def.txt --eco tests/cases/eco_count_moved_def.txt \
	    --limit 2 > $(ECO_BUILD)/reports/eco_count_fails.txt
	grep -q 'eco count: FAIL (3 cells over the limit of 2)' $(ECO_BUILD)/reports/eco_count_fails.txt

# The patch stage on the base with a clock gate in front of the clk tree must stop at the first new
# flop, which has no free-running leaf left. It runs in a folder of its own beside the ECO build.
ECO_GATED_LEAF ?= $(ECO_BUILD)_gated_leaf

eco-gated-leaf-fails: $(ECO_BUILD)/patch.tcl $(BUILD)/12_route_repair.odb $(VIEWS)
	rm -rf $(ECO_GATED_LEAF)
	mkdir -p $(ECO_GATED_LEAF)/views $(ECO_GATED_LEAF)/logs $(ECO_GATED_LEAF)/reports
	cp $(VIEWS) $(ECO_GATED_LEAF)/views/
	ln -s $(abspath $(BUILD)/12_route_repair.odb) $(ECO_GATED_LEAF)/eco_0_base.odb
	cat $(ECO_BUILD)/patch.tcl tests/cases/eco_clock_root_gated.tcl > $(ECO_GATED_LEAF)/patch.tcl
	! $(call ECO_STAGE,flow/eco_patch.tcl,eco_patch,$(ECO_GATED_LEAF)) > /dev/null
	grep -E '^ERROR: ECO register g_engine\[0\]\.u_engine\.nb_epoch_q[^ ]*: (no free-running leaf of g_engine\[0\]|clock leaf [^ ]* is behind a clock gate)$$' \
	    $(ECO_GATED_LEAF)/logs/eco_patch.log

# The patch stage on the base with every spare flop of the twin's own drive hidden must take spare
# flops of another drive for both new registers, as repair may resize spares.
ECO_SPARE_DRIVE ?= $(ECO_BUILD)_spare_drive

eco-spare-drive: $(ECO_BUILD)/patch.tcl $(BUILD)/12_route_repair.odb $(VIEWS)
	rm -rf $(ECO_SPARE_DRIVE)
	mkdir -p $(ECO_SPARE_DRIVE)/views $(ECO_SPARE_DRIVE)/logs $(ECO_SPARE_DRIVE)/reports
	cp $(VIEWS) $(ECO_SPARE_DRIVE)/views/
	ln -s $(abspath $(BUILD)/12_route_repair.odb) $(ECO_SPARE_DRIVE)/eco_0_base.odb
	cat $(ECO_BUILD)/patch.tcl tests/cases/eco_spare_flops_upsized.tcl > $(ECO_SPARE_DRIVE)/patch.tcl
	$(call ECO_STAGE,flow/eco_patch.tcl,eco_patch,$(ECO_SPARE_DRIVE)) > /dev/null \
	    || { tail -20 $(ECO_SPARE_DRIVE)/logs/eco_patch.log; exit 1; }
	grep -E '^ECO case: [0-9]+ spare sdfrtp_1 flops hidden$$' $(ECO_SPARE_DRIVE)/logs/eco_patch.log
	test $$(grep -cE '^[^ ]+ sky130_fd_sc_hd__sdfrtp_[24] from spare_' $(ECO_SPARE_DRIVE)/reports/eco_registers.txt) -eq 2
	cat $(ECO_SPARE_DRIVE)/reports/eco_registers.txt

# The routed ECO netlist against the revised synthesis, by simulation of every register input.
eco-netlist-check: $(ECO_BUILD)/final.v $(ECO_NETLIST)
	$(PYTHON) scripts/eco_netlist.py --liberty $(ECO_SLOW_LIB) $(ECO_LEFS) check --netlist $(ECO_BUILD)/final.v \
	    --revised $(ECO_NETLIST)

# The base layout is not the revised design and must fail.
eco-netlist-check-fails: $(ECO_NETLIST)
	! $(PYTHON) scripts/eco_netlist.py --liberty $(ECO_SLOW_LIB) $(ECO_LEFS) check --netlist $(BUILD)/12_route_repair.v \
	    --revised $(ECO_NETLIST) > $(ECO_BUILD)/reports/eco_netlist_check_fails.txt
	grep -q 'small_epoch D: missing' $(ECO_BUILD)/reports/eco_netlist_check_fails.txt

# A copy of a clock gate whose enable is tied high must fail against the gate it was cloned from.
eco-netlist-check-copy-fails: $(ECO_BUILD)/final.v $(ECO_NETLIST)
	$(PYTHON) tests/cases/eco_clone_gate_tied.py $(ECO_BUILD)/final.v $(ECO_BUILD)/reports/eco_clone_gate_tied.v
	! $(PYTHON) scripts/eco_netlist.py --liberty $(ECO_SLOW_LIB) $(ECO_LEFS) check \
	    --netlist $(ECO_BUILD)/reports/eco_clone_gate_tied.v --revised $(ECO_NETLIST) \
	    > $(ECO_BUILD)/reports/eco_netlist_check_copy_fails.txt
	grep -q 'u_cell_[0-9]* GATE: differs from register .*u_cell GATE' $(ECO_BUILD)/reports/eco_netlist_check_copy_fails.txt

# A node job written to idle engine 0 in the cycle that hold_nodes rises must wait until the hold
# drops. Both targets read the routed netlist as it stands and never make it, so that they cannot
# start the ECO layout again, and the script fails where the netlist is missing.
ECO_EPOCH_HOLD = tools/epoch_hold.sh --liberty $(ECO_SLOW_LIB) $(ECO_LEFS) --out $(ECO_BUILD)/checks/epoch_hold
ECO_GATED_CLOCK := $(ECO_BUILD)/checks/epoch_hold/gated_clock

.PHONY: eco-epoch-hold eco-epoch-hold-fails

eco-epoch-hold:
	$(ECO_EPOCH_HOLD) --netlist $(ECO_BUILD)/final.v

# With nb_epoch_q clocked by the engine's state gate, the epoch is lost and the job loads one cycle
# into the hold.
eco-epoch-hold-fails:
	@mkdir -p $(dir $(ECO_GATED_CLOCK))
	$(PYTHON) tests/cases/eco_epoch_gated_clock.py $(ECO_BUILD)/final.v $(ECO_GATED_CLOCK).v
	! $(ECO_EPOCH_HOLD) --netlist $(ECO_GATED_CLOCK).v --name gated_clock
	grep -q '^EPOCH HOLD FAIL: nb_epoch_q did not take the written epoch 1 in hold cycle 0 ' $(ECO_GATED_CLOCK).log
	grep -q '^EPOCH HOLD FAIL: job of epoch 1 was not held in hold cycle 1 ' $(ECO_GATED_CLOCK).log
	! grep -q '^EPOCH HOLD FAIL: job of epoch 1 was not held in hold cycle 0 ' $(ECO_GATED_CLOCK).log

# The own checks of the ECO layout write under the ECO build, beside the base's under CHECKS.
eco-scan-sim: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(ECO_BUILD)/final.def \
	    SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt CHECKS=$(ECO_BUILD)/checks

eco-clock-report: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory clock-report FINAL_DEF=$(ECO_BUILD)/final.def \
	    FINAL_SPEF='$(ECO_SIGNOFF_OUT)/parasitics/{corner}.spef' CHECKS=$(ECO_BUILD)/checks

eco-gating-checks: $(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory gating-checks FINAL_NETLIST=$(ECO_BUILD)/final.v \
	    FINAL_SPEF='$(ECO_SIGNOFF_OUT)/parasitics/{corner}.spef' CHECKS=$(ECO_BUILD)/checks

eco-power-by-unit: $(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory power-by-unit POWER_NETLIST=$(ECO_BUILD)/final.v POWER_RUN=$(ECO_SIGNOFF_OUT) \
	    CHECKS=$(ECO_BUILD)/checks

eco-xcheck: $(ECO_BUILD)/final.v
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_BUILD)/final.v CHECKS=$(ECO_BUILD)/checks

eco-check-floorplan: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --settings flow/config.tcl \
	    --chains $(ECO_BUILD)/reports/scan_chains.txt \
	    --only layers --only macros --only keepouts --only pins --only chains

# Loop slack of the routed base and ECO layouts, both from extracted parasitics.
eco-loops: $(ECO_BUILD)/eco_5_route_repair.odb
	@printf '%-22s %10s %10s\n' loop base eco
	@awk 'NR == FNR { for (i = 1; i <= NF; i++) if ($$i == "slack") base[$$1] = $$(i + 1); next } \
	      { for (i = 1; i <= NF; i++) if ($$i == "slack") printf "%-22s %10s %10s\n", $$1, base[$$1], $$(i + 1) }' \
	    $(BUILD)/reports/12_route_repair_loops.txt $(ECO_BUILD)/reports/eco_5_route_repair_loops.txt

# ECO SIGN-OFF
# ECO_SIGNOFF_OUT is where the ECO's sign-off run writes (mk/signoff.mk runs it). eco-signoff runs it
# and the ECO's own checks alone, on a base that is already signed off.
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/mie_eco
ECO_CHECK_STEPS := eco-count eco-count-fails eco-gated-leaf-fails eco-spare-drive eco-netlist-check eco-netlist-check-fails \
                   eco-netlist-check-copy-fails eco-epoch-hold eco-epoch-hold-fails eco-scan-sim eco-clock-report \
                   eco-gating-checks eco-power-by-unit eco-xcheck eco-check-floorplan eco-loops

eco-signoff:
	$(call run_steps,signoff-run-mie_eco $(ECO_CHECK_STEPS),$(SIGNOFF_OUT))
