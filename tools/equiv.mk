# ============================================================================
# equiv.mk  Equivalence of the placed netlist with the RTL
# ============================================================================

.PHONY: equiv equiv-fault

EQUIV_DIR      := $(BUILD)/equiv
EQUIV_NETLIST  := $(BUILD)/place/$(DESIGN).v
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_LIBS     := $(EQUIV_CELL_LIB) $(filter %.lib,$(VIEWS))
EQUIV_FAULT    := tests/cases/equiv_inverted_input.tcl
EQUIV_THREADS  := 4

# The scan chains drive these outputs, which the RTL ties low
EQUIV_PORTS    := scan_out

# The stages that synthesis writes guide the proof. A trial without them was
# still undecided when its budget of 30 minutes ran out.
EQUIV_HINTS    := $(BUILD)/synth/stages

# Wall budget of each run in seconds, about six times the run with the
# planted fault
EQUIV_BUDGET   := 300

$(EQUIV_NETLIST): $(BUILD)/place/$(DESIGN).def

comma          := ,
space          := $(subst ,, )

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call equiv_job,NETLIST,NAME) writes the job NAME.yaml for a netlist of
# the inputs folder. Libraries and hints are given by their real paths.
equiv_job = sed -e 's|@TOP@|$(DESIGN)|' \
                -e 's|@NETLIST@|$(1)|' \
                -e 's|@NAME@|$(2)|' \
                -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))|" \
                -e 's|@HINTS@|$(realpath $(EQUIV_HINTS))|' \
                -e 's|@THREADS@|$(EQUIV_THREADS)|' \
                -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
                tools/equiv.yaml.in > $(EQUIV_DIR)/$(2).yaml

# $(call equiv_run,NAME) runs a job in the real path of the run folder and
# gives eqcheck's exit code: 0 equivalent, 1 not, anything else no verdict.
equiv_run = ( cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config $(1).yaml > $(1).out 2>&1 )

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------

equiv: $(EQUIV_NETLIST) $(BUILD)/synth/$(DESIGN).v $(VIEWS)
	@test -d $(EQUIV_HINTS) || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH) ref --top $(DESIGN) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_PORTS)) --findings $(EQUIV_DIR)/inputs/reference.findings \
	    -o $(EQUIV_DIR)/inputs/reference.v $(RTL) > $(EQUIV_DIR)/reference.out 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.out; exit 1; }
	tclsh tools/equiv_netlist.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/netlist.v "$(EQUIV_PORTS)"
	@$(call equiv_job,netlist.v,equiv)
	@$(call equiv_run,equiv) || { \
	    grep -E 'Verdict|diagnosis' $(EQUIV_DIR)/equiv.out || tail -20 $(EQUIV_DIR)/equiv.out; \
	    echo "FAIL equivalence of $(EQUIV_NETLIST), see $(EQUIV_DIR)/equiv.log"; exit 1; }
	@grep 'Verdict' $(EQUIV_DIR)/equiv.out

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The same check on a copy with one inverted register input passes only when
# eqcheck proves a difference (exit 1). No answer (exit 2) is not a rejection.
equiv-fault: equiv
	tclsh tools/equiv_netlist.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/fault.v "$(EQUIV_PORTS)" $(EQUIV_FAULT)
	@$(call equiv_job,fault.v,fault)
	@status=0; \
	$(call equiv_run,fault) || status=$$?; \
	grep -E 'Verdict|suspect' $(EQUIV_DIR)/fault.out || tail -20 $(EQUIV_DIR)/fault.out; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL the fault of $(EQUIV_FAULT) was not rejected (exit $$status)"; exit 1; \
	fi
	@echo "fault of $(EQUIV_FAULT) rejected"

# ----------------------------------------------------------------------------
# ECO reference built like the released synthesis (trial)
# ----------------------------------------------------------------------------

