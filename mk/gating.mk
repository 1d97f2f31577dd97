# GATING PROOF
# Release 1.1 is proved equal to release 1.0 register by register, each flop behind a clock gate taken
# as a flop on clk that loads on the gate's enable or test enable. The reference is a copy of the 1.0
# RTL and the candidate a synthesis of a copy of the work tree, both with open values fixed by one rule.
GATING ?= $(dir $(BUILD))gating
GATING_SRC := $(GATING)/src
GATING_RELEASE := 5c79db5
GATING_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATING_PROOF := MIE_GATING=$(GATING) tools/gating_proof.sh
# The walker's last-major entries were renamed after release 1.1, and both releases' names map to the new ones.
GATING_RENAMED := scripts/renamed_registers.txt

.PHONY: gating-proof gating-proof-fails recode-proof recode-proof-fails

# $(1) is the copy, $(2) the commit or empty for the work tree, $(3) the patches.
define gating_copy
	rm -rf $(GATING_SRC)/$(1)
	mkdir -p $(GATING_SRC)/$(1)
	$(if $(2),git archive $(2) rtl design.json eco | tar -x -C $(GATING_SRC)/$(1),cp -r rtl design.json eco $(GATING_SRC)/$(1)/)
	$(foreach patch,$(3),patch -d $(GATING_SRC)/$(1) -p1 --no-backup-if-mismatch --quiet < $(patch)
	)
endef

# $(1) is a copy of the work tree, synthesized into $(GATING)/$(1)/synth.
define gating_synth
	$(MAKE) --no-print-directory $(GATING)/$(1)/synth/$(TOP).v BUILD=$(GATING)/$(1) SYNTH_PROOF=1 \
	    RTL="$(addprefix $(GATING_SRC)/$(1)/,$(GATING_FILES))" > $(GATING)/$(1).synth.log 2>&1 \
	    || { tail -20 $(GATING)/$(1).synth.log; exit 1; }
endef

# The work tree against a release, register by register in both revisions, with scan_en low and free.
# $(1) is the release's copy, $(2) its commit and $(3) the prefix of the proofs' names. The late
# change's patch of the release is applied from that release's own tree.
define release_proofs
	$(call gating_copy,$(1),$(2),)
	$(call gating_copy,$(1)_eco,$(2),$(GATING_SRC)/$(1)_eco/eco/late_change.patch)
	$(call gating_copy,base,,)
	$(call gating_copy,eco,,eco/late_change.patch)
	$(call gating_synth,base)
	$(call gating_synth,eco)
	$(GATING_PROOF) --name $(3)base --golden $(GATING_SRC)/$(1) --synth $(GATING)/base/synth --rename $(GATING_RENAMED)
	$(GATING_PROOF) --name $(3)base_scan_free --golden $(GATING_SRC)/$(1) --synth $(GATING)/base/synth --scan-free \
	    --rename $(GATING_RENAMED)
	$(GATING_PROOF) --name $(3)eco --golden $(GATING_SRC)/$(1)_eco --synth $(GATING)/eco/synth --rename $(GATING_RENAMED)
	$(GATING_PROOF) --name $(3)eco_scan_free --golden $(GATING_SRC)/$(1)_eco --synth $(GATING)/eco/synth --scan-free \
	    --rename $(GATING_RENAMED)
endef

gating-proof: $(VIEWS)
	$(call release_proofs,release,$(GATING_RELEASE),)

# The walker with last_node gated on found alone, and the master with each write slot gated on any
# accepted write, must fail at those registers. A master register that also loads on scan_en must pass
# with scan_en low and fail with it free. The walker case reduced to its two registers must fail its
# bounded check at step 3.
gating-proof-fails: $(VIEWS)
	$(call gating_copy,release,$(GATING_RELEASE),)
	$(call gating_copy,walker_found,,tests/cases/last_node_found_enable.patch)
	$(call gating_copy,master_write_slot,,tests/cases/master_write_slot_enable.patch)
	$(call gating_copy,master_scan_path,,tests/cases/master_scan_enable_path.patch)
	$(call gating_synth,walker_found)
	$(call gating_synth,master_write_slot)
	$(call gating_synth,master_scan_path)
	! $(GATING_PROOF) --name walker_found --golden $(GATING_SRC)/release --synth $(GATING)/walker_found/synth \
	    --rename $(GATING_RENAMED) > $(GATING)/walker_found.txt
	grep -q '^gating registers without partner: .*u_walker\.last_node0\[.*u_walker\.last_node1\[' \
	    $(GATING)/walker_found.txt
	! $(GATING_PROOF) --name master_write_slot --golden $(GATING_SRC)/release --synth $(GATING)/master_write_slot/synth \
	    --rename $(GATING_RENAMED) > $(GATING)/master_write_slot.txt
	grep -q '^gating registers that differ: .*u_axi_master\.write_\(kind\|tag\|buffer\|address\)\[' \
	    $(GATING)/master_write_slot.txt
	$(GATING_PROOF) --name master_scan_path_low --golden $(GATING_SRC)/release --synth $(GATING)/master_scan_path/synth \
	    --rename $(GATING_RENAMED)
	! $(GATING_PROOF) --name master_scan_path --golden $(GATING_SRC)/release --synth $(GATING)/master_scan_path/synth \
	    --scan-free --rename $(GATING_RENAMED) > $(GATING)/master_scan_path.txt
	grep -q '^gating registers that differ: .*u_axi_master\.new_read_slot\[' $(GATING)/master_scan_path.txt
	rm -rf $(GATING)/last_node_found_enable
	mkdir -p $(GATING)/last_node_found_enable
	cp tests/cases/last_node_found_enable.sby tests/cases/last_node_found_enable.sv $(GATING)/last_node_found_enable/
	cd $(GATING)/last_node_found_enable && ! sby -f last_node_found_enable.sby > sby.log 2>&1
	grep -q 'summary: *failed assertion .* step 3$$' $(GATING)/last_node_found_enable/sby.log

# RECODING PROOF
# The work tree is proved equal to release 1.1 register by register, in both revisions with scan_en low
# and free, the renamed registers paired through the list of old and new names.
RECODE_RELEASE := 866ae76

recode-proof: $(VIEWS)
	$(call release_proofs,recode_release,$(RECODE_RELEASE),recode_)

# With the two entries' gate enables swapped, entry 0 holds the block that entry 1 should hold, and a
# write's refusal must differ from release 1.1 at the counter unit's access kind or at the entries.
recode-proof-fails: $(VIEWS)
	$(call gating_copy,recode_release,$(RECODE_RELEASE),)
	$(call gating_copy,last_node_rows_swapped,,tests/cases/last_node_rows_swapped.patch)
	$(call gating_synth,last_node_rows_swapped)
	! $(GATING_PROOF) --name last_node_rows_swapped --golden $(GATING_SRC)/recode_release \
	    --synth $(GATING)/last_node_rows_swapped/synth --rename $(GATING_RENAMED) > $(GATING)/last_node_rows_swapped.txt
	grep -q '^gating reference registers that differ: .*u_\(counter\.s1_kind\|walker\.last_\)' \
	    $(GATING)/last_node_rows_swapped.txt
