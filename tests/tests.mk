# ============================================================================
# tests.mk  Own checks of the function, scan chains and SRAM gates
# ============================================================================

include tools/sim.mk

.PHONY: check-cycle-bounds check-cycle-bounds-faults check-xcheck check-xcheck-faults \
        check-scan-shift check-scan-shift-faults check-clocks check-clocks-faults check-quarter-steps \
        check-quarter-steps-faults check-clock-leaves check-clock-leaves-faults report-clock-tree \
        report-clock-power check-packer-length check-packer-length-faults

TESTS_BUILD   := $(BUILD)/tests
CASES_BUILD   := $(BUILD)/cases

# ----------------------------------------------------------------------------
# Models and netlist
# ----------------------------------------------------------------------------

KIT_VERILOG   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS   := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
                 $(foreach sram,$(SRAMS),$(SRAM_VERILOG)/$(sram).v)

# The functional flop models switch 1 ns after their clock edge. With no
# delay, a flop behind a clock gate, whose clock arrives a step later, would
# take the new value of a flop on the ungated clock.
MODEL_DEFINES := FUNCTIONAL UNIT_DELAY=\#1

# The netlist checks run on the routed netlist unless CHECK_STAGE=place
# names the placed one. Each netlist comes with its stage's DEF.
CHECK_STAGE   ?= final
CHECK_NETLIST := $(BUILD)/$(CHECK_STAGE)/$(DESIGN).v

$(BUILD)/place/$(DESIGN).v: $(BUILD)/place/$(DESIGN).def
$(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).def

# ----------------------------------------------------------------------------
# Cycle bounds
# ----------------------------------------------------------------------------

# Bounds of the specification, section 4.2, in core_clk cycles. The last
# word's latency is reported without a bound.
PHASE_LOOP_BOUND  := 8
COEF_LOOP_BOUND   := 14
CODEWORD_BOUND    := 20

CYCLE_BENCH   := tests/cycle_bounds/cycle_bounds_tb.sv
CYCLE_FIGURES := $(foreach ref,ref_zero ref_centre, \
                   $(foreach branch,h v, \
                     phase_loop_$(branch)_$(ref):$(PHASE_LOOP_BOUND) \
                     $(foreach group,0 1 2,coefficient_loop_$(branch)_$(ref)_group$(group):$(COEF_LOOP_BOUND))) \
                   $(foreach length,512 8192, \
                     codeword_first_word_$(length)_$(ref):$(CODEWORD_BOUND) \
                     codeword_last_word_$(length)_$(ref)))

# Faults, each with the figure that must exceed its bound
CYCLE_CASES   := phase_loop_in_use_register:phase_loop_h_ref_zero \
                 coefficient_loop_late_group:coefficient_loop_h_ref_zero_group2 \
                 codeword_store_and_forward:codeword_first_word_512_ref_centre

# $(call cycle_bounds,RTL,LOG)
cycle_bounds   = $(call sim_run,cycle_bounds_tb,1,$(MODEL_DEFINES),$(CELL_MODELS) $(1) $(CYCLE_BENCH)) > $(2) 2>&1

# $(call copy_case,CASE,FOLDER) applies a patch of tests/cases to a copy of
# the revision's RTL folder, which becomes FOLDER/rtl
copy_case      = rm -rf $(2) && mkdir -p $(2) && cp -r $(RTL_DIR) $(2)/rtl && patch -s -d $(2) -p1 < tests/cases/$(1).patch

# $(call case_rtl,FOLDER) names the RTL files of such a copy
case_rtl       = $(patsubst $(RTL_DIR)/%,$(1)/rtl/%,$(RTL))

check-cycle-bounds:
	@mkdir -p $(TESTS_BUILD)
	@status=0; \
	$(call cycle_bounds,$(RTL),$(TESTS_BUILD)/cycle_bounds.log) || { \
	    status=1; grep "cycle bounds:" $(TESTS_BUILD)/cycle_bounds.log | head -20; \
	    echo "FAIL simulation, see $(TESTS_BUILD)/cycle_bounds.log"; }; \
	python3 tests/cycle_bounds/compare.py $(TESTS_BUILD)/cycle_bounds.log $(CYCLE_FIGURES) || status=1; \
	exit $$status

