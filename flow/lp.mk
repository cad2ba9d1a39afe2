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

SPARE_START := $(BUILD)/place/$(DESIGN).odb

$(BUILD)/spare/inputs.stamp: FORCE $(BUILD)/place/$(DESIGN).def
	$(call stamp,flow/lp_spare.tcl $(SETTINGS) $(VIEWS) $(SPARE_START))

$(BUILD)/spare/$(DESIGN).odb: $(BUILD)/spare/inputs.stamp
	XPIC_LP_SPARE_IN=$(SPARE_START) XPIC_LP_SPARE_OUT=$@ $(PNR) -log $(LOGS)/spare.log flow/lp_spare.tcl > /dev/null

$(BUILD)/spare/$(DESIGN).def: $(BUILD)/spare/$(DESIGN).odb

# The placed spares against the committed list, which the same check must
# fail with a cell changed, one lost and one moved. Both builds place the
# spares near their own anchors; the committed list is final_lp's.
SPARE_LIST      := lp/spare_list.csv
SPARE_LIST_CASE := $(BUILD)/cases/spare_list_faults.csv

.PHONY: spare-list check-spare-list check-spare-list-faults

spare-list check-spare-list: $(BUILD)/spare/$(DESIGN).def
	python3 flow/lp_spare_list.py --def $(BUILD)/spare/$(DESIGN).def --clusters $(BUILD)/spare/clusters.csv \
	    --start "$(SPARE_START), the placed $(REVISION) build" \
	    $(if $(filter spare-list,$@),--out $(SPARE_LIST),--out $(BUILD)/spare/spare_list.csv --check $(SPARE_LIST))

check-spare-list-faults:
	@mkdir -p $(dir $(SPARE_LIST_CASE)) $(LOGS)
	python3 tests/cases/lp_spare_list_faults.py $(SPARE_LIST) $(SPARE_LIST_CASE)
	! python3 flow/lp_spare_list.py --def $(BUILD)/spare/$(DESIGN).def --clusters $(BUILD)/spare/clusters.csv \
	    --start "$(SPARE_START)" --out $(BUILD)/spare/spare_list_case.csv --check $(SPARE_LIST_CASE) > $(LOGS)/spare_list_faults.log
	@grep -q "^FAIL spare_list 3 differences" $(LOGS)/spare_list_faults.log || { cat $(LOGS)/spare_list_faults.log; echo "planted spare list faults not found"; exit 1; }
	@echo "planted spare list faults found"

# ----------------------------------------------------------------------------
# Workload at the ports
# ----------------------------------------------------------------------------

# final_lp's placement and repair price the power of the workload, played
# from the design's ports as the bench's workload run drives them on the RTL.
ifneq ($(LP_VCD),)
PORT_DUMP := tests/power/port_dump.sv

$(BUILD)/power/inputs.stamp: FORCE $(SOURCES)
	$(call stamp,$(SOURCES) $(PORT_DUMP))

$(LP_VCD): $(BUILD)/power/inputs.stamp
	@mkdir -p $(LOGS)
	$(call sim_run,xpic_tb,1,$(MODEL_DEFINES),$(SOURCE)/model/xpic_model_pkg.sv $(RTL) $(CELL_MODELS) $(SOURCE)/tb/xpic_tb.sv $(PORT_DUMP), \
	    --top port_dump $(call sim_include,$(SOURCE)/tb),+test=workload +port_vcd=$@) > $(LOGS)/port_vcd.log 2>&1 \
	    || { tail -20 $(LOGS)/port_vcd.log; exit 1; }
	@grep -q "^BENCH PASS" $(LOGS)/port_vcd.log || { echo "workload run did not pass"; exit 1; }

$(BUILD)/synth/inputs.stamp: $(LP_VCD)
endif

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
# Clock gates enabled from ports
# ----------------------------------------------------------------------------

# Each gate whose enable comes from an input port, timed at both corners
# against the port's window. The same check must fail with llr_ready late.
.PHONY: check-port-enables check-port-enables-faults

