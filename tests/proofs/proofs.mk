# ==========================================================================
# proofs.mk  Formal proofs of the mutants that no test reaches
# ==========================================================================
# Slice 106 (lane 1 last grant) and engine 101 (merge limit) are each
# proved as a chain: a miter of the module against its mutant under written
# input assumptions, proofs of those assumptions on the modules that drive
# the inputs, and miters of the modules that read the outputs which may
# differ. Every proof is k-induction with sby and Yosys; outputs go to
# build/proofs. proof-mutants fails unless every proof ends PASS, and
# proof-mutants-fault passes only when the fault mutants give a
# counterexample.

.PHONY: proof-mutants proof-mutants-fault
.PHONY: proof-lane-106 proof-bank-106 proof-completion-106 proof-allocator-106
.PHONY: proof-intake-106 proof-slice-106-context proof-merge-101 proof-result-101
.PHONY: proof-lane-106-fault proof-merge-101-fault

PROOFS      := build/proofs
PROOF_DIR   := tests/proofs
PROOF_LIMIT ?= 1200

# $(call proof_source,NAME,FILES): copies of FILES under
# $(PROOFS)/src/NAME with $(PROOF_DIR)/NAME.patch applied.
define proof_source
	rm -rf $(PROOFS)/src/$(1)
	mkdir -p $(PROOFS)/src/$(1)
	for file in $(2); do mkdir -p $(PROOFS)/src/$(1)/$$(dirname $$file) && cp $$file $(PROOFS)/src/$(1)/$$file || exit 1; done
	patch -s -p0 -d $(PROOFS)/src/$(1) < $(PROOF_DIR)/$(1).patch
endef

# $(call proof_run,SBY,TASK,DIR): one sby run that must end PASS.
define proof_run
	mkdir -p $(PROOFS)
	timeout $(PROOF_LIMIT) sby -f -d $(PROOFS)/$(3) $(PROOF_DIR)/$(1).sby $(2) > $(PROOFS)/$(3).log 2>&1 || true
	grep -q 'DONE (PASS' $(PROOFS)/$(3).log || { tail -8 $(PROOFS)/$(3).log; echo "PROOF NOT PASSED: $(3)"; exit 1; }
	@echo "PROOF PASS: $(3) ($$(grep -o 'Elapsed clock time.*' $(PROOFS)/$(3).log | tail -1))"
endef

# $(call proof_fault,SBY,TASK,DIR): one sby run that must end FAIL with a
# counterexample.
define proof_fault
	mkdir -p $(PROOFS)
	timeout $(PROOF_LIMIT) sby -f -d $(PROOFS)/$(3) $(PROOF_DIR)/$(1).sby $(2) > $(PROOFS)/$(3).log 2>&1 || true
	grep -q 'DONE (FAIL' $(PROOFS)/$(3).log || { tail -8 $(PROOFS)/$(3).log; echo "FAULT NOT FOUND: $(3)"; exit 1; }
	@echo "FAULT FOUND: $(3): $$(grep -o 'failed assertion.*' $(PROOFS)/$(3).log | head -1)"
endef

proof-mutants: proof-lane-106 proof-bank-106 proof-completion-106 proof-allocator-106 \
               proof-intake-106 proof-slice-106-context proof-merge-101 proof-result-101

proof-mutants-fault: proof-lane-106-fault proof-merge-101-fault

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

$(PROOFS)/src/slice_106.done: $(PROOF_DIR)/slice_106.patch rtl/slice/pqs_lane.sv rtl/slice/pqs_slice.sv
	$(call proof_source,slice_106,rtl/slice/pqs_lane.sv rtl/slice/pqs_slice.sv)
	touch $@

$(PROOFS)/src/slice_106_fault.done: $(PROOF_DIR)/slice_106_fault.patch rtl/slice/pqs_lane.sv rtl/slice/pqs_slice.sv
	$(call proof_source,slice_106_fault,rtl/slice/pqs_lane.sv rtl/slice/pqs_slice.sv)
	touch $@

$(PROOFS)/src/engine_101.done: $(PROOF_DIR)/engine_101.patch rtl/engine/pqs_merge.sv
	$(call proof_source,engine_101,rtl/engine/pqs_merge.sv)
	touch $@

$(PROOFS)/src/engine_101_fault.done: $(PROOF_DIR)/engine_101_fault.patch rtl/engine/pqs_merge.sv
	$(call proof_source,engine_101_fault,rtl/engine/pqs_merge.sv)
	touch $@

# --------------------------------------------------------------------------
# Slice 106
# --------------------------------------------------------------------------

proof-lane-106: $(PROOFS)/src/slice_106.done
	$(call proof_run,lane_106,proof,lane_106)

proof-bank-106:
	$(call proof_run,bank_106,,bank_106)

proof-completion-106:
	$(call proof_run,completion_106,,completion_106)

proof-allocator-106:
	$(call proof_run,allocator_106,,allocator_106)

proof-intake-106:
	$(call proof_run,intake_106,,intake_106)

proof-slice-106-context:
	$(call proof_run,slice_106_context,,slice_106_context)

proof-lane-106-fault: $(PROOFS)/src/slice_106_fault.done
	$(call proof_fault,lane_106,fault,lane_106_fault)

# --------------------------------------------------------------------------
# Engine 101
# --------------------------------------------------------------------------

proof-merge-101: $(PROOFS)/src/engine_101.done
	$(call proof_run,merge_101,proof,merge_101)

proof-result-101:
	$(call proof_run,result_101,,result_101)

proof-merge-101-fault: $(PROOFS)/src/engine_101_fault.done
	$(call proof_fault,merge_101,fault,merge_101_fault)