check-cycle-bounds-faults:
	@for item in $(CYCLE_CASES); do \
	    name=$${item%%:*}; figure=$${item#*:}; folder=$(CASES_BUILD)/$$name; \
	    $(call copy_case,$$name,$$folder) || exit 1; \
	    $(call cycle_bounds,$(call case_rtl,$$folder),$$folder/cycle_bounds.log); \
	    python3 tests/cycle_bounds/compare.py $$folder/cycle_bounds.log $(CYCLE_FIGURES) > $$folder/compare.txt; \
	    if grep -q "^FAIL $$figure -\?[0-9]* cycles, bound" $$folder/compare.txt; then \
	        echo "$$name: found, $$(grep "^FAIL $$figure " $$folder/compare.txt)"; \
	    else \
	        echo "$$name: not found"; cat $$folder/compare.txt; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------

XCHECK_BENCH  := tests/xcheck/xcheck_tb.sv
XCHECK_CASES  := xcheck_lost_reset

# $(call xcheck,FILES,LOG,OPTIONS)
xcheck         = $(call sim_run,xcheck_tb,1,$(MODEL_DEFINES),$(CELL_MODELS) $(1) $(XCHECK_BENCH),$(3)) > $(2) 2>&1

# Both runs always go, so that one failure does not hide the other
check-xcheck: $(CHECK_NETLIST)
	@mkdir -p $(TESTS_BUILD)
	@status=0; \
	echo "RTL:"; \
	$(call xcheck,$(RTL),$(TESTS_BUILD)/xcheck_rtl.log) || status=1; \
	grep "xcheck:" $(TESTS_BUILD)/xcheck_rtl.log | head -30; \
	echo "netlist $(CHECK_NETLIST):"; \
	$(call xcheck,$(CHECK_NETLIST),$(TESTS_BUILD)/xcheck_netlist.log,$(SIM_NETLIST)) || status=1; \
	grep "xcheck:" $(TESTS_BUILD)/xcheck_netlist.log | head -30; \
	if [ $$status = 0 ]; then echo "PASS xcheck"; else echo "FAIL xcheck"; fi; \
	exit $$status

check-xcheck-faults:
	@for name in $(XCHECK_CASES); do \
	    folder=$(CASES_BUILD)/$$name; \
	    $(call copy_case,$$name,$$folder) || exit 1; \
	    if $(call xcheck,$(call case_rtl,$$folder),$$folder/xcheck.log); then \
	        echo "$$name: not found"; exit 1; \
	    fi; \
	    grep -q "xcheck: [0-9]* readings with an unknown control output" $$folder/xcheck.log || { \
	        echo "$$name: the run failed for another reason, see $$folder/xcheck.log"; exit 1; }; \
	    echo "$$name: found"; grep "xcheck: .* unknown in" $$folder/xcheck.log; \
	done

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chains 0 to 7 on core_clk and 8 on reg_clk; flops of the two reset
# synchronizers by name
SCAN_BENCH    := tests/scan_shift/scan_shift_tb.sv
SCAN_CHAINS   := 9
SYNC_PATTERN  := reset_sync\.
SCAN_STARTS   := 1 2

# $(call scan_chains,NETLIST,PLUSARGS)
scan_chains    = python3 tests/scan_shift/chains.py $(1) $(2) --chains $(SCAN_CHAINS) --sync '$(SYNC_PATTERN)'

# $(call scan_shift,NETLIST,PLUSARGS,LOG,OPTIONS)
scan_shift     = $(call sim_run,scan_shift_tb,1,$(MODEL_DEFINES),$(CELL_MODELS) $(1) $(SCAN_BENCH), \
                   $(SIM_NETLIST) $(4),$$(cat $(2))) > $(3) 2>&1

# One run from an unknown start and one from each random start
check-scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(TESTS_BUILD)
	@$(call scan_chains,$(CHECK_NETLIST),$(TESTS_BUILD)/scan_chains.args)
	@status=0; \
	for start in unknown $(SCAN_STARTS); do \
	    log=$(TESTS_BUILD)/scan_shift_$$start.log; \
	    if [ $$start = unknown ]; then \
	        $(call scan_shift,$(CHECK_NETLIST),$(TESTS_BUILD)/scan_chains.args,$$log) || status=1; \
	    else \
	        $(call scan_shift,$(CHECK_NETLIST),$(TESTS_BUILD)/scan_chains.args,$$log,$(call sim_start,$$start,$(DESIGN))) || status=1; \
	    fi; \
	    echo "start $$start:"; grep "scan shift:" $$log | grep -v "after edge" ; \
	done; \
	if [ $$status = 0 ]; then echo "PASS scan shift"; else echo "FAIL scan shift"; fi; \
	exit $$status

# The faulty netlist runs from a random start, where a 0 shifted through the
# synchronizer resets the core domain and clears the patterns
check-scan-shift-faults: $(CHECK_NETLIST)
	@folder=$(CASES_BUILD)/scan_reset_bypass; \
	rm -rf $$folder && mkdir -p $$folder && \
	python3 tests/cases/scan_reset_bypass.py $(CHECK_NETLIST) $$folder/$(DESIGN).v && \
	$(call scan_chains,$$folder/$(DESIGN).v,$$folder/scan_chains.args) > /dev/null || exit 1; \
	if $(call scan_shift,$$folder/$(DESIGN).v,$$folder/scan_chains.args,$$folder/scan_shift.log,$(call sim_start,1,$(DESIGN))); then \
	    echo "scan_reset_bypass: not found"; exit 1; \
	fi; \
	grep -q "scan shift: chain [0-7] after edge" $$folder/scan_shift.log || { \
	    echo "scan_reset_bypass: the run failed for another reason, see $$folder/scan_shift.log"; exit 1; }; \
	echo "scan_reset_bypass: found"; grep "scan shift: chain [0-9], " $$folder/scan_shift.log

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# SRAM clock pins against the register tree's mean at both corners, with the
# insertion delay and the port registers' offsets reported beside them.
# Sign-off's clocks check judges the port registers themselves.
CLOCK_REPORT := $(BUILD)/final/timing/clock_arrivals.rpt

$(CLOCK_REPORT): $(BUILD)/final/timing/summary.rpt

check-clocks: $(CLOCK_REPORT)
	python3 tests/clocks/check_clocks.py $(CLOCK_REPORT)

check-clocks-faults:
	! python3 tests/clocks/check_clocks.py tests/cases/clock_arrivals_early_sram.rpt > $(LOGS)/check_clocks_faults.log
	@grep -q "^FAIL slow  u_packer.u_half1_lo.u_macro" $(LOGS)/check_clocks_faults.log || { echo "early SRAM clock not found"; exit 1; }
	@echo "planted early SRAM clock found"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Every clock pin's slew on the routed DEF at tt, at most 130 ps, so that a
# leaf keeps room for spare flops and new wire beside it under sign-off's
# 150 ps. The sign-off's typical parasitics are read where its run read this
# very DEF, by the DEF's hash in its report; otherwise the DEF is extracted
# with the kit's nominal rules.
LEAF_DEF       ?= $(BUILD)/final/$(DESIGN).def
LEAF_SIGNOFF   ?= build/signoff/$(basename $(notdir $(CONFIG)))
SIGNOFF_TT     := $(LEAF_SIGNOFF)/parasitics/tt_025C_1v80.spef

# $(call clock_leaves,LOG,EDIT)
clock_leaves    = spef=$(SIGNOFF_TT); test -f $$spef && python3 tests/clocks/same_def.py $(LEAF_SIGNOFF)/report.json $(LEAF_DEF) || spef=; \
                  LEAF_DEF=$(LEAF_DEF) LEAF_SPEF=$$spef $(if $(2),LEAF_EDIT=$(2)) \
                  $(OPENROAD) -log $(1) tests/clocks/leaf_slew.tcl > /dev/null

check-clock-leaves: $(LEAF_DEF)
	@mkdir -p $(LOGS)
	@status=0; $(call clock_leaves,$(LOGS)/clock_leaves.log) || status=1; \
	sed -n '/^Clock pin slew/,$$p' $(LOGS)/clock_leaves.log; \
	grep -q "^PASS leaf slew" $(LOGS)/clock_leaves.log || status=1; \
	exit $$status

check-clock-leaves-faults: $(LEAF_DEF)
	@mkdir -p $(LOGS)
	@if $(call clock_leaves,$(LOGS)/clock_leaves_faults.log,tests/cases/clock_leaf_slow.tcl); then \
	    echo "planted slow leaf passed, see $(LOGS)/clock_leaves_faults.log"; exit 1; \
	fi
	@net=$$(sed -n 's/^planted slow leaf on \([^,]*\),.*/\1/p' $(LOGS)/clock_leaves_faults.log); \
	test -n "$$net" || { echo "no leaf planted, see $(LOGS)/clock_leaves_faults.log"; exit 1; }; \
	grep "^FAIL leaf slew" $(LOGS)/clock_leaves_faults.log | grep -qF " on $$net," || { \
	    echo "planted slow leaf on $$net not found, see $(LOGS)/clock_leaves_faults.log"; exit 1; }; \
	echo "planted slow leaf on $$net found"; grep "^FAIL leaf slew" $(LOGS)/clock_leaves_faults.log

# Figures of the core_clk tree at both corners, after the tree stage on
# placement estimates and on the routed layout extracted
TREE_REPORTS   := $(BUILD)/cts/tree.rpt $(BUILD)/final/timing/tree.rpt

report-clock-tree: $(TREE_REPORTS)
	@paste $(TREE_REPORTS) | sed 1d

TREE_INPUTS    := tests/clocks/tree_report.tcl flow/corners.tcl $(SETTINGS) $(SDC) $(VIEWS)

$(BUILD)/cts/tree.stamp: FORCE $(BUILD)/cts/$(DESIGN).odb
	$(call stamp,$(TREE_INPUTS) $(BUILD)/cts/$(DESIGN).odb)

$(BUILD)/cts/tree.rpt: $(BUILD)/cts/tree.stamp
	TREE_DB=$(BUILD)/cts/$(DESIGN).odb TREE_REPORT=$@ $(PNR) -log $(LOGS)/tree_cts.log tests/clocks/tree_report.tcl > /dev/null

$(BUILD)/final/timing/tree.stamp: FORCE $(BUILD)/final/$(DESIGN).def
	$(call stamp,$(TREE_INPUTS) $(BUILD)/final/$(DESIGN).odb)

$(BUILD)/final/timing/tree.rpt: $(BUILD)/final/timing/tree.stamp
	TREE_DB=$(BUILD)/final/$(DESIGN).odb TREE_ROUTED=1 TREE_REPORT=$@ \
	    $(PNR) -log $(LOGS)/tree_final.log tests/clocks/tree_report.tcl > /dev/null

# Clock network power of the tree stage's database on the pin activity of a
# sign-off run: make report-clock-power CLOCK_ACTIVITY=FOLDER/activity.tcl
CLOCK_ACTIVITY ?=

report-clock-power: $(BUILD)/cts/$(DESIGN).odb
	@test -f "$(CLOCK_ACTIVITY)" || { echo "FAIL clock power: CLOCK_ACTIVITY names no activity file"; exit 1; }
	TREE_DB=$< TREE_ACTIVITY=$(CLOCK_ACTIVITY) TREE_POWER=$(BUILD)/cts/power.rpt \
	    $(PNR) -log $(LOGS)/tree_power.log tests/clocks/tree_power.tcl > /dev/null
	@tail -3 $(BUILD)/cts/power.rpt

# ----------------------------------------------------------------------------
# Quarter-turn steps inside the design
# ----------------------------------------------------------------------------

# The ECO 2 bench's quarter-turn runs with the step and data checks of
# QUARTER_BENCH beside them. Those checks read the write strobe, the
# registered write and the phase loops' commits, which the sign-off bench may
# not reach. Each run must exit cleanly, end in BENCH PASS with no failure or
# error, and print the checks' totals with steps and counts seen; a run of
# the sweep, back-to-back or resets list must print its own totals too. The
# final revision's decode also needs PILOT.EN clear.
QUARTER_BENCH   := tests/quarter_steps/quarter_steps_tb.sv
QUARTER_RUNS    := quarter_turn_sweep:14 quarter_turn_back_to_back:14 quarter_turn_resets:14 \
                   quarter_turn_steps:13 quarter_turn_events:13
QUARTER_TOTALS  := quarter_turn_sweep quarter_turn_back_to_back quarter_turn_resets
QUARTER_DEFINES := $(MODEL_DEFINES) $(if $(FINAL_PATCH),PILOT_GATED)

# core_clk period of the design description
QUARTER_PERIOD  := 12.8

# Planted faults, each with the run that must find it and the check that
# must (step, data, or word for the LLR word compare against the model).
# Every run goes on each fault, and each run must pass or fail first on that
# check.
QUARTER_CASES   := quarter_table_late:quarter_turn_sweep:word

# $(call quarter_files,RTL)
quarter_files   = $(CELL_MODELS) $(1) $(SOURCE)/model/xpic_model_pkg.sv $(SOURCE)/tb/xpic_tb.sv $(QUARTER_BENCH)

# $(call quarter_steps,RUN,SEED,LOG[,RTL])
quarter_steps   = $(call sim_run,quarter_steps_tb,$(2),$(QUARTER_DEFINES),$(call quarter_files,$(or $(4),$(RTL))), \
                    $(call sim_include,$(SOURCE) $(SOURCE)/tb),+test=$(1) +seed=$(2) +period_ns=$(QUARTER_PERIOD)) > $(3) 2>&1

check-quarter-steps:
	@mkdir -p $(TESTS_BUILD)
	@status=0; \
	for item in $(QUARTER_RUNS); do \
	    run=$${item%%:*}; seed=$${item#*:}; log=$(TESTS_BUILD)/$$run.log; verdict=PASS; \
	    $(call quarter_steps,$$run,$$seed,$$log) || verdict="FAIL (exit $$?)"; \
	    grep -Ei "BENCH FAIL|error|assert" $$log | head -5; \
	    ! grep -Eiq "BENCH FAIL|error|assert" $$log || verdict="FAIL"; \
	    grep -q "^BENCH PASS$$" $$log || verdict="FAIL"; \
	    totals=$$(grep "^quarter-turn checks: " $$log); \
	    echo "$$run: $${totals:-no totals of the checks}"; \
	    echo "$$totals" | grep -Eq ", [1-9][0-9]* with a step, [1-9][0-9]* counts entered" || verdict="FAIL"; \
	    if echo " $(QUARTER_TOTALS) " | grep -q " $$run "; then \
	        grep "^$$run: [0-9]* commits checked" $$log || { echo "$$run: no totals of the run"; verdict="FAIL"; }; \
	    fi; \
	    echo "$$verdict $$run, see $$log"; \
	    test "$$verdict" = PASS || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "PASS quarter-turn steps"; else echo "FAIL quarter-turn steps"; fi; \
	exit $$status

check-quarter-steps-faults:
	@for entry in $(QUARTER_CASES); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; target=$${rest%%:*}; check=$${rest#*:}; folder=$(CASES_BUILD)/$$name; \
	    case $$check in \
	        step) failure="quarter-turn step:" ;; \
	        data) failure="quarter-turn write:" ;; \
	        word) failure="codeword |words .* begin no expected codeword" ;; \
	        *) echo "$$name: no check $$check"; exit 1 ;; \
	    esac; \
	    $(call copy_case,$$name,$$folder) || exit 1; \
	    found=0; \
	    for item in $(QUARTER_RUNS); do \
	        run=$${item%%:*}; seed=$${item#*:}; log=$$folder/$$run.log; \
	        if $(call quarter_steps,$$run,$$seed,$$log,$(call case_rtl,$$folder)) && grep -q "^BENCH PASS$$" $$log; then \
	            echo "$$name $$run: passes, $$(grep "^quarter-turn checks: " $$log)"; \
	            continue; \
	        fi; \
	        first=$$(grep -m 1 "^BENCH FAIL" $$log); \
	        echo "$$name $$run: $${first:-no verdict, see $$log}"; \
	        echo "$$first" | grep -Eq "^BENCH FAIL ($$failure)" || { echo "$$name: $$run failed on another check than $$check"; exit 1; }; \
	        echo "$$name $$run: $$(grep "^quarter-turn checks: " $$log)"; \
	        test $$run != $$target || found=1; \
	    done; \
	    test $$found = 1 || { echo "$$name: not found by $$target"; exit 1; }; \
	    echo "$$name: found by $$target, $$check check"; \
	done

# ----------------------------------------------------------------------------
# Register groups on the workload
# ----------------------------------------------------------------------------

# Load rates of the register groups and clock gates from the last whole
# sign-off's activity and power of this revision, its routed netlist, and
# the workload run with the load conditions counted in the RTL
.PHONY: activity-groups

ACTIVITY_BENCH   := tests/activity/activity_tb.sv
ACTIVITY_SIGNOFF ?= build/signoff/$(basename $(notdir $(CONFIG)))
ACTIVITY_NETLIST ?= $(BUILD)/final/$(DESIGN).v
ACTIVITY_FILES    = $(CELL_MODELS) $(RTL) $(SOURCE)/model/xpic_model_pkg.sv $(SOURCE)/tb/xpic_tb.sv $(ACTIVITY_BENCH)

activity-groups: $(SOURCES)
	@mkdir -p $(TESTS_BUILD)
	$(call sim_run,activity_tb,1,$(MODEL_DEFINES),$(ACTIVITY_FILES),$(call sim_include,$(SOURCE) $(SOURCE)/tb), \
	    +test=workload +period_ns=$(QUARTER_PERIOD)) > $(TESTS_BUILD)/activity.log 2>&1 \
	    || { tail -20 $(TESTS_BUILD)/activity.log; exit 1; }
	python3 flow/activity_groups.py --netlist $(ACTIVITY_NETLIST) --activity $(ACTIVITY_SIGNOFF)/activity/activity.tcl \
	    --power $(ACTIVITY_SIGNOFF)/power/instances.tsv --loads $(TESTS_BUILD)/activity.log > $(TESTS_BUILD)/activity_groups.rst
	@cat $(TESTS_BUILD)/activity_groups.rst

# ----------------------------------------------------------------------------
# Gated SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM wrapper beside the kit's macro model on an ungated clock, on
# random accesses with idle runs; the wrapper's read data must equal the
# model's at every rising edge where the model's are defined. The codeword
# wrapper's write and read gates each have a planted fault.
.PHONY: check-sram-gate check-sram-gate-faults

SRAM_GATE_BENCH := tests/sram_gate/sram_gate_tb.sv
SRAM_GATE_RTL    = $(filter %/xpic_clock_gate.sv %/xpic_sram_256x32.sv %/xpic_sram_512x32.sv,$(1))
SRAM_GATE_CASES := sram_gate_enable_delayed:xpic_sram_512x32 sram_gate_read_enable_delayed:xpic_sram_512x32 \
                   sram_gate_enable_inverted:xpic_sram_256x32

# $(call sram_gate,RTL,LOG)
sram_gate       = $(call sim_run,sram_gate_tb,1,$(MODEL_DEFINES),$(CELL_MODELS) $(call SRAM_GATE_RTL,$(1)) $(SRAM_GATE_BENCH)) > $(2) 2>&1

check-sram-gate: $(RTL)
	@mkdir -p $(TESTS_BUILD)
	@status=0; \
	$(call sram_gate,$(RTL),$(TESTS_BUILD)/sram_gate.log) || status=1; \
	grep "sram gate" $(TESTS_BUILD)/sram_gate.log | head -20; \
	grep -q "^PASS sram gate$$" $(TESTS_BUILD)/sram_gate.log || status=1; \
	test $$(grep -c "^sram gate: xpic_sram_[0-9x]* .* [1-9][0-9]* compared" $(TESTS_BUILD)/sram_gate.log) = 2 || status=1; \
	if [ $$status = 0 ]; then echo "PASS gated SRAM read data"; else echo "FAIL gated SRAM read data, see $(TESTS_BUILD)/sram_gate.log"; fi; \
	exit $$status

# Each planted fault must fail the check on its own wrapper
check-sram-gate-faults: $(RTL)
	@for item in $(SRAM_GATE_CASES); do \
	    name=$${item%%:*}; wrapper=$${item#*:}; folder=$(CASES_BUILD)/$$name; \
	    $(call copy_case,$$name,$$folder) || exit 1; \
	    if $(call sram_gate,$(call case_rtl,$$folder),$$folder/sram_gate.log); then \
	        echo "$$name: not found"; exit 1; \
	    fi; \
	    grep -q "sram gate: $$wrapper edge [0-9]*, wrapper" $$folder/sram_gate.log || { \
	        echo "$$name: the run failed for another reason, see $$folder/sram_gate.log"; exit 1; }; \
	    echo "$$name: found, $$(grep -c "sram gate: $$wrapper edge" $$folder/sram_gate.log) edges differ"; \
	done

# ----------------------------------------------------------------------------
# Codeword length of the packer
# ----------------------------------------------------------------------------

# The packer's length register holds its value except at a frame boundary.
# The proof shows that in every held cycle the next length already equals
# the length, with the valid outputs and flushes spaced as the deskew and
# demapper space them, so a load there would change nothing. A cover shows a
# pending cut with a new length reached. Depth is in solver steps, two to a
# core_clk cycle. The planted fault lets valid outputs come one cycle apart,
# where the held length must be seen to differ.

PACKER_LENGTH_DIR   := tests/packer_length
PACKER_LENGTH_DEPTH := 24

# $(call packer_length,RTL_DIR,SPACING,FOLDER) leaves the exit code in the
# shell variable status
packer_length = rm -rf $(3) && mkdir -p $(3) && \
                sed -e 's|@DEPTH@|$(PACKER_LENGTH_DEPTH)|' -e 's|@SPACING@|$(2)|' \
                    -e "s|@PACKER@|$$(readlink -f $(1))/xpic_packer.sv|" -e "s|@FOLDER@|$$(readlink -f $(PACKER_LENGTH_DIR))|" \
                    $(PACKER_LENGTH_DIR)/packer_length.sby.in > $(3)/packer_length.sby && \
                status=0; ( cd $(3) && sby -f packer_length.sby > packer_length.log 2>&1 ) || status=$$?

check-packer-length: $(RTL)
	@folder=$(TESTS_BUILD)/packer_length; \
	$(call packer_length,$(RTL_DIR),3,$$folder); \
	grep -E "summary: .*(successful|failed|reached|did not)|DONE" $$folder/packer_length.log; \
	grep -q "\[packer_length_prove\] DONE (PASS" $$folder/packer_length.log || status=1; \
	grep -q "\[packer_length_cover\] summary: *reached cover statement .*length_change" $$folder/packer_length.log || status=1; \
	if [ $$status = 0 ]; then echo "PASS packer length"; else echo "FAIL packer length, see $$folder/packer_length.log"; fi; \
	exit $$status

check-packer-length-faults: $(RTL)
	@folder=$(CASES_BUILD)/packer_length_outputs_one_apart; \
	$(call packer_length,$(RTL_DIR),1,$$folder); \
	if grep -q "\[packer_length_prove\] DONE (PASS" $$folder/packer_length.log; then \
	    echo "outputs one cycle apart: not found"; exit 1; \
	fi; \
	grep -q "\[packer_length_prove\] summary: *failed assertion .*length_held .* step [0-9]*" $$folder/packer_length.log || { \
	    echo "outputs one cycle apart: the proof failed for another reason, see $$folder/packer_length.log"; exit 1; }; \
	echo "outputs one cycle apart: found, $$(grep -o "length_held .* step [0-9]*" $$folder/packer_length.log | head -1)"

# ----------------------------------------------------------------------------
# Codeword store reader
# ----------------------------------------------------------------------------

# Early frame starts with the decoder ready must bring every codeword the
# specification gives, without a drop, and the backlog of a decoder stall
# must drain as one word per cycle allows. The planted fault makes the
# reader wait for the writer on the macro that holds its next word, as on a
# shared port. The bench reports each miss with its case and kind, and the
# fault must fail the early frames on a drop and the stall on its drain,
# with no other kind of miss.
.PHONY: check-reader-backlog check-reader-backlog-faults

BACKLOG_BENCH       := tests/reader_backlog/reader_backlog_tb.sv
BACKLOG_CASE        := reader_shared_port

# Cycles that the stall case waits for the drain. The faults run waits long
# enough to see the slow drain end.
BACKLOG_LIMIT       := 4000
BACKLOG_FAULT_LIMIT := 36000

# $(call reader_backlog,RTL,LOG,LIMIT)
reader_backlog = $(call sim_run,reader_backlog_tb,1,$(MODEL_DEFINES),$(CELL_MODELS) $(1) $(BACKLOG_BENCH),,+drain_limit=$(3)) > $(2) 2>&1

check-reader-backlog: $(RTL)
	@mkdir -p $(TESTS_BUILD)
	@log=$(TESTS_BUILD)/reader_backlog.log; status=0; \
	$(call reader_backlog,$(RTL),$$log,$(BACKLOG_LIMIT)) || status=1; \
	grep -E "^(reader backlog:|PASS |FAIL )" $$log; \
	grep -q "^reader backlog: both cases complete$$" $$log || status=1; \
	test $$(grep -cE "^PASS (early_frames|decoder_stall): " $$log) = 2 || status=1; \
	if [ $$status = 0 ]; then echo "PASS reader backlog"; else echo "FAIL reader backlog, see $$log"; fi; \
	exit $$status

check-reader-backlog-faults: $(RTL)
	@folder=$(CASES_BUILD)/$(BACKLOG_CASE); log=$$folder/reader_backlog.log; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/rtl && \
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < tests/cases/$(BACKLOG_CASE).patch || exit 1; \
	if $(call reader_backlog,$(call case_rtl,$$folder),$$log,$(BACKLOG_FAULT_LIMIT)); then \
	    echo "$(BACKLOG_CASE): not found"; exit 1; \
	fi; \
	grep -E "^(reader backlog:|PASS |FAIL )" $$log; \
	grep -q "^FAIL early_frames: " $$log && grep -q "^reader backlog: early_frames drop: " $$log || { \
	    echo "$(BACKLOG_CASE): no drop in the early frames, see $$log"; exit 1; }; \
	grep -q "^FAIL decoder_stall: " $$log && grep -q "^reader backlog: decoder_stall drain: " $$log || { \
	    echo "$(BACKLOG_CASE): no slow drain after the stall, see $$log"; exit 1; }; \
	! grep -E "^reader backlog: [a-z_]+ [a-z]+: " $$log | grep -vqE "^reader backlog: (early_frames drop|decoder_stall drain): " || { \
	    echo "$(BACKLOG_CASE): the run failed for another reason too, see $$log"; exit 1; }; \
	echo "$(BACKLOG_CASE): found, a drop in the early frames and a slow drain after the stall"
