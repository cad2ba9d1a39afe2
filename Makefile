# ============================================================================
# Makefile  Build of the xpic block from RTL to GDS
# ============================================================================

include tools/tools.mk

DESIGN      := xpic
OPENROAD    := openroad -exit -no_init -no_splash -threads $(THREADS)

SDC         := $(sort $(wildcard constraints/*.sdc))
SETTINGS    := flow/settings.tcl flow/libraries.tcl

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Every revision builds in its own folder from a copy of rtl/, model/ and tb/
# with its patches applied. REVISION=base (the default) applies ECO 1 and
# ECO 2 of the base revision, eco/base_eco1.patch and eco/base_eco2.patch
# with ECO 2's bench runs in eco/base_eco2_bench.patch. The final revision
# applies final/base.patch, adds the files of final/rtl and final/tb, and
# applies its own ECO 1 and ECO 2 patches in the same way. The low-power
# build final_lp adds lp/power.patch to the final revision's, and its
# reference build final_lp_ref is the final revision laid out with the
# low-power build's spare cells. The flow takes a revision's folders and
# settings file from the environment.
REVISION    ?= base

ifeq ($(REVISION),base)
BUILD          := build/$(DESIGN)
CONFIG         := signoff/$(DESIGN).toml
CI_OUT         := build/signoff/ci_function
EARLY_OUT      := build/signoff/early
FINAL_PATCH    :=
ECO_PATCH      := eco/base_eco1.patch eco/base_eco2.patch eco/base_eco2_bench.patch
else ifeq ($(REVISION),final)
BUILD          := build/$(DESIGN)_final
CONFIG         := signoff/$(DESIGN)_final.toml
CI_OUT         := build/signoff/final_ci_function
EARLY_OUT      := build/signoff/final_early
FINAL_PATCH    := final/base.patch
ECO_PATCH      := eco/final_eco1.patch eco/final_eco2.patch eco/final_eco2_bench.patch
else ifeq ($(REVISION),final_lp)
BUILD          := build/$(DESIGN)_final_lp
CONFIG         := signoff/$(DESIGN)_final_lp.toml
CI_OUT         := build/signoff/final_lp_ci_function
EARLY_OUT      := build/signoff/final_lp_early
FINAL_PATCH    := final/base.patch
ECO_PATCH      := eco/final_eco1.patch eco/final_eco2.patch eco/final_eco2_bench.patch lp/power.patch
LP_SETTINGS    := lp/settings.tcl
LP_VCD         := $(BUILD)/power/ports.vcd
export PNR_LP_OPTIONS
export XPIC_PORT_VCD := $(LP_VCD)
else ifeq ($(REVISION),final_lp_ref)
BUILD          := build/$(DESIGN)_final_lp_ref
CONFIG         := signoff/$(DESIGN)_final_lp.toml
CI_OUT         := build/signoff/final_lp_ref_ci_function
EARLY_OUT      := build/signoff/final_lp_ref_early
FINAL_PATCH    := final/base.patch
ECO_PATCH      := eco/final_eco1.patch eco/final_eco2.patch eco/final_eco2_bench.patch
LP_SETTINGS    := lp/reference.tcl
SIGNOFF_DEFS   := -D build=$(BUILD)
LEAF_SIGNOFF   := build/signoff/final_lp_reference
else
$(error REVISION is base, final, final_lp or final_lp_ref, not $(REVISION))
endif

# Patched copies
# SOURCES also names the files that a patch adds.
SOURCE         := $(BUILD)/src
RTL_DIR        := $(SOURCE)/rtl
BASE_FILES     := $(sort $(shell find rtl model tb -type f -not -path '*/__pycache__/*'))
NEW_FILES      := $(if $(FINAL_PATCH),$(sort $(wildcard final/rtl/*.sv final/tb/*)))
PATCHES        := $(FINAL_PATCH) $(ECO_PATCH)
PATCHED        := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(PATCHES))
SOURCES        := $(sort $(patsubst %,$(SOURCE)/%,$(BASE_FILES) $(PATCHED)) $(patsubst final/%,$(SOURCE)/%,$(NEW_FILES)))
RTL            := $(filter $(SOURCE)/rtl/%.sv,$(SOURCES))
export XPIC_BUILD := $(BUILD)
export XPIC_RTL   := $(RTL_DIR)
ifneq ($(LP_SETTINGS),)
SETTINGS       += $(sort final/settings.tcl lp/reference.tcl $(LP_SETTINGS)) $(if $(LP_VCD),$(PNR_LP_OPTIONS) $(LP_VCD))
export XPIC_SETTINGS := $(LP_SETTINGS)
else ifneq ($(FINAL_PATCH),)
SETTINGS       += final/settings.tcl
export XPIC_SETTINGS := final/settings.tcl
else
unexport XPIC_SETTINGS
endif

LOGS        := $(BUILD)/logs

SRAMS       := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_LEFS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_GDS    := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
VIEWS       := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib $(BUILD)/views/$(sram).lef)

.PHONY: all ci ci-revision ci-function ci-layout sources signoff signoff-revision own-checks function-checks \
        synth floorplan pdn scan place check-floorplan check-floorplan-faults check-stage check-stage-faults early \
        picture cts route gds timing handoff clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/views/%.stamp

all: place check-floorplan

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Revisions in the order of sign-off, each laid out from its RTL in the
# base's outline and pins. The reference build final_lp_ref is made only by
# make REVISION=final_lp_ref reference.
REVISIONS   := base final final_lp
LAID_OUT    := $(REVISIONS)
FUNCTION_REVISIONS := $(REVISIONS)

# CI runs the function checks of every revision and the flow of each laid-out
# revision side by side, each part in a make of its own with its own output
# folder and a fixed number of cores, on the machine's 15 cores. The patched
# sources are copied first, because two parts read each copy. Every part
# runs, its wall time is printed, and the target fails if any part does.
CI_THREADS  := 4

# The three function runs and the low-power proofs share the cores with the
# three layout runs.
CI_JOBS     := 3
CI_PARTS    := $(addprefix ci-function-,$(FUNCTION_REVISIONS)) $(addprefix ci-layout-,$(LAID_OUT)) ci-proofs-final_lp

# The project's own checks of the function, which need no layout
FUNCTION_CHECKS := check-cycle-bounds check-cycle-bounds-faults check-xcheck-faults \
                   check-reader-backlog check-reader-backlog-faults

# ECO 2's quarter-turn checks on the design's internal signals, which the
# sign-off bench may not reach (run quarter_turn_bench_2), and their planted
# faults (run quarter_sweep_fault)
ECO2_CHECKS     := check-quarter-steps check-quarter-steps-faults

# The low-power build's checks of its bench list, gated SRAM wrappers, the
# power patch's module proofs and the proof that its surviving length-load
# mutant is redundant (run packer_length_mutant)
LP_PROOF_CHECKS    := check-gate-proofs check-gate-proofs-faults check-packer-length check-packer-length-faults
LP_FUNCTION_CHECKS := check-bench-list check-bench-list-faults check-sram-gate check-sram-gate-faults \
                      $(LP_PROOF_CHECKS)

revision_checks  = $(FUNCTION_CHECKS) $(ECO2_CHECKS) \
                   $(if $(filter final_lp,$(1)),$(filter-out $(LP_PROOF_CHECKS),$(LP_FUNCTION_CHECKS)))

.PHONY: $(CI_PARTS)

CI_RESULTS  := build/ci

ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@for revision in $(FUNCTION_REVISIONS); do \
	    $(MAKE) --no-print-directory REVISION=$$revision sources || exit 1; \
	done
	@$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) --output-sync=recurse $(CI_PARTS) || true
	@cat $(CI_RESULTS)/*.txt
	@passed=$$(grep -l " PASS$$" $(CI_RESULTS)/*.txt | wc -l); \
	echo "$$passed passed, $$(( $(words $(CI_PARTS)) - passed )) failed"; \
	test $$passed = $(words $(CI_PARTS))

# $(call ci_part,COMMAND) runs one part and records its wall time and verdict
ci_part = start=$$(date +%s); status=PASS; \
          $(1) || status=FAIL; \
          echo "$@ $$(( $$(date +%s) - start )) s $$status" | tee $(CI_RESULTS)/$@.txt; \
          test $$status = PASS

# The low-power build's proofs run in a part of their own, two at a time,
# beside its function checks.
ci-proofs-final_lp:
	@$(call ci_part,$(MAKE) --no-print-directory -k -j 2 REVISION=final_lp $(LP_PROOF_CHECKS))

$(addprefix ci-function-,$(FUNCTION_REVISIONS)): ci-function-%:
	@$(call ci_part,$(MAKE) --no-print-directory -k -j 1 REVISION=$* ci-function $(call revision_checks,$*))

$(addprefix ci-layout-,$(LAID_OUT)): ci-layout-%:
	@$(call ci_part,$(MAKE) --no-print-directory -j 1 REVISION=$* THREADS=$(CI_THREADS) ci-layout)

# One revision alone
ci-revision: ci-function $(call revision_checks,$(REVISION)) ci-layout

# Function checks of the sign-off command, on the sources alone
ci-function: $(SOURCES)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)

# The flow through placement with its checks, equivalence of the placed
# netlist with the RTL, and the early sign-off of constraints and taps on the
# placed layout
ci-layout: place check-floorplan check-floorplan-faults check-stage check-stage-faults equiv equiv-fault early

sources: $(SOURCES)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each stamp
# holds a hash of the stage's input files and tool versions, and is rewritten
# only when that hash moves, so file dates alone never start a stage. A stamp
# waits for the stages before it, and a stage waits only for its stamp. The
# new hash goes to a file of the shell's own, since two makes that CI runs
# side by side may check one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is assembled in a scratch folder and moved into place whole. Every
# patch must apply without fuzz, and a new file must not replace a base file.
# The ECO patches apply last, in order, to the revision that they change.
$(SOURCE)/inputs.stamp: FORCE
	$(call stamp,$(BASE_FILES) $(NEW_FILES) $(PATCHES))

$(SOURCES) &: $(SOURCE)/inputs.stamp
	rm -rf $(SOURCE)/next
	mkdir -p $(SOURCE)/next
	cp -r rtl model tb $(SOURCE)/next/
	$(if $(FINAL_PATCH),patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(SOURCE)/next < $(FINAL_PATCH))
	@for file in $(NEW_FILES); do \
	    target=$(SOURCE)/next/$${file#final/}; \
	    test ! -e $$target || { echo "$$file would replace a base file"; exit 1; }; \
	    cp $$file $$target; \
	done
	for eco_patch in $(ECO_PATCH); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(SOURCE)/next < $$eco_patch || exit 1; done
	rm -rf $(SOURCE)/rtl $(SOURCE)/model $(SOURCE)/tb
	mv $(SOURCE)/next/rtl $(SOURCE)/next/model $(SOURCE)/next/tb $(SOURCE)/
	rmdir $(SOURCE)/next

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# Run-time copies of the macros' typical Liberty without their 0.04 ns input
# slew limit, which stops repair at the slow corner (the SDC sets the limit).
$(BUILD)/views/%.stamp: FORCE
	$(call stamp,$(SRAM_LIBS)/$*_TT_1p8V_25C.lib $(SRAM_LEFS)/$*.lef)

$(BUILD)/views/%.lib: $(BUILD)/views/%.stamp
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_LIBS)/$*_TT_1p8V_25C.lib > $@

# Run-time copies of the macros' LEF with a gate area on every input pin. The
# kit's LEF has none, so the router's antenna check would pass nets into the
# macros that break the rule in the GDS.
$(BUILD)/views/%.lef: $(BUILD)/views/%.stamp
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_LEFS)/$*.lef > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.stamp: FORCE $(VIEWS) $(RTL)
	$(call stamp,$(RTL) $(SDC) $(SETTINGS) $(SYNTH_SCRIPT) $(VIEWS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.stamp
	@mkdir -p $(LOGS)
	$(SYNTH) $(SYNTH_SCRIPT) synth_netlist=$@ > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn:       $(BUILD)/pdn/$(DESIGN).odb
scan:      $(BUILD)/scan/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).def

$(BUILD)/floorplan/inputs.stamp: FORCE $(BUILD)/synth/$(DESIGN).v
	$(call stamp,flow/floorplan.tcl flow/pin_order.tcl $(SETTINGS) $(VIEWS) $(BUILD)/synth/$(DESIGN).v)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.stamp
	$(PNR) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/pdn/inputs.stamp: FORCE $(BUILD)/floorplan/$(DESIGN).odb
	$(call stamp,flow/pdn.tcl $(SETTINGS) $(BUILD)/floorplan/$(DESIGN).odb)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.stamp
	$(PNR) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/scan/inputs.stamp: FORCE $(BUILD)/pdn/$(DESIGN).odb
	$(call stamp,flow/scan_replace.tcl $(SETTINGS) $(BUILD)/pdn/$(DESIGN).odb)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.stamp
	$(PNR) -log $(LOGS)/scan.log flow/scan_replace.tcl > /dev/null

$(BUILD)/place/inputs.stamp: FORCE $(BUILD)/scan/$(DESIGN).odb
	$(call stamp,flow/place.tcl $(SETTINGS) $(SDC) $(BUILD)/scan/$(DESIGN).odb)

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/inputs.stamp
	$(PNR) -log $(LOGS)/place.log flow/place.tcl > /dev/null

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

cts:    $(BUILD)/cts/$(DESIGN).odb
route:  $(BUILD)/final/$(DESIGN).def
gds:    $(BUILD)/final/$(DESIGN).gds
timing: $(BUILD)/final/timing/summary.rpt

# The low-power builds place their spare cells between placement and the
# tree (flow/lp.mk), and final_lp builds its own tree.
ifneq ($(LP_SETTINGS),)
CTS_START      := $(BUILD)/spare/$(DESIGN).odb
CTS_TARGET     := $(CTS_START)
CTS_ENV        := XPIC_CTS_START=$(CTS_START)
else
CTS_START      := $(BUILD)/place/$(DESIGN).odb
CTS_TARGET     := $(BUILD)/place/$(DESIGN).def
CTS_ENV        :=
endif
CTS_SCRIPT     := $(if $(filter final_lp,$(REVISION)),flow/lp_tree.tcl,flow/cts.tcl)

$(BUILD)/cts/inputs.stamp: FORCE $(CTS_TARGET)
	$(call stamp,$(CTS_SCRIPT) flow/corners.tcl $(SETTINGS) $(PNR_OPTIONS) $(SDC) $(VIEWS) $(CTS_START))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.stamp
	$(CTS_ENV) $(PNR) -log $(LOGS)/cts.log $(CTS_SCRIPT) > /dev/null

# The routed database, its DEF (which sign-off reads) and netlist
$(BUILD)/route/inputs.stamp: FORCE $(BUILD)/cts/$(DESIGN).odb
	$(call stamp,flow/route.tcl flow/corners.tcl $(SETTINGS) $(PNR_OPTIONS) $(SDC) $(VIEWS) $(BUILD)/cts/$(DESIGN).odb)

$(BUILD)/final/$(DESIGN).def: $(BUILD)/route/inputs.stamp
	$(PNR) -log $(LOGS)/route.log flow/route.tcl > /dev/null

# The DEF streamed with the kit's cell layouts and the SRAM layouts
CELL_GDS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
TECH_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PYTHON      := $(or $(PYTHON_EXE),python3)

$(BUILD)/final/gds.stamp: FORCE $(BUILD)/final/$(DESIGN).def
	$(call stamp,flow/gds.py $(BUILD)/final/$(DESIGN).def $(VIEWS) $(CELL_GDS) $(SRAM_GDS) $(LAYOUT_TECH))

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.stamp
	$(PYTHON) flow/gds.py --def $(BUILD)/final/$(DESIGN).def --lyt $(LAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(filter %.lef,$(VIEWS)) \
	    --gds $(CELL_GDS) $(SRAM_GDS) --out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# Extracted parasitics and timing at both corners in both modes
$(BUILD)/final/timing/inputs.stamp: FORCE $(BUILD)/final/$(DESIGN).def
	$(call stamp,flow/timing.tcl flow/corners.tcl $(SETTINGS) $(SDC) $(VIEWS) $(BUILD)/final/$(DESIGN).odb)

$(BUILD)/final/timing/summary.rpt: $(BUILD)/final/timing/inputs.stamp
	$(PNR) -log $(LOGS)/timing.log flow/timing.tcl > /dev/null

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF     := $(BUILD)/handoff
CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CORNER_LIBS := $(foreach corner,$(CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
MODEL_SDC   := $(patsubst constraints/%,$(BUILD)/model_sdc/%,$(SDC))
BLOCK_VIEWS := $(foreach view,.lef .v _power.v _func.sdc _shift.sdc _nom.spef,$(HANDOFF)/$(DESIGN)$(view))
MODELS      := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
PARASITICS  := $(HANDOFF)/$(DESIGN)_max.spef $(HANDOFF)/$(DESIGN)_min.spef

handoff: $(HANDOFF)/$(DESIGN).gds $(BLOCK_VIEWS) $(MODELS) $(PARASITICS)

$(HANDOFF)/inputs.stamp: FORCE $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/timing/summary.rpt
	$(call stamp,flow/handoff.tcl flow/timing_model.tcl $(SETTINGS) $(SDC) $(VIEWS) $(CORNER_LIBS) \
	    $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN)_max.spef $(BUILD)/final/$(DESIGN)_min.spef)

# The signed-off GDS as it is
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF)/inputs.stamp
	cp $(BUILD)/final/$(DESIGN).gds $@

# Abstract, netlists, constraints by mode and nominal parasitics
$(BLOCK_VIEWS) &: $(HANDOFF)/inputs.stamp
	$(PNR_HANDOFF) -log $(LOGS)/handoff.log flow/handoff.tcl > /dev/null
	@for view in $(BLOCK_VIEWS); do test -s $$view || { echo "$$view not written"; exit 1; }; done

# The functional constraints for the timing models, without the ports'
# driving cell, whose delay at the clock port would enter every arc
$(MODEL_SDC): $(BUILD)/model_sdc/%: $(HANDOFF)/inputs.stamp
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' constraints/$* > $@

# One timing model a session, each at its own corner
$(MODELS): $(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/inputs.stamp $(MODEL_SDC) $(HANDOFF)/$(DESIGN)_nom.spef
	@! grep -n set_driving_cell $(MODEL_SDC)
	HANDOFF_CORNER=$* $(PNR_HANDOFF) -log $(LOGS)/handoff_$*.log flow/timing_model.tcl > /dev/null
	@test -s $@ || { echo "$@ not written"; exit 1; }

# The flow's extraction at maximum and minimum RC
$(PARASITICS): $(HANDOFF)/%: $(HANDOFF)/inputs.stamp
	cp $(BUILD)/final/$* $@

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------

.PHONY: compare-views compare-views-faults model-arcs pin-table pin-table-faults sram-figures

# Outline and pins of two revisions' views, by default this revision's
# against itself: make compare-views VIEWS_A=FOLDER VIEWS_B=FOLDER
VIEWS_A     ?= $(HANDOFF)
VIEWS_B     ?= $(HANDOFF)
VIEW_CASES  := $(BUILD)/cases

compare-views:
	$(PYTHON) tests/handoff/compare_views.py $(VIEWS_A) $(VIEWS_B)

# The same check must fail on each planted fault, naming it.
compare-views-faults:
	@rm -rf $(VIEW_CASES)/handoff_moved_pin $(VIEW_CASES)/handoff_wide_die
	python3 tests/cases/handoff_moved_pin.py $(HANDOFF) $(VIEW_CASES)/handoff_moved_pin
	! $(PYTHON) tests/handoff/compare_views.py $(HANDOFF) $(VIEW_CASES)/handoff_moved_pin > $(VIEW_CASES)/handoff_moved_pin/compare.txt
	@grep "^FAIL pins: llr_data\[0\]: " $(VIEW_CASES)/handoff_moved_pin/compare.txt || { cat $(VIEW_CASES)/handoff_moved_pin/compare.txt; echo "moved pin not found"; exit 1; }
	$(PYTHON) tests/cases/handoff_wide_die.py $(HANDOFF) $(VIEW_CASES)/handoff_wide_die
	! $(PYTHON) tests/handoff/compare_views.py $(HANDOFF) $(VIEW_CASES)/handoff_wide_die > $(VIEW_CASES)/handoff_wide_die/compare.txt
	@grep "^FAIL gds die: top cell bounding box " $(VIEW_CASES)/handoff_wide_die/compare.txt || { cat $(VIEW_CASES)/handoff_wide_die/compare.txt; echo "wider die not found"; exit 1; }
	@echo "all planted hand-off view faults found"

# Port arcs of each corner's timing model against the routed block, as
# tables for the hand-off document. Each corner times the block first, whose
# port slews and loads the model session takes.
ARCS        := $(BUILD)/model_arcs

model-arcs: $(MODELS) $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_nom.spef
	@rm -rf $(ARCS) && mkdir -p $(ARCS) $(LOGS)
	@for corner in $(CORNERS); do \
	    for view in block model; do \
	        log=$(LOGS)/model_arcs_$${view}_$$corner.log; \
	        ARCS_CORNER=$$corner ARCS_VIEW=$$view ARCS_DIR=$(ARCS) $(PNR_HANDOFF) -log $$log tests/handoff/model_arcs.tcl > /dev/null || { tail -5 $$log; exit 1; }; \
	    done; \
	done
	@status=0; python3 tests/handoff/compare_arcs.py $(ARCS) $(CORNERS) --detail $(ARCS)/detail.txt > $(ARCS)/model_arcs.rst || status=1; \
	cat $(ARCS)/model_arcs.rst; exit $$status

# Table of every pin of the abstract for the hand-off document, checked
# against the pin order script and the sign-off configuration's supply
# sources. Both revisions' abstracts give the same table.
PIN_TABLE   := doc/handoff_pins.rst
PIN_CASE    := $(VIEW_CASES)/handoff_swapped_pins

pin-table: $(HANDOFF)/$(DESIGN).lef
	$(PYTHON) flow/pin_table.py --lef $(HANDOFF)/$(DESIGN).lef --pin-order flow/pin_order.tcl --config $(CONFIG) --out $(PIN_TABLE)

# The same check must fail on two swapped pins, name them and write no table.
pin-table-faults:
	@rm -rf $(PIN_CASE)
	$(PYTHON) tests/cases/handoff_swapped_pins.py $(HANDOFF) $(PIN_CASE)
	! $(PYTHON) flow/pin_table.py --lef $(PIN_CASE)/$(DESIGN).lef --pin-order flow/pin_order.tcl --config $(CONFIG) \
	    --out $(PIN_CASE)/handoff_pins.rst > $(PIN_CASE)/pin_table.txt
	@grep "^FAIL east: position 17 holds llr_valid, the order gives llr_last$$" $(PIN_CASE)/pin_table.txt || { cat $(PIN_CASE)/pin_table.txt; echo "swapped pins not found"; exit 1; }
	@test ! -e $(PIN_CASE)/handoff_pins.rst || { echo "pin table written despite the fault"; exit 1; }
	@echo "planted pin order fault found"

# Slacks at the SRAM pins and their read times, one corner a session, with
# the SRAM power and IR drop of the revision's last whole sign-off run, whose
# report must name this routed DEF. Every figure rests on the macros'
# typical-only Liberty.
SRAM_FIGURES   := $(BUILD)/sram_figures
SIGNOFF_REPORT ?= build/signoff/$(basename $(notdir $(CONFIG)))/report.json

sram-figures: $(HANDOFF)/$(DESIGN)_nom.spef $(BUILD)/final/timing/summary.rpt
	@rm -rf $(SRAM_FIGURES) && mkdir -p $(SRAM_FIGURES) $(LOGS)
	@for corner in $(CORNERS); do \
	    log=$(LOGS)/sram_figures_$$corner.log; \
	    SRAM_CORNER=$$corner SRAM_DIR=$(SRAM_FIGURES) $(PNR_HANDOFF) -log $$log tests/handoff/sram_figures.tcl > /dev/null || { tail -5 $$log; exit 1; }; \
	done
	@status=0; $(PYTHON) tests/handoff/sram_figures.py $(SRAM_FIGURES) $(CORNERS) --report $(SIGNOFF_REPORT) \
	    --def $(BUILD)/final/$(DESIGN).def --limits $(CONFIG:.toml=.limits.toml) --sdc constraints/xpic_clocks.sdc \
	    --summary $(BUILD)/final/timing/summary.rpt > $(SRAM_FIGURES)/sram_figures.rst || status=1; \
	cat $(SRAM_FIGURES)/sram_figures.rst; exit $$status

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed design, with its spare cells
# where a build has them
ifneq ($(LP_SETTINGS),)
CHECK_DEF   := $(BUILD)/spare/$(DESIGN).def
export CHECK_DEF
else
CHECK_DEF   := $(BUILD)/place/$(DESIGN).def
endif

check-floorplan: $(CHECK_DEF)
	$(OPENROAD) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log

# The same check must fail on the planted faults, each in its own line.
check-floorplan-faults: $(CHECK_DEF)
	! CHECK_EDIT=tests/cases/floorplan_faults.tcl $(OPENROAD) -log $(LOGS)/check_floorplan_faults.log flow/check_floorplan.tcl > /dev/null
	@for check in macro_slots macro_halo channel_blockage pin_sides scan_chains; do \
	    grep -q "^FAIL $$check " $(LOGS)/check_floorplan_faults.log || { echo "fault in $$check not found"; exit 1; }; \
	done
	! CHECK_EDIT=tests/cases/floorplan_spare_faults.tcl $(OPENROAD) -log $(LOGS)/check_floorplan_spare_faults.log flow/check_floorplan.tcl > /dev/null
	@for line in "scan_chains +2 of [0-9]+ design scan flops off the chains \([^,]+, spare_c902_4\)" \
	             "spare_flops +[0-9]+ unused spare flops; spare_c903_2 D is off the spare tie nets"; do \
	    grep -Eq "^FAIL $$line" $(LOGS)/check_floorplan_spare_faults.log || { echo "fault not found: $$line"; exit 1; }; \
	done
	@echo "all planted floorplan faults found"

# Constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies on the placed layout
check-stage: $(CHECK_DEF)
	$(OPENROAD) -log $(LOGS)/check_stage.log flow/check_stage.tcl > /dev/null || { grep -E '^(PASS|FAIL)' $(LOGS)/check_stage.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_stage.log

# The same check must fail on the planted faults, each in its own line.
check-stage-faults: $(CHECK_DEF)
	! CHECK_EDIT=tests/cases/stage_faults.tcl $(OPENROAD) -log $(LOGS)/check_stage_faults.log flow/check_stage.tcl > /dev/null
	@for check in sdc_matches constrained clocked macros_legal supplies; do \
	    grep -q "^FAIL $$check " $(LOGS)/check_stage_faults.log || { echo "fault in $$check not found"; exit 1; }; \
	done
	@echo "all planted stage faults found"

# Constraints and taps against the limits, on the placed layout
early: $(CTS_TARGET:.odb=.def)
	signoff run $(CONFIG) $(SIGNOFF_DEFS) --early $(CTS_TARGET:.odb=.def) -j $(THREADS) --out $(EARLY_OUT)

# Pictures of the placed and the routed layout for the documents, named
# after the revision: doc/images/placed.png for the base and
# doc/images/final_placed.png for the final revision
IMAGES      := doc/images/$(patsubst base_,,$(REVISION)_)
PICTURES    := $(foreach name,placed routed placed_units congestion,$(IMAGES)$(name).png)

picture: $(PICTURES)

$(IMAGES)placed.png: $(BUILD)/place/$(DESIGN).def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null
	convert $@ -colors 64 PNG8:$@

$(IMAGES)routed.png: $(BUILD)/final/$(DESIGN).def flow/routed_picture.tcl
	@mkdir -p $(@D)
	PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/routed_picture.log flow/routed_picture.tcl > /dev/null
	convert $@ -colors 64 PNG8:$@

# Placement coloured by unit (with the pilot estimators and the joint loop
# in the final revision), and the global route's congestion map with the
# gcells that the route stage's router reports as congested, before and
# after its repair. The units of the nets through those gcells are found on
# the clock-tree database, where the first global route ran.
$(IMAGES)placed_units.png: $(BUILD)/place/$(DESIGN).def $(BUILD)/congestion/first_route.rpt flow/picture_units.py $(filter %.lef,$(VIEWS))
	@mkdir -p $(@D) $(BUILD)/picture
	$(PYTHON) flow/picture_units.py --def $(BUILD)/place/$(DESIGN).def \
	    --lef $(CELL_LEF) $(filter %.lef,$(VIEWS)) $(if $(FINAL_PATCH),--final) \
	    --report $(BUILD)/picture/units.rpt --out $@ > $(LOGS)/picture_units.log 2>&1 || { tail -20 $(LOGS)/picture_units.log; exit 1; }
	$(PYTHON) flow/picture_units.py --def $(BUILD)/congestion/cts.def \
	    --lef $(CELL_LEF) $(filter %.lef,$(VIEWS)) $(if $(FINAL_PATCH),--final) --congestion $(BUILD)/congestion/first_route.rpt \
	    --report $(BUILD)/picture/first_route_units.rpt --out $(BUILD)/picture/cts_units.png > $(LOGS)/picture_first_route.log 2>&1 \
	    || { tail -20 $(LOGS)/picture_first_route.log; exit 1; }
	convert $@ -colors 64 PNG8:$@

$(BUILD)/congestion/first_route.rpt: $(BUILD)/cts/$(DESIGN).odb flow/first_route.tcl
	@mkdir -p $(@D)
	$(PNR) -log $(LOGS)/first_route.log flow/first_route.tcl > /dev/null

$(IMAGES)congestion.png: $(BUILD)/place/$(DESIGN).def $(BUILD)/final/$(DESIGN).def $(BUILD)/congestion/first_route.rpt \
                         flow/congestion_map.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(LOGS)/congestion_map.log flow/congestion_map.tcl > /dev/null
	convert $@ -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS passes options to the command, such as --record for a
# configuration's first run.
SIGNOFF_ARGS ?=

# Every revision in order, the base first. Each runs even when one before it
# fails, and the target fails if any does.
signoff:
	@status=0; \
	for revision in $(REVISIONS); do \
	    $(MAKE) REVISION=$$revision signoff-revision || status=1; \
	done; \
	exit $$status

$(addprefix signoff-,$(REVISIONS)): signoff-%:
	$(MAKE) REVISION=$* signoff-revision

# The whole sign-off run on the routed layout, then the project's own checks
# of what the command does not measure, each beside its planted fault. Every
# check runs; the target fails if the command or any check failed.
OWN_CHECKS := check-floorplan check-floorplan-faults check-stage check-stage-faults \
              check-cycle-bounds check-cycle-bounds-faults check-xcheck check-xcheck-faults \
              check-scan-shift check-scan-shift-faults check-clocks check-clocks-faults \
              check-reader-backlog check-reader-backlog-faults $(ECO2_CHECKS)

# The low-power build's own checks, each beside its planted fault: those of
# its function, its spare list, port-fed gate enables and clock leaves
ifeq ($(REVISION),final_lp)
OWN_CHECKS += $(LP_FUNCTION_CHECKS) check-spare-list check-spare-list-faults \
              check-port-enables check-port-enables-faults check-clock-leaves check-clock-leaves-faults
endif

# The final revision's pins and outline are compared with the base's routed
# layout, which is brought up to date first.
ifneq ($(filter $(REVISION),final final_lp final_lp_ref),)
FROZEN_START := build/$(DESIGN)/final/$(DESIGN).def

$(FROZEN_START): FORCE
	$(MAKE) REVISION=base route
endif

signoff-revision: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/timing/summary.rpt $(FROZEN_START)

signoff-revision:
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.rc
	$(MAKE) -k $(OWN_CHECKS); echo $$? > $(BUILD)/own_checks.rc
	@test "$$(cat $(BUILD)/signoff.rc)" = 0 || { echo "sign-off command failed"; exit 1; }
	@test "$$(cat $(BUILD)/own_checks.rc)" = 0 || { echo "an own check failed"; exit 1; }

own-checks: $(OWN_CHECKS)

function-checks: $(call revision_checks,$(REVISION))

# ----------------------------------------------------------------------------
# Equivalence and the project's own checks
# ----------------------------------------------------------------------------

include tools/equiv.mk
include tests/tests.mk
include tools/gate_proof.mk

# The simulations read the revision's patched RTL
check-cycle-bounds check-cycle-bounds-faults check-xcheck check-xcheck-faults: $(RTL)
check-quarter-steps check-quarter-steps-faults: $(SOURCES)

# ----------------------------------------------------------------------------
# Low-power build
# ----------------------------------------------------------------------------

# The stages and checks of the earlier ECO, spare and metal-only builds
# (flow/eco.mk, flow/spare.mk, flow/eco2.mk, tools/cone.mk) run at release
# 1.3 (tag v1.3) and are not part of this build.
-include flow/lp.mk

clean:
	rm -rf $(BUILD)

FORCE:

