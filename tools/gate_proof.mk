# ============================================================================
# gate_proof.mk  Module proofs of the power patch's clock gates
# ============================================================================

.PHONY: check-gate-proofs check-gate-proofs-faults

# Every module that the power patch changes is proved on its own against
# the same module of the final revision's RTL. Both sides read the clock gate and
# SRAM models of tests/gate_proof in place of the files of the same name, so
# each gate is a load enable and each macro a model in registers of the ports
# that the design uses (port 0 of the deskew macros, both ports of the
# codeword macros). The SRAM wrappers are proved through tops with the same
# ports on both sides, and only the candidate connects scan_en (GATED_SRAM).
GATE_PROOF_DIR     := $(BUILD)/gate_proof
GATE_PROOF_GOLDEN  := build/$(DESIGN)_final/src/rtl
GATE_PROOF_MODELS  := tests/gate_proof
GATE_PROOF_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
GATE_PROOF_THREADS := 3

# Memories of the SRAM models are built from registers (16,384 bits each)
GATE_PROOF_MEMORY  := 16384

# Wall budget of each run in seconds, about six times the longest proof
GATE_PROOF_BUDGET  := 900

# NAME:TOP:CLOCK:FILES, files separated by commas
GATE_PROOFS := sram_256x32:sram_256x32_proof:clk:sram_proof_top.sv,xpic_sram_256x32.sv,xpic_clock_gate.sv,sky130_sram_1kbyte_1rw1r_32x256_8.sv \
               sram_512x32:sram_512x32_proof:clk:sram_proof_top.sv,xpic_sram_512x32.sv,xpic_clock_gate.sv,sky130_sram_2kbyte_1rw1r_32x512_8.sv \
               reg_port:xpic_reg_port:clk:xpic_reg_port.sv,xpic_sync.sv,xpic_clock_gate.sv \
               llr_out:xpic_llr_out:clk:xpic_llr_out.sv,xpic_clock_gate.sv \
               packer:xpic_packer:clk:xpic_packer.sv,xpic_sram_512x32.sv,xpic_clock_gate.sv,sky130_sram_2kbyte_1rw1r_32x512_8.sv \
               deskew:xpic_deskew:clk:xpic_deskew.sv,xpic_sram_256x32.sv,xpic_clock_gate.sv,sky130_sram_1kbyte_1rw1r_32x256_8.sv

# Planted wrong enables, CASE:PROOF, each a patch of tests/cases
GATE_PROOF_CASES := sram_gate_enable_inverted:sram_256x32 sram_gate_enable_delayed:sram_512x32 \
                    sram_gate_read_enable_delayed:sram_512x32 \
                    gate_proof_rdata_enable:reg_port gate_proof_skid_enable:llr_out \
                    gate_proof_half_length_enable:packer gate_proof_late_enable:deskew

# $(call gate_proof_files,RTL_DIR,FILES) in the shell: each file from the
# models if they hold it, else from RTL_DIR
gate_proof_files = $$(for file in $$(echo $(2) | tr , ' '); do \
                        if [ -e $(GATE_PROOF_MODELS)/$$file ]; then echo $(GATE_PROOF_MODELS)/$$file; else echo $(1)/$$file; fi; \
                    done)

# $(call gate_proof,ITEM,CANDIDATE_RTL_DIR,FOLDER) writes the golden, the
# candidate and the job in FOLDER, runs eqcheck in its real path, prints the
# verdict and wall time, and leaves the exit code in the shell variable
# status: 0 equivalent, 1 not, anything else no verdict.
gate_proof = name=$$(echo $(1) | cut -d: -f1); top=$$(echo $(1) | cut -d: -f2); \
             clock=$$(echo $(1) | cut -d: -f3); files=$$(echo $(1) | cut -d: -f4); \
             run=$(3); rm -rf $$run && mkdir -p $$run/inputs || exit 1; \
             $(SYNTH) ref --top $$top --lib $(GATE_PROOF_LIB) --findings $$run/golden.findings \
                 -o $$run/inputs/golden.v $(call gate_proof_files,$(GATE_PROOF_GOLDEN),$$files) > $$run/golden.out 2>&1 \
                 || { tail -5 $$run/golden.out; exit 1; }; \
             $(SYNTH) --top $$top -D GATED_SRAM --lib $(GATE_PROOF_LIB) --same-polarity --threads $(GATE_PROOF_THREADS) \
                 --mem-max-bits $(GATE_PROOF_MEMORY) --stages "$$(readlink -f $$run)/stages" \
                 -o $$run/inputs/candidate.v $(call gate_proof_files,$(2),$$files) > $$run/candidate.out 2>&1 \
                 || { tail -5 $$run/candidate.out; exit 1; }; \
             sed -e "s|@TOP@|$$top|" -e "s|@CLOCK@|$$clock|" -e 's|@LIBERTY@|$(realpath $(GATE_PROOF_LIB))|' \
                 -e "s|@HINTS@|$$(readlink -f $$run)/stages|" -e 's|@THREADS@|$(GATE_PROOF_THREADS)|' \
                 -e 's|@BUDGET@|$(GATE_PROOF_BUDGET)|' tools/gate_proof.yaml.in > $$run/proof.yaml; \
             start=$$(date +%s); status=0; \
             ( cd "$$(readlink -f $$run)" && eqcheck --config proof.yaml > proof.out 2>&1 ) || status=$$?; \
             echo "$$name: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
             grep -h 'Verdict' $$run/proof.out | sed 's/^.*Verdict/  Verdict/' | cut -c1-160

$(GATE_PROOF_GOLDEN)/%.sv:
	$(MAKE) --no-print-directory REVISION=final sources

check-gate-proofs: $(RTL) $(GATE_PROOF_GOLDEN)/xpic.sv
	@failed=0; \
	for item in $(GATE_PROOFS); do \
	    $(call gate_proof,$$item,$(RTL_DIR),$(GATE_PROOF_DIR)/$$(echo $$item | cut -d: -f1)); \
	    test $$status = 0 || failed=$$((failed + 1)); \
	done; \
	if [ $$failed = 0 ]; then echo "PASS gate proofs"; else echo "FAIL gate proofs, $$failed not proved"; fi; \
	test $$failed = 0

# Each planted wrong enable must be rejected (exit 1) in its module's proof;
# no answer (exit 2) is not a rejection
check-gate-proofs-faults: $(RTL) $(GATE_PROOF_GOLDEN)/xpic.sv
	@for case in $(GATE_PROOF_CASES); do \
	    planted=$${case%%:*}; proof=$${case#*:}; folder=$(GATE_PROOF_DIR)/faults/$$planted; \
	    item=$$(for item in $(GATE_PROOFS); do case $$item in $$proof:*) echo $$item;; esac; done); \
	    $(call copy_case,$$planted,$$folder/source) || exit 1; \
	    $(call gate_proof,$$item,$$folder/source/rtl,$$folder/proof); \
	    if [ $$status -ne 1 ]; then echo "FAIL $$planted was not rejected (exit $$status)"; exit 1; fi; \
	    echo "$$planted: rejected"; \
	done
