# ============================================================================
# sim.mk  Simulator command lines of the project's own checks
# ============================================================================

# Included by tests/tests.mk; $(SIM) comes from tools.mk.

SIM_THREADS    := 3

# Files without a time unit of their own take the benches' unit
SIM_OPTIONS    := --threads $(SIM_THREADS) --timescale 1ns/1ps

# Netlists run on the kit's functional cell models, without specify paths
SIM_NETLIST    := -nospecify

# Include folders of a bench's sources
sim_include     = $(addprefix +incdir+,$(1))

# Random two-state start of every register and memory in one module
sim_start       = --two-state=random:$(1) --two-state-module $(2)

# $(call sim_run,TOP,SEED,DEFINES,FILES,OPTIONS,PLUSARGS)
sim_run         = $(SIM) $(SIM_OPTIONS) $(5) $(addprefix +define+,$(3)) --top $(1) --seed $(2) $(4) $(6)
