# ============================================================================
# eco2.mk  Metal-only ECO 2 on the spare builds' routed layouts
# ============================================================================

# REVISION=base_eco2 and final_eco2 start from the routed database of the
# spare build named in START_REVISION. The difference between the ECO 1 and
# the ECO 2 patched RTL is synthesized on its own from the masters of the
# start layout's unused spares alone, its registers are checked against the
# synthesis of the patched RTL, and flow/eco2.tcl joins it to the spare
# cells by metal.
ifneq ($(filter $(REVISION),base_eco2 final_eco2),)

ECO_NAME        := eco2
ECO_MAP         := $(if $(filter final_eco2,$(REVISION)),eco/xpic_final_eco2_map.tcl,eco/xpic_eco2_map.tcl)
ECO_TOP         := $(if $(filter final_eco2,$(REVISION)),xpic_final_eco2_difference,xpic_eco2_difference)
ECO_DIFFERENCE  := eco/$(ECO_TOP).sv
ECO_SDC         := eco/xpic_eco2_difference.sdc
ECO_DIR         := $(BUILD)/eco
START_BUILD     := build/$(DESIGN)_$(patsubst base_%,%,$(START_REVISION))
ECO_START       := $(START_BUILD)/final/$(DESIGN).odb
FROZEN_START    := $(START_BUILD)/final/$(DESIGN).def

.PHONY: eco eco-picture check-eco-registers-faults

eco: $(BUILD)/final/$(DESIGN).def

# A missing spare build is made by its own revision's rules; a present one
# is taken as it is, and its content enters the stage's stamp.
$(ECO_START) $(FROZEN_START) $(START_BUILD)/final/$(DESIGN).v:
	$(MAKE) REVISION=$(START_REVISION) spare

# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------

# Every master of the kit but those of the spares is kept out.
SPARE_LIB       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The spare build's content, which the files below are taken from
$(ECO_DIR)/start.stamp: FORCE $(FROZEN_START) $(START_BUILD)/final/$(DESIGN).v
	$(call stamp,$(FROZEN_START) $(START_BUILD)/final/$(DESIGN).v)

# Masters that the spares hold too few of near the change's paths are kept
# out as well: and2_1 and inv_1 stand one or two to a cluster on both spare
# builds, so cells of those masters landed 400 to 760 um from the logic they
# join. The XOR gates and multiplexers go only to the step into phi[23:22],
# whose cells the difference gives by hand, since the phase loops' clusters
# hold two XOR gates and two multiplexers a branch. Synthesis then takes
# nand2, nand2b, the AOI and OAI gates and inv_2, of which most clusters hold
# several.
ECO_KEEP_OUT    := sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__xor2_1 \
                   sky130_fd_sc_hd__xnor2_1 sky130_fd_sc_hd__mux2_1

$(ECO_DIR)/difference/keep_out.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_KEEP_OUT)' > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/difference/dont_use.txt: $(ECO_DIR)/start.stamp flow/spare_dont_use.py $(ECO_DIR)/difference/keep_out.txt
	@mkdir -p $(@D)
	python3 flow/spare_dont_use.py $(FROZEN_START) $(SPARE_LIB) > $@.new
	cat $(ECO_DIR)/difference/keep_out.txt >> $@.new
	tr '\n' ' ' < $@.new > $@ && rm $@.new

$(ECO_DIR)/difference/inputs.stamp: FORCE $(VIEWS) $(ECO_DIR)/difference/dont_use.txt
	$(call stamp,$(ECO_DIFFERENCE) $(ECO_SDC) rtl/xpic_clock_gate.sv $(SETTINGS) $(SYNTH_SCRIPT) $(VIEWS) flow/spare_dont_use.py \
	    $(ECO_DIR)/difference/dont_use.txt)

