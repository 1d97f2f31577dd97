# GOALS OF THE NEXT LAYOUT
# Clock insertion, congestion and wire length of the final layout of each revision. Like the other
# own checks, these read the layout as it stands and never make it, and fail where an input is missing.

# 0.15 ns under the specification's 3.5 ns insertion limit, at ss; release 1.1 gave 3.446 ns (r20)
GOAL_INSERTION_SLOW_NS := 3.35
# the specification's insertion limit, at every corner and mode
GOAL_INSERTION_NS := 3.5
# release 1.1's clk skew at ss in the own clock report (r20)
GOAL_SKEW_SLOW_NS := 0.631
# release 1.0.1's gcell edges over the adjusted capacity at global route (r09)
GOAL_OVERFLOW_EDGES := 11053
# met4 track use of the busiest 100 um bin; release 1.1 has 70.2% (r20's base), 1.0.1 had 99.8% (r09)
GOAL_MET4_USE := 0.85
# release 1.1's base wire length, 5.805 m (r20)
GOAL_WIRE_LENGTH_UM := 5804906
GOAL_CLOCK_JOBS ?= 3

GOAL_CLOCK = $(PYTHON) scripts/clock_report.py --def $(FINAL_DEF) --spef '$(FINAL_SPEF)' --jobs $(GOAL_CLOCK_JOBS)
GOAL_ROUTE_USE = $(PYTHON) scripts/route_use.py --settings flow/config.tcl
ECO_GOAL_LAYOUT = FINAL_DEF=$(ECO_BUILD)/final.def FINAL_SPEF='$(ECO_SIGNOFF_OUT)/parasitics/{corner}.spef' \
                  CHECKS=$(ECO_BUILD)/checks

# The late change has no congestion goal step. Its global route is incremental, the router prints no
# overflow figure for it, and in r20 its congestion report was the base's byte for byte.
GOAL_CHECK_STEPS := goal-insertion goal-insertion-fails goal-congestion goal-congestion-fails goal-route-use \
                    goal-route-use-fails
ECO_GOAL_CHECK_STEPS := eco-goal-insertion eco-goal-insertion-fails eco-goal-route-use eco-goal-route-use-fails

.PHONY: goals goal-insertion goal-insertion-fails goal-congestion goal-congestion-fails goal-route-use \
        goal-route-use-fails eco-goal-insertion eco-goal-insertion-fails eco-goal-route-use eco-goal-route-use-fails

goals:
	$(call run_steps,$(GOAL_CHECK_STEPS) $(ECO_GOAL_CHECK_STEPS),$(CHECKS)/goals)

# CLOCK INSERTION
goal-insertion:
	$(GOAL_CLOCK) $(CLOCK_MODES) --max-latency $(GOAL_INSERTION_NS) --max-latency-slow $(GOAL_INSERTION_SLOW_NS) \
	    --max-skew-slow $(GOAL_SKEW_SLOW_NS) --out $(CHECKS)/goal_insertion

# Bounds of 0.5 ns insertion and 1 ps skew at ss, which no tree of this size meets, must fail at ss
# and at no other corner.
goal-insertion-fails:
	! $(GOAL_CLOCK) --mode func=constraints/mie_func.sdc --corners ss_100C_1v60 tt_025C_1v80 \
	    --max-latency $(GOAL_INSERTION_NS) --max-latency-slow 0.5 --max-skew-slow 0.001 \
	    --out $(CHECKS)/goal_insertion_fails
	grep -q '^FAIL func ss_100C_1v60 clk: latency [0-9.]* > 0.5$$' $(CHECKS)/goal_insertion_fails/clock_report.txt
	grep -q '^FAIL func ss_100C_1v60 clk: skew [0-9.]* > 0.001$$' $(CHECKS)/goal_insertion_fails/clock_report.txt
	! grep -q '^FAIL func tt_025C_1v80' $(CHECKS)/goal_insertion_fails/clock_report.txt

eco-goal-insertion:
	$(MAKE) --no-print-directory goal-insertion $(ECO_GOAL_LAYOUT)

eco-goal-insertion-fails:
	$(MAKE) --no-print-directory goal-insertion-fails $(ECO_GOAL_LAYOUT)

# CONGESTION
goal-congestion:
	tools/route_overflow.sh $(BUILD)/logs/10_global_route.log $(GOAL_OVERFLOW_EDGES)

# Fewer than no edges must fail, and so must the clock tree stage's log, which has no global route.
goal-congestion-fails:
	@mkdir -p $(CHECKS)
	! tools/route_overflow.sh $(BUILD)/logs/10_global_route.log 0 > $(CHECKS)/goal_congestion_fails.txt
	grep -q 'edges, not fewer than 0$$' $(CHECKS)/goal_congestion_fails.txt
	! tools/route_overflow.sh $(BUILD)/logs/9_cts.log $(GOAL_OVERFLOW_EDGES) > $(CHECKS)/goal_congestion_fails.txt
	grep -q 'no overflow line' $(CHECKS)/goal_congestion_fails.txt

# TRACK USE AND WIRE LENGTH
goal-route-use:
	$(GOAL_ROUTE_USE) --def $(FINAL_DEF) --max-use met4=$(GOAL_MET4_USE) --max-wire-length $(GOAL_WIRE_LENGTH_UM) \
	    --out $(CHECKS)/goal_route_use.txt

# The small layout in 10 um bins has a met4 bin at 92.0% beside a macro halo, and 180 um of wire.
goal-route-use-fails:
	! $(GOAL_ROUTE_USE) --def tests/cases/route_use_dense_def.txt --bin 10 --max-use met4=0.85 \
	    --max-wire-length 100 --out $(CHECKS)/goal_route_use_fails.txt
	grep -q '^FAIL met4 busiest bin 92.0% at (10, 0), not under 85.0%$$' $(CHECKS)/goal_route_use_fails.txt
	grep -q '^FAIL wire length 180 um, not under 100 um$$' $(CHECKS)/goal_route_use_fails.txt

eco-goal-route-use:
	$(MAKE) --no-print-directory goal-route-use $(ECO_GOAL_LAYOUT)

# The late change's layout against bounds that no layout of this design meets.
eco-goal-route-use-fails:
	! $(GOAL_ROUTE_USE) --def $(ECO_BUILD)/final.def --max-use met4=0.01 --max-wire-length 1000 \
	    --out $(ECO_BUILD)/checks/goal_route_use_fails.txt
	grep -q '^FAIL met4 busiest bin .* not under 1.0%$$' $(ECO_BUILD)/checks/goal_route_use_fails.txt
	grep -q '^FAIL wire length [0-9]* um, not under 1000 um$$' $(ECO_BUILD)/checks/goal_route_use_fails.txt
