# ============================================================================
# spare.mk  Spare cells in the routed layouts of both ECO 1 builds
# ============================================================================

# REVISION=base_spare and final_spare start from the routed database of
# base_eco1 and final_eco1 and keep their RTL and bench. The spare list of
# each is generated once from the start layout and ECO 1's cells and is
# committed, so that the build's goals can be taken from it before the stage
# runs. flow/spare.tcl places the list's cells in free sites and routes their
# tie nets.
ifneq ($(filter $(REVISION),base_spare final_spare),)

SPARE_LIST      := eco/$(REVISION)_list.csv
SPARE_DIR       := $(BUILD)/spare
START_BUILD     := build/$(DESIGN)_$(patsubst base_%,%,$(START_REVISION))
SPARE_START     := $(START_BUILD)/final/$(DESIGN).odb
FROZEN_START    := $(START_BUILD)/final/$(DESIGN).def

.PHONY: spare spare-list spare-replay spare-picture

spare: $(BUILD)/final/$(DESIGN).def

# A missing start layout is made by its own revision's rules; a present one
# is taken as it is, and its content enters the stage's stamp.
$(SPARE_START) $(FROZEN_START):
	$(MAKE) REVISION=$(START_REVISION) eco

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

# The mix comes from ECO 1's cells in both revisions, so the list needs all
# four release 1.1 layouts and the synthesized difference.
ECO1_DIFFERENCE := $(START_BUILD)/eco/difference/difference.v
ECO1_NETLISTS   := build/$(DESIGN)/final/$(DESIGN).v build/$(DESIGN)_eco1/final/$(DESIGN).v \
                   build/$(DESIGN)_final/final/$(DESIGN).v build/$(DESIGN)_final_eco1/final/$(DESIGN).v

$(ECO1_DIFFERENCE):
	$(MAKE) REVISION=$(START_REVISION) $@

spare-list: $(ECO1_DIFFERENCE) $(ECO1_NETLISTS) $(FROZEN_START) flow/spare_list.py flow/spare_kinds.py
	python3 flow/spare_list.py --difference $(ECO1_DIFFERENCE) \
	    --eco $(word 1,$(ECO1_NETLISTS)) $(word 2,$(ECO1_NETLISTS)) \
	    --eco $(word 3,$(ECO1_NETLISTS)) $(word 4,$(ECO1_NETLISTS)) \
	    --def $(FROZEN_START) $(if $(FINAL_PATCH),--final) --out $(SPARE_LIST)

# ----------------------------------------------------------------------------
# Spares on the routed database
# ----------------------------------------------------------------------------

$(SPARE_DIR)/inputs.stamp: FORCE $(SPARE_START) $(VIEWS)
	$(call stamp,flow/spare.tcl flow/corners.tcl $(SETTINGS) $(PNR_OPTIONS) $(VIEWS) $(SPARE_LIST) $(SPARE_START))

$(BUILD)/final/$(DESIGN).def: $(SPARE_DIR)/inputs.stamp
	@mkdir -p $(LOGS)
	XPIC_SPARE_START=$(SPARE_START) XPIC_SPARE_LIST=$(SPARE_LIST) \
	    $(PNR) -log $(LOGS)/spare.log flow/spare.tcl > /dev/null || { grep -E "Error|ERROR" $(LOGS)/spare.log; exit 1; }
	@cat $(SPARE_DIR)/summary.rpt

$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).def

# Sign-off of the spare build: its sources, layout, views, timing and start.
# The bench, coverage and the rtl check read the patched sources, which the
# spare stage itself does not need.
signoff-revision: $(SOURCES) $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/timing/summary.rpt $(FROZEN_START)

# ----------------------------------------------------------------------------
# Replay of ECO 1 and picture
# ----------------------------------------------------------------------------

# ECO 1's added cells in this revision, each matched to a placed spare of
# its kind within each distance
ECO1_START      := $(if $(FINAL_PATCH),build/$(DESIGN)_final,build/$(DESIGN))/final/$(DESIGN).def
SPARE_REPLAY    := $(SPARE_DIR)/replay.rst

spare-replay: $(BUILD)/final/$(DESIGN).def $(FROZEN_START) $(ECO1_START) flow/spare_replay.py flow/spare_kinds.py
	python3 flow/spare_replay.py --start $(ECO1_START) --eco $(FROZEN_START) --spare $(BUILD)/final/$(DESIGN).def \
	    --distances 50 100 200 --out $(SPARE_REPLAY)
	@cat $(SPARE_REPLAY)

SPARE_PICTURE   := doc/images/$(REVISION)_placed.png

spare-picture: $(BUILD)/final/$(DESIGN).def $(FROZEN_START) flow/spare_picture.py
	$(PYTHON) flow/spare_picture.py --start $(FROZEN_START) --def $(BUILD)/final/$(DESIGN).def \
	    --lef $(CELL_LEF) $(filter %.lef,$(VIEWS)) --width 1200 --out $(SPARE_PICTURE)

endif