# A master that the difference takes more often than the spares hold is
# left out too, and the difference is synthesized again, up to four times.
$(ECO_DIR)/difference/difference.v: $(ECO_DIR)/difference/inputs.stamp
	@rm -rf $(ECO_DIR)/difference/rtl && mkdir -p $(ECO_DIR)/difference/rtl $(LOGS)
	cp $(ECO_DIFFERENCE) rtl/xpic_clock_gate.sv $(ECO_DIR)/difference/rtl/
	cp $(ECO_DIR)/difference/dont_use.txt $(ECO_DIR)/difference/dont_use_round.txt
	@for round in 1 2 3 4; do \
	    $(SYNTH) $(SYNTH_SCRIPT) synth_netlist=$@ design=$(ECO_TOP) rtl_dir=$(ECO_DIR)/difference/rtl \
	        sdc_func=$(ECO_SDC) dont_use_synthesis="$$(cat $(ECO_DIR)/difference/dont_use_round.txt)" \
	        > $(LOGS)/eco_difference.log 2>&1 || { tail -20 $(LOGS)/eco_difference.log; rm -f $@; exit 1; }; \
	    python3 flow/spare_dont_use.py $(FROZEN_START) $(SPARE_LIB) --difference $@ $(ECO_DIR)/difference/dont_use_round.txt \
	        > $(ECO_DIR)/difference/dont_use_next.txt && { echo "difference fits the spares in round $$round"; exit 0; }; \
	    mv $(ECO_DIR)/difference/dont_use_next.txt $(ECO_DIR)/difference/dont_use_round.txt; \
	done; \
	rm -f $@; echo "difference does not fit the spares"; exit 1

$(ECO_DIR)/cells.tcl: $(ECO_DIR)/difference/difference.v flow/netlist_cells.py
	python3 flow/netlist_cells.py $< $@

# Every register that the patched RTL adds comes from the difference, on the
# clock that the patched synthesis gives it.
$(ECO_DIR)/names.tcl: $(ECO_DIR)/difference/difference.v $(BUILD)/synth/$(DESIGN).v $(ECO_MAP) flow/eco_registers.py \
                      $(ECO_DIR)/start.stamp
	python3 flow/eco_registers.py $(START_BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v $< $(ECO_MAP) $@

# Nets that the difference reads or takes over are found in the spare build
# by their function, since they carry the names that synthesis gave them.
$(ECO_DIR)/functions.tcl: $(ECO_DIR)/start.stamp $(ECO_MAP) eco/xpic_eco2_map.tcl flow/function_nets.py
	python3 flow/function_nets.py $(START_BUILD)/final/$(DESIGN).v $(SPARE_LIB) $(ECO_MAP) $@

# The same check must stop when the map gives the pending counts a gated
# clock.
ECO_CLOCK_CASE  := tests/cases/eco2_wrong_clock_map.tcl

check-eco-registers-faults: $(ECO_DIR)/difference/difference.v $(BUILD)/synth/$(DESIGN).v $(ECO_DIR)/start.stamp
	! ECO_MAP_UNDER_TEST=$(ECO_MAP) python3 flow/eco_registers.py $(START_BUILD)/final/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v \
	    $< $(ECO_CLOCK_CASE) $(ECO_DIR)/names_fault.tcl > $(ECO_DIR)/names_fault.txt 2>&1
	@grep -q "u_phase_h.quarter_pending\[0\].* is clocked by the clock tree in the patched synthesis, the ECO gives it u_phase_h.u_state_gate.u_cell" \
	    $(ECO_DIR)/names_fault.txt || { cat $(ECO_DIR)/names_fault.txt; echo "wrong clock not found"; exit 1; }
	@echo "planted clock fault found"

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(ECO_DIR)/inputs.stamp: FORCE $(ECO_DIR)/cells.tcl $(ECO_DIR)/names.tcl $(ECO_DIR)/functions.tcl $(ECO_START)
	$(call stamp,flow/eco2.tcl flow/corners.tcl $(SETTINGS) $(PNR_OPTIONS) $(SDC) $(VIEWS) $(ECO_MAP) \
	    $(ECO_DIR)/cells.tcl $(ECO_DIR)/names.tcl $(ECO_DIR)/functions.tcl $(ECO_START))

$(BUILD)/final/$(DESIGN).def: $(ECO_DIR)/inputs.stamp
	@mkdir -p $(LOGS)
	XPIC_ECO_START=$(ECO_START) XPIC_ECO_NAME=$(ECO_NAME) XPIC_ECO_MAP=$(ECO_MAP) \
	    $(PNR) -log $(LOGS)/eco.log flow/eco2.tcl > /dev/null || { grep -E "Error|eco:" $(LOGS)/eco.log; exit 1; }
	@cat $(ECO_DIR)/summary.rpt

$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).def

