# ============================================================================
# lp_downsize.mk  Downsizing stage of the low-power build and its report
# ============================================================================

# The stage follows routing in the low-power build alone. It reads the
# routed database, its DEF and the parasitics that a partial sign-off run
# (--only timing) extracted from that DEF, and writes the downsized layout
# into DOWNSIZE_DIR. The check reads a DEF with the parasitics of a partial
# sign-off run on it. Each path may be given on make's command line.
DOWNSIZE_DIR         ?= $(BUILD)/downsize
DOWNSIZE_START       ?= $(BUILD)/final/$(DESIGN).odb
DOWNSIZE_START_DEF   ?= $(BUILD)/final/$(DESIGN).def
DOWNSIZE_PARASITICS  ?= build/signoff/$(notdir $(BUILD))_routed/parasitics
DOWNSIZE_ACTIVITY    ?=
DOWNSIZE_CHECK_DEF   ?= $(DOWNSIZE_DIR)/$(DESIGN).def
DOWNSIZE_CHECK_PARASITICS ?= build/signoff/$(notdir $(BUILD))_downsized/parasitics
DOWNSIZE_CASE        := tests/cases/downsize_overloaded_driver.tcl

DOWNSIZE_SCRIPTS     := flow/lp_downsize_common.tcl flow/lp_downsize_recover.tcl flow/lp_downsize_bound.tcl \
                        flow/lp_downsize.tcl lp/downsize.tcl flow/corners.tcl
DOWNSIZE_ENV          = XPIC_THREADS=$(THREADS) XPIC_DOWNSIZE_DIR=$(DOWNSIZE_DIR) \
                        XPIC_DOWNSIZE_PARASITICS=$(DOWNSIZE_PARASITICS)

.PHONY: downsize check-downsized check-downsized-faults

downsize: $(DOWNSIZE_DIR)/$(DESIGN).def

$(DOWNSIZE_DIR)/inputs.stamp: FORCE
	$(call stamp,$(DOWNSIZE_SCRIPTS) $(SETTINGS) $(SDC) $(VIEWS) $(DOWNSIZE_OPTIONS) $(DOWNSIZE_START) $(DOWNSIZE_START_DEF) \
	    $(foreach corner,$(filter ss_% ff_%,$(CORNERS)),$(DOWNSIZE_PARASITICS)/$(corner).spef) $(DOWNSIZE_ACTIVITY))

# Power recovery and the bounds are timed by OpenROAD's own timer, which
# reads the sign-off's worst path to the picosecond; the sizes are then
# made on the routed database by the flow's layout tool.
$(DOWNSIZE_DIR)/sizes.txt: $(DOWNSIZE_DIR)/inputs.stamp
	@mkdir -p $(LOGS)
	$(DOWNSIZE_ENV) XPIC_DOWNSIZE_DEF=$(DOWNSIZE_START_DEF) \
	    $(OPENROAD) -log $(LOGS)/downsize_recover.log flow/lp_downsize_recover.tcl > /dev/null \
	    || { grep -E "Error|downsize:" $(LOGS)/downsize_recover.log; exit 1; }
	$(DOWNSIZE_ENV) XPIC_DOWNSIZE_DEF=$(DOWNSIZE_START_DEF) XPIC_DOWNSIZE_ACTIVITY=$(DOWNSIZE_ACTIVITY) \
	    $(OPENROAD) -log $(LOGS)/downsize_bound.log flow/lp_downsize_bound.tcl > /dev/null \
	    || { grep -E "Error|downsize:" $(LOGS)/downsize_bound.log; exit 1; }

# Each downsized driver is timed again on its routed wires and keeps its old
# size where it leaves less than the guards; downsized.txt lists the rest.
$(DOWNSIZE_DIR)/$(DESIGN).def: $(DOWNSIZE_DIR)/sizes.txt
	$(DOWNSIZE_ENV) XPIC_DOWNSIZE_START=$(DOWNSIZE_START) DOWNSIZE_OPTIONS=$(DOWNSIZE_OPTIONS) \
	    $(PNR) -log $(LOGS)/downsize.log flow/lp_downsize.tcl > /dev/null \
	    || { grep -E "Error|downsize:" $(LOGS)/downsize.log; exit 1; }
	@cat $(DOWNSIZE_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Every downsized driver with its load, slew and slack against the bounds of
# lp/downsize.tcl; the target fails when one breaks a bound, and the fault
# target must see it fail on a size-1 buffer planted on the heaviest net.
DOWNSIZE_REPORT_ENV   = XPIC_THREADS=$(THREADS) XPIC_DOWNSIZE_DEF=$(DOWNSIZE_CHECK_DEF) \
                        XPIC_DOWNSIZE_PARASITICS=$(DOWNSIZE_CHECK_PARASITICS) \
                        XPIC_DOWNSIZE_SIZES=$(DOWNSIZE_DIR)/downsized.txt

check-downsized:
	@mkdir -p $(LOGS)
	@$(DOWNSIZE_REPORT_ENV) XPIC_DOWNSIZE_REPORT=$(DOWNSIZE_DIR)/downsized.rpt \
	    $(OPENROAD) -log $(LOGS)/downsize_report.log flow/lp_downsize_report.tcl > /dev/null \
	    || { grep -E "Error" $(LOGS)/downsize_report.log; echo "FAIL downsized drivers, see $(DOWNSIZE_DIR)/downsized.rpt"; exit 1; }
	@sed -n "/^drivers/,/^area_saved/p" $(DOWNSIZE_DIR)/downsized.rpt
	@echo "PASS downsized drivers"

check-downsized-faults:
	@mkdir -p $(LOGS)
	@! $(DOWNSIZE_REPORT_ENV) XPIC_DOWNSIZE_REPORT=$(DOWNSIZE_DIR)/downsized_fault.rpt XPIC_DOWNSIZE_CASE=$(DOWNSIZE_CASE) \
	    $(OPENROAD) -log $(LOGS)/downsize_fault.log flow/lp_downsize_report.tcl > /dev/null
	@planted=$$(sed -n 's/^planted: \([^ ]*\) .*/\1/p' $(LOGS)/downsize_fault.log); \
	test -n "$$planted" || { echo "FAIL no fault was planted, see $(LOGS)/downsize_fault.log"; exit 1; }; \
	grep -F "$$planted" $(DOWNSIZE_DIR)/downsized_fault.rpt | grep -q "BREAKS load" \
	    || { echo "FAIL the planted driver $$planted was not found over its load bound"; exit 1; }; \
	echo "planted overloaded driver $$planted found"