# The synthesis of a patched RTL builds its operators anew, and the sign-off
# equivalence check may then leave a multiplier that the ECO did not touch
# undecided. This trial synthesizes the patched RTL with gatesyn told to build
# each operator as the start revision's run did (its choices.txt), and runs
# only sign-off's equivalence check against that netlist. It is a trial: the
# configuration's reference stays the plain synthesis of the patched RTL.
ifneq ($(START_REVISION),)
.PHONY: equiv-eco-like

LIKE_DIR   := $(BUILD)/synth_like
LIKE_START := $(if $(filter base,$(START_REVISION)),build/$(DESIGN),build/$(DESIGN)_$(START_REVISION))

$(LIKE_DIR)/$(DESIGN).v: $(BUILD)/synth/$(DESIGN).v $(LIKE_START)/synth/$(DESIGN).v
	@mkdir -p $(LOGS)
	@test -s $(LIKE_START)/synth/choices.txt || { echo "no choices file in $(LIKE_START)/synth"; exit 1; }
	$(SYNTH) $(SYNTH_SCRIPT) synth_netlist=$@ like_choices=$(LIKE_START)/synth/choices.txt \
	    > $(LOGS)/synth_like.log 2>&1 || { tail -20 $(LOGS)/synth_like.log; exit 1; }
	@grep 'FLOW-063' $(LOGS)/synth_like.log || { echo "the run did not report the operators built as the choices file tells"; exit 1; }

equiv-eco-like: $(LIKE_DIR)/$(DESIGN).v $(BUILD)/final/$(DESIGN).def
	signoff run $(CONFIG) --only equiv -D reference=$< -j $(THREADS) --out build/signoff/$(REVISION)_equiv_like
endif

# ----------------------------------------------------------------------------
# ECO netlist against the patched RTL in words (trial)
# ----------------------------------------------------------------------------

# gatesyn writes the patched RTL as read, in word-level cells beside its
# netlist's flip-flops, and eqcheck compares the ECO's routed netlist with it
# register by register. WORDS_HINTS may name a folder of synthesis stages
# (such as the start revision's) to guide the search.
ifneq ($(START_REVISION),)
.PHONY: equiv-eco-words

WORDS_DIR    := $(BUILD)/equiv_words
WORDS_BUDGET ?= 1800
WORDS_HINTS  ?=

$(BUILD)/synth_words/words.v: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(LOGS) $(dir $@)
	$(SYNTH) $(SYNTH_SCRIPT) synth_netlist=$(dir $@)$(DESIGN).v words_file=$@ \
	    > $(LOGS)/synth_words.log 2>&1 || { tail -20 $(LOGS)/synth_words.log; exit 1; }
	@test -s $@ || { echo "no word-level text written, see $(LOGS)/synth_words.log"; exit 1; }

equiv-eco-words: $(BUILD)/synth_words/words.v $(BUILD)/final/$(DESIGN).def
	@rm -rf $(WORDS_DIR)
	@mkdir -p $(WORDS_DIR)/inputs
	tclsh tools/equiv_netlist.tcl $< $(WORDS_DIR)/inputs/words.v "$(EQUIV_PORTS)"
	tclsh tools/equiv_netlist.tcl $(BUILD)/final/$(DESIGN).v $(WORDS_DIR)/inputs/netlist.v "$(EQUIV_PORTS)"
	@sed -e 's|@TOP@|$(DESIGN)|' \
	     -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))|" \
	     -e "s|@HINTS@|$(if $(WORDS_HINTS),hints: ['$(realpath $(WORDS_HINTS))'],# no hints)|" \
	     -e 's|@THREADS@|$(THREADS)|' \
	     -e 's|@BUDGET@|$(WORDS_BUDGET)|' \
	     tools/equiv_words.yaml.in > $(WORDS_DIR)/words.yaml
	@cd "$$(readlink -f $(WORDS_DIR))" && { eqcheck --config words.yaml > words.out 2>&1 || { \
	    status=$$?; grep -E 'Verdict' words.out || tail -5 words.out; \
	    echo "FAIL no proof of $(BUILD)/final/$(DESIGN).v against the patched RTL (exit $$status)"; exit 1; }; }
	@grep 'Verdict' $(WORDS_DIR)/words.out
endif
