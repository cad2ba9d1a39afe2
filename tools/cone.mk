# ============================================================================
# cone.mk  Proof of one register's cone against the RTL
# ============================================================================

.PHONY: check-cone check-cone-faults

# The register whose cone is proved on the routed netlist, after the RTL's
# names. Sign-off's equivalence item leaves it undecided on the final
# revision with ECO 1 (run eco1_equiv_3 to _7).
CONE_REGISTER  := u_branch_v.product_i[0]
CONE_NETLIST   ?= $(BUILD)/final/$(DESIGN).v
CONE_DIR       := $(BUILD)/cone
CONE_FAULT     := tests/cases/cone_swapped_cell.py
CONE_THREADS   := 4

# Wall budget of each run in seconds, about four times the longest proof at
# four threads (233 s, run cone_proof_1)
CONE_BUDGET    := 900

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call cone_inputs,NETLIST,NAME) writes gatesyn's word-level reference of
# the RTL, cuts both designs to the register's cone in inputs/ of the run
# folder NAME, and writes its job. Every run has its own folder, so that the
# proof and the fault run can go side by side.
cone_inputs = rm -rf $(CONE_DIR)/$(2) && mkdir -p $(CONE_DIR)/$(2)/inputs && \
              $(SYNTH) ref --top $(DESIGN) --threads $(CONE_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
                  --findings $(CONE_DIR)/$(2)/reference.findings -o $(CONE_DIR)/$(2)/reference.v $(RTL) \
                  > $(CONE_DIR)/$(2)/reference.out 2>&1 \
              || { tail -20 $(CONE_DIR)/$(2)/reference.out; exit 1; }; \
              python3 tests/cone/extract_cone.py --netlist $(1) --liberty $(EQUIV_CELL_LIB) \
                  --reference $(CONE_DIR)/$(2)/reference.v --register '$(CONE_REGISTER)' \
                  --out $(CONE_DIR)/$(2)/inputs || exit 1; \
              sed -e 's|@LIBERTY@|$(realpath $(EQUIV_CELL_LIB))|' \
                  -e 's|@NAME@|$(2)|' \
                  -e 's|@THREADS@|$(CONE_THREADS)|' \
                  -e 's|@BUDGET@|$(CONE_BUDGET)|' \
                  tools/cone.yaml.in > $(CONE_DIR)/$(2)/$(2).yaml

# $(call cone_run,NAME) runs eqcheck in the real path of the run folder,
# prints its wall time and leaves its exit code in the shell variable
# status: 0 equivalent, 1 not, anything else no verdict.
cone_run = start=$$(date +%s); status=0; \
           ( cd "$$(readlink -f $(CONE_DIR)/$(1))" && eqcheck --config $(1).yaml > $(1).out 2>&1 ) || status=$$?; \
           echo "$(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Routed netlist against the RTL
# ----------------------------------------------------------------------------

check-cone: $(CONE_NETLIST) $(RTL) $(VIEWS)
	@$(call cone_inputs,$(CONE_NETLIST),proof)
	@$(call cone_run,proof); \
	grep -E 'Verdict|diagnosis' $(CONE_DIR)/proof/proof.out || tail -20 $(CONE_DIR)/proof/proof.out; \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL cone of $(CONE_REGISTER) in $(CONE_NETLIST), see $(CONE_DIR)/proof/proof.log"; exit 1; \
	fi; \
	echo "PASS cone of $(CONE_REGISTER) in $(CONE_NETLIST)"

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# One cell of the cone swapped in a copy of the netlist. The target passes
# only when eqcheck proves a difference (exit 1); no answer (exit 2) is not a
# rejection.
check-cone-faults: $(CONE_NETLIST) $(RTL) $(VIEWS)
	@mkdir -p $(CONE_DIR)
	python3 $(CONE_FAULT) $(CONE_NETLIST) $(EQUIV_CELL_LIB) $(CONE_DIR)/fault_netlist/$(DESIGN).v
	@$(call cone_inputs,$(CONE_DIR)/fault_netlist/$(DESIGN).v,fault)
	@$(call cone_run,fault); \
	grep -E 'Found difference|suspect|Verdict' $(CONE_DIR)/fault/fault.out || tail -20 $(CONE_DIR)/fault/fault.out; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL the fault of $(CONE_FAULT) was not rejected (exit $$status)"; exit 1; \
	fi; \
	echo "fault of $(CONE_FAULT) rejected"
