# ============================================================================
# lp.mk  Stages and checks of the low-power build and its reference
# ============================================================================

ifneq ($(LP_SETTINGS),)

.PHONY: spare-stage reference check-bench-list check-bench-list-faults

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The mix of doc/spare_recommendation.rst, placed after placement and before
# the tree, so that the tree builder leaves the spare flops' clock pins
# alone and the clock gates keep their places.
spare-stage: $(BUILD)/spare/$(DESIGN).odb

$(BUILD)/spare/inputs.stamp: FORCE $(BUILD)/place/$(DESIGN).def
	$(call stamp,flow/lp_spare.tcl $(SETTINGS) $(BUILD)/place/$(DESIGN).odb)

$(BUILD)/spare/$(DESIGN).odb: $(BUILD)/spare/inputs.stamp
	$(PNR) -log $(LOGS)/spare.log flow/lp_spare.tcl > /dev/null

$(BUILD)/spare/$(DESIGN).def: $(BUILD)/spare/$(DESIGN).odb

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# The build's bench must be the final ECO 2 build's: the same runs, seeds and
# time. The check must fail on a description with one seed changed.
BENCH_REFERENCE := eco/final_eco2.json
BENCH_CASE      := $(BUILD)/cases/bench_list_changed_seed.json

check-bench-list:
	python3 tests/bench_list/compare_bench.py $(BENCH_REFERENCE) lp/design.json

check-bench-list-faults:
	@mkdir -p $(dir $(BENCH_CASE)) $(LOGS)
	python3 tests/cases/bench_list_changed_seed.py lp/design.json $(BENCH_CASE)
	! python3 tests/bench_list/compare_bench.py $(BENCH_REFERENCE) $(BENCH_CASE) > $(LOGS)/bench_list_faults.log
	@grep -q "^FAIL bench list: run 12: .*+seed=14'" $(LOGS)/bench_list_faults.log || { cat $(LOGS)/bench_list_faults.log; echo "changed seed not found"; exit 1; }
	@echo "planted bench list fault found"

# ----------------------------------------------------------------------------
# Reference build
# ----------------------------------------------------------------------------

# The reference layout and its power, clock and timing figures from a partial
# sign-off, kept out of make signoff. The design description names
# final_lp's copy of the bench and model, which its power patch leaves as
# they are.
REFERENCE_OUT := build/signoff/final_lp_reference

reference: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/timing/summary.rpt
	$(MAKE) --no-print-directory REVISION=final_lp sources
	signoff run $(CONFIG) $(SIGNOFF_DEFS) --only timing,electrical,clocks,power -j $(THREADS) --out $(REFERENCE_OUT)

endif
