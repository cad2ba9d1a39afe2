# ============================================================================
# eco.mk  Functional ECO 1 on the routed layouts of both revisions
# ============================================================================

# REVISION=base_eco1 and final_eco1 start from the routed database of the
# base and the final revision, which their own rules rebuild from the
# released RTL. The difference between the released and the patched RTL is
# synthesized on its own, its registers are checked against the synthesis of
# the patched RTL, and flow/eco.tcl joins it to the routed database.
ifneq ($(filter $(REVISION),base_eco1 final_eco1),)

ECO_NAME        := eco1
ECO_MAP         := $(if $(filter final_eco1,$(REVISION)),eco/xpic_final_eco1_map.tcl,eco/xpic_eco1_map.tcl)
ECO_DIFFERENCE  := eco/xpic_eco1_difference.sv
ECO_SDC         := eco/xpic_eco1_difference.sdc
ECO_TOP         := xpic_eco1_difference
ECO_DIR         := $(BUILD)/eco
START_REVISION  := $(patsubst %_eco1,%,$(REVISION))
START_BUILD     := $(if $(filter base,$(START_REVISION)),build/$(DESIGN),build/$(DESIGN)_$(START_REVISION))
ECO_START       := $(START_BUILD)/final/$(DESIGN).odb
FROZEN_START    := $(START_BUILD)/final/$(DESIGN).def

.PHONY: eco eco-start eco-picture check-eco-registers-faults

eco: $(BUILD)/final/$(DESIGN).def

# The start layout is brought up to date by its own revision's rules.
eco-start:
	$(MAKE) REVISION=$(START_REVISION) route

$(FROZEN_START) $(ECO_START) $(START_BUILD)/final/$(DESIGN).v: eco-start

# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------

$(ECO_DIR)/difference/inputs.stamp: FORCE $(VIEWS)
	$(call stamp,$(ECO_DIFFERENCE) $(ECO_SDC) rtl/xpic_clock_gate.sv $(SETTINGS) $(SYNTH_SCRIPT) $(VIEWS))

$(ECO_DIR)/difference/difference.v: $(ECO_DIR)/difference/inputs.stamp
	@rm -rf $(ECO_DIR)/difference/rtl && mkdir -p $(ECO_DIR)/difference/rtl $(LOGS)
	cp $(ECO_DIFFERENCE) rtl/xpic_clock_gate.sv $(ECO_DIR)/difference/rtl/
	$(SYNTH) $(SYNTH_SCRIPT) synth_netlist=$@ design=$(ECO_TOP) rtl_dir=$(ECO_DIR)/difference/rtl \
	    sdc_func=$(ECO_SDC) > $(LOGS)/eco_difference.log 2>&1 || { tail -20 $(LOGS)/eco_difference.log; exit 1; }

$(ECO_DIR)/cells.tcl: $(ECO_DIR)/difference/difference.v flow/netlist_cells.py
	python3 flow/netlist_cells.py $< $@

# Every register that the patched RTL adds comes from the difference, on the
# clock that the patched synthesis gives it.
$(ECO_DIR)/names.tcl: $(ECO_DIR)/difference/difference.v $(BUILD)/synth/$(DESIGN).v $(ECO_MAP) flow/eco_registers.py \
                      $(START_BUILD)/final/$(DESIGN).v
	python3 flow/eco_registers.py $(START_BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v $< $(ECO_MAP) $@

# The same check must stop when the map joins the flush copies to another
# gate's clock.
ECO_CLOCK_CASE  := tests/cases/eco_wrong_clock_map.tcl

check-eco-registers-faults: $(ECO_DIR)/difference/difference.v $(BUILD)/synth/$(DESIGN).v $(START_BUILD)/final/$(DESIGN).v
	! ECO_MAP_UNDER_TEST=$(ECO_MAP) python3 flow/eco_registers.py $(START_BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v \
	    $< $(ECO_CLOCK_CASE) $(ECO_DIR)/names_fault.tcl > $(ECO_DIR)/names_fault.txt 2>&1
	@grep -q "start_gain_h\[0\].* is clocked by u_deskew.u_gate_flush.u_cell in the patched synthesis, the ECO gives it u_regs.u_gate_ref_tap.u_cell" \
	    $(ECO_DIR)/names_fault.txt || { cat $(ECO_DIR)/names_fault.txt; echo "wrong clock not found"; exit 1; }
	@echo "planted clock fault found"

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(ECO_DIR)/inputs.stamp: FORCE $(ECO_DIR)/cells.tcl $(ECO_DIR)/names.tcl $(ECO_START)
	$(call stamp,flow/eco.tcl flow/corners.tcl $(SETTINGS) $(PNR_OPTIONS) $(SDC) $(VIEWS) $(ECO_MAP) \
	    $(ECO_DIR)/cells.tcl $(ECO_DIR)/names.tcl $(ECO_START))

$(BUILD)/final/$(DESIGN).def: $(ECO_DIR)/inputs.stamp
	@mkdir -p $(LOGS)
	XPIC_ECO_START=$(ECO_START) XPIC_ECO_NAME=$(ECO_NAME) XPIC_ECO_MAP=$(ECO_MAP) \
	    $(PNR) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null || { grep -E "Error|eco:" $(LOGS)/eco.log; exit 1; }
	@cat $(ECO_DIR)/summary.rpt

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).def

# Sign-off of the ECO build: its layout, views, timing and start
signoff-revision: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/timing/summary.rpt $(FROZEN_START)

# Placement picture with the new cells marked
ECO_PICTURE     := doc/images/$(REVISION)_placed.png

eco-picture: $(BUILD)/final/$(DESIGN).def $(FROZEN_START) flow/eco_picture.py
	@mkdir -p $(LOGS)
	$(PYTHON) flow/eco_picture.py --start $(FROZEN_START) --def $(BUILD)/final/$(DESIGN).def \
	    --lef $(CELL_LEF) $(filter %.lef,$(VIEWS)) --prefix $(ECO_NAME)_ --width 1200 --out $(ECO_PICTURE)

endif
