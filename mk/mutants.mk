# the top's control survivor in the loader's select clear, proved to leave every output of the
# loader unchanged, and the command order that the proof assumes, proved on the core registers; the
# same proof must fail with a counterexample on a clear that does change the outputs

SBY ?= sby
MUTANT_PROOF_DIR := build/mutant_proof
MUTANT_PROOF_PATCH := tests/cases/loader_select_clear_at_zero.patch
MUTANT_FAULT_PATCH := tests/cases/loader_select_clear_at_two.patch
mutant_proof_rtl := rtl/nrx_clkgate.sv rtl/nrx_sync.sv rtl/nrx_cdc_core.sv rtl/nrx_regs.sv rtl/nrx_loader.sv
mutant_proof_files := $(mutant_proof_rtl) $(wildcard tests/mutants/*)

.PHONY: mutant-proof-top mutant-proof-top-fault

# $(call mutant_stage,NAME,PATCH): the frozen RTL and the patched loader beside the proof's files
# The patched loader is renamed so that both copies can be read at once. A patch that leaves the
# loader as it is would make the proof trivial, so it is refused.
define mutant_stage
	@rm -rf $(MUTANT_PROOF_DIR)/$(1)
	@mkdir -p $(MUTANT_PROOF_DIR)/$(1)/patched/rtl
	@cp rtl/nrx_loader.sv $(MUTANT_PROOF_DIR)/$(1)/patched/rtl/
	patch -s -p1 -d $(MUTANT_PROOF_DIR)/$(1)/patched < $(2)
	@if cmp -s rtl/nrx_loader.sv $(MUTANT_PROOF_DIR)/$(1)/patched/rtl/nrx_loader.sv; then \
	  echo "FAIL $(2) leaves the loader unchanged"; exit 1; fi
	@sed 's/^module nrx_loader (/module nrx_loader_mutant (/' $(MUTANT_PROOF_DIR)/$(1)/patched/rtl/nrx_loader.sv \
	  > $(MUTANT_PROOF_DIR)/$(1)/nrx_loader_mutant.sv
	@grep -q '^module nrx_loader_mutant (' $(MUTANT_PROOF_DIR)/$(1)/nrx_loader_mutant.sv || \
	  { echo "FAIL the patched loader has no module header to rename"; exit 1; }
	@cp $(mutant_proof_rtl) tests/mutants/* $(MUTANT_PROOF_DIR)/$(1)/
endef

# The prover exits with 0 only when every property of the task is proved (or every cover reached);
# a timeout, an unknown answer or an error exits otherwise and fails the target.
mutant_task = cd $(MUTANT_PROOF_DIR)/$(1) && TMPDIR=/tmp $(SBY) -f loader_select.sby $(2) > $(2).log 2>&1

# cover: a read and a second command complete under the assumptions
# order: the core registers start a command only as the proof assumes
# prove: the patched loader against the frozen one
mutant-proof-top: $(mutant_proof_files) $(MUTANT_PROOF_PATCH)
	$(call mutant_stage,select_clear,$(MUTANT_PROOF_PATCH))
	@for task in cover order prove; do \
	  start=$$(date +%s); \
	  if ! ( $(call mutant_task,select_clear,$$task) ) || \
	      ! grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/select_clear/$$task.log; then \
	    grep -E 'summary|DONE' $(MUTANT_PROOF_DIR)/select_clear/$$task.log | tail -6; \
	    echo "FAIL mutant proof, task $$task, see $(MUTANT_PROOF_DIR)/select_clear/$$task.log"; exit 1; fi; \
	  echo "PASS $$task in $$(( $$(date +%s) - start )) s: $$(grep -m 1 -E 'returned (PASS|pass)' $(MUTANT_PROOF_DIR)/select_clear/$$task.log | cut -d' ' -f5-)"; \
	done
	@echo "mutant proof: $(MUTANT_PROOF_PATCH) changes no output of the loader"

mutant-proof-top-fault: $(mutant_proof_files) $(MUTANT_FAULT_PATCH)
	$(call mutant_stage,select_clear_fault,$(MUTANT_FAULT_PATCH))
	@if ( $(call mutant_task,select_clear_fault,prove) ); then \
	  echo "FAIL mutant proof passed with $(MUTANT_FAULT_PATCH)"; exit 1; fi
	@grep -m 1 'failed assertion' $(MUTANT_PROOF_DIR)/select_clear_fault/prove.log || \
	  { echo "FAIL mutant proof with $(MUTANT_FAULT_PATCH) failed without a counterexample"; \
	    tail -5 $(MUTANT_PROOF_DIR)/select_clear_fault/prove.log; exit 1; }
	@test -s $(MUTANT_PROOF_DIR)/select_clear_fault/loader_select_prove/engine_0/trace.vcd || \
	  { echo "FAIL mutant proof with $(MUTANT_FAULT_PATCH) left no trace"; exit 1; }
	@echo "mutant proof fails as it should with $(MUTANT_FAULT_PATCH)"