# Sign-off of the ECO build: its layout, views, timing and start
signoff-revision: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/timing/summary.rpt $(FROZEN_START)

# Placement picture with the used spares marked
ECO_PICTURE     := doc/images/$(REVISION)_placed.png

eco-picture: $(BUILD)/final/$(DESIGN).def flow/eco2_picture.py
	@mkdir -p $(LOGS) $(dir $(ECO_PICTURE))
	$(PYTHON) flow/eco2_picture.py --def $(BUILD)/final/$(DESIGN).def --used $(ECO_DIR)/spares_used.txt \
	    --lef $(CELL_LEF) $(filter %.lef,$(VIEWS)) --width 1200 --out $(ECO_PICTURE)
	convert $(ECO_PICTURE) -colors 64 PNG8:$(ECO_PICTURE)

# ----------------------------------------------------------------------------
# Released loads
# ----------------------------------------------------------------------------

# Load and slew of every released net on the start database and on the ECO
# build, from the same list of rerouted nets
LOADS_DIR       := $(ECO_DIR)/loads

.PHONY: eco-loads

eco-loads: $(ECO_DIR)/released_loads.rpt

$(LOADS_DIR)/inputs.stamp: FORCE $(BUILD)/final/$(DESIGN).def $(ECO_START)
	$(call stamp,flow/eco2_loads.tcl flow/eco2_loads.py flow/corners.tcl $(SETTINGS) $(SDC) $(VIEWS) \
	    $(BUILD)/final/$(DESIGN).odb $(ECO_DIR)/nets_rerouted.txt $(ECO_START))

$(ECO_DIR)/released_loads.rpt: $(LOADS_DIR)/inputs.stamp
	XPIC_LOADS_DB=$(ECO_START) XPIC_LOADS_NETS=$(ECO_DIR)/nets_rerouted.txt XPIC_LOADS_OUT=$(LOADS_DIR)/before.txt \
	    $(PNR_HANDOFF) -log $(LOADS_DIR)/before.log flow/eco2_loads.tcl > /dev/null || { grep -E "Error|loads:" $(LOADS_DIR)/before.log; exit 1; }
	XPIC_LOADS_DB=$(BUILD)/final/$(DESIGN).odb XPIC_LOADS_NETS=$(ECO_DIR)/nets_rerouted.txt XPIC_LOADS_OUT=$(LOADS_DIR)/after.txt \
	    $(PNR_HANDOFF) -log $(LOADS_DIR)/after.log flow/eco2_loads.tcl > /dev/null || { grep -E "Error|loads:" $(LOADS_DIR)/after.log; exit 1; }
	python3 flow/eco2_loads.py $(LOADS_DIR)/before.txt $(LOADS_DIR)/after.txt $@

# ----------------------------------------------------------------------------
# Strong drivers
# ----------------------------------------------------------------------------

# Strong spare drivers by cluster, held before the change and used by it
.PHONY: eco-drivers

eco-drivers: $(BUILD)/final/$(DESIGN).def flow/eco2_drivers.py
	python3 flow/eco2_drivers.py --list eco/$(START_REVISION)_list.csv --used $(ECO_DIR)/spares_used.txt \
	    --out $(ECO_DIR)/drivers.rpt

endif
