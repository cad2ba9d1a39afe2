# ============================================================================
# tools.mk  Commands and common options of the flow's tools
# ============================================================================

THREADS        := 8

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell gatesyn --version 2>&1)

# ----------------------------------------------------------------------------
# Place and route: laypnr, on OpenROAD's commands
# ----------------------------------------------------------------------------

# laypnr's own options for the layout stages, beyond OpenROAD's, stand in
# pnr_options.tcl; the stages read the file that PNR_OPTIONS names.
PNR_OPTIONS    := tools/pnr_options.tcl

# laypnr's own options for the low-power build (its tree and the workload's
# power test), which lp/settings.tcl reads from the file that PNR_LP_OPTIONS
# names
PNR_LP_OPTIONS := tools/lp_pnr_options.tcl
PNR            := PNR_OPTIONS=$(PNR_OPTIONS) laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION    := $(shell laypnr --version 2>&1)

# laypnr's own options for the low-power build's downsizing stage
DOWNSIZE_OPTIONS := tools/downsize_options.tcl

# Hand-off views: sessions that read the routed database and write views
# only, each held to four threads
VIEW_THREADS   := 4
PNR_HANDOFF    := PNR_OPTIONS=$(PNR_OPTIONS) laypnr -exit -no_init -no_splash -threads $(VIEW_THREADS)

# ----------------------------------------------------------------------------
# Simulator: poppy
# ----------------------------------------------------------------------------

SIM            := poppy sim
SIM_VERSION    := $(shell poppy --version 2>&1)

# ----------------------------------------------------------------------------
# Equivalence: eqcheck
# ----------------------------------------------------------------------------

EQUIV          := eqcheck
EQUIV_VERSION  := $(shell eqcheck --version 2>&1)

TOOL_VERSIONS  := $(SYNTH_VERSION) $(PNR_VERSION)