check-port-enables: $(BUILD)/final/timing/summary.rpt
	$(PNR) -log $(LOGS)/port_enables.log tests/gates/port_enables.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(BUILD)/final/timing/port_enables.rpt; exit 1; }
	@cat $(BUILD)/final/timing/port_enables.rpt

check-port-enables-faults: $(BUILD)/final/timing/summary.rpt
	! PORT_ENABLES_SDC=tests/cases/port_enable_late.sdc $(PNR) -log $(LOGS)/port_enables_faults.log tests/gates/port_enables.tcl > /dev/null
	@grep -q "^FAIL u_llr_out.u_gate_skid.u_cell .* from llr_ready .* slow  setup -" $(LOGS)/port_enables_faults.log \
	    || { grep -E '^(PASS|FAIL)' $(LOGS)/port_enables_faults.log; echo "late llr_ready not found"; exit 1; }
	@echo "planted late port enable found"

# ----------------------------------------------------------------------------
# Clock tree picture
# ----------------------------------------------------------------------------

# The routed clock trees with their gates and buffers, each net drawn as
# flylines from its driver and coloured by its level from the clock pin
.PHONY: clock-picture check-clock-picture-faults

CLOCK_PICTURE := $(IMAGES)clock.png
CLOCK_LEFS    := $(TECH_LEF) $(CELL_LEF) $(filter %.lef,$(VIEWS))
CLOCK_CASES   := $(BUILD)/cases/clock_picture

clock-picture: $(CLOCK_PICTURE)

$(BUILD)/picture/clock.stamp: FORCE $(BUILD)/final/$(DESIGN).def $(filter %.lef,$(VIEWS))
	$(call stamp,flow/clock_picture.py $(BUILD)/final/$(DESIGN).def $(CLOCK_LEFS))

$(CLOCK_PICTURE): $(BUILD)/picture/clock.stamp
	@mkdir -p $(@D) $(LOGS)
	$(PYTHON) flow/clock_picture.py --def $(BUILD)/final/$(DESIGN).def --lef $(CLOCK_LEFS) \
	    --out $@ > $(LOGS)/clock_picture.log 2>&1 || { tail -20 $(LOGS)/clock_picture.log; exit 1; }
	convert $@ -colors 64 PNG8:$@

# The picture must stop on a clock net that reaches a gate's enable and on
# a DEF cut short before the end of its nets.
check-clock-picture-faults: $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(CLOCK_CASES) $(LOGS)
	sed 's/^\( *- reg_clk ( PIN reg_clk )\)/\1 ( u_branch_h.u_output_gate.u_cell GATE )/' $< > $(CLOCK_CASES)/enable.def
	sed '/^END NETS/,$$d' $< > $(CLOCK_CASES)/short.def
	! $(PYTHON) flow/clock_picture.py --def $(CLOCK_CASES)/enable.def --lef $(CLOCK_LEFS) \
	    --out $(CLOCK_CASES)/enable.png > $(LOGS)/clock_picture_faults.log 2>&1
	! $(PYTHON) flow/clock_picture.py --def $(CLOCK_CASES)/short.def --lef $(CLOCK_LEFS) \
	    --out $(CLOCK_CASES)/short.png >> $(LOGS)/clock_picture_faults.log 2>&1
	@grep -q "^error: clock net reg_clk of reg_clk reaches u_branch_h.u_output_gate.u_cell/GATE" $(LOGS)/clock_picture_faults.log \
	    && grep -q "^error: $(CLOCK_CASES)/short.def lacks" $(LOGS)/clock_picture_faults.log \
	    || { cat $(LOGS)/clock_picture_faults.log; echo "planted clock picture faults not found"; exit 1; }
	@echo "planted clock picture faults found"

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

# The downsizing stage, a trial on the routed layout that the build does not
# take (run lp_downsize_1)
ifeq ($(REVISION),final_lp)
include flow/lp_downsize.mk
endif

endif
