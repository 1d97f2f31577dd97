# SYNTHESIS
SYNTH_THREADS := 4
SYNTHESIZE := gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 8
export PNR_HOOKS := tools/laypnr.tcl
PNR := laypnr -threads $(PNR_THREADS) -no_splash -no_init -exit

# Runs one flow script; $(1) is the script, $(2) the log.
run_pnr = $(PNR) -log $(2) $(1)

# EQUIVALENCE
EQUIV := tools/equiv.sh

equiv: $(BUILD)/7_scan_stitch.odb
	$(EQUIV) --stage 7_scan_stitch

# One NAND gate of the walker turned into a NOR must fail the proof, with that gate as the suspect.
equiv-fails: $(BUILD)/7_scan_stitch.odb
	! $(EQUIV) --stage 7_scan_stitch --name equiv_fails --edit tests/cases/netlist_nand_to_nor.tcl
	grep -q 'suspect: u_walker\.[^ ]* (sky130_fd_sc_hd__nor2_1)' $(BUILD)/equiv_fails/eqcheck.log
