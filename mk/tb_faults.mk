# the testbench's own checks, each seen to fail on a bad input: receivers that keep their words
# through a core reset, a child chip that starts its next step early, and ready and out_valid gated
# by the asynchronously asserted reset

TB_FAULTS_DIR := build/tb_faults
TB_FAULT_PATCH := tests/cases/reset_gate_async.patch
tb_fault_bench := $(TB_FAULTS_DIR)/bench/obj/bench +verilator+seed+1 +period_ns=0.98

.PHONY: tb-faults tb-faults-bench tb-faults-async

# A bad run passes this target only by failing with the message of the check that it is meant to
# trip, so that a run that fails for another reason is not taken as a catch. The message is looked
# for in the fifth argument's log where one is given.
define tb_fault_expect
	@if $(1) > $(2) 2>&1; then echo "FAIL $(3) passed"; exit 1; fi
	@grep -q '$(4)' $(or $(5),$(2)) || { echo "FAIL $(3) failed without '$(4)'"; tail -5 $(2); exit 1; }
	@grep -m 1 '$(4)' $(or $(5),$(2)) | cut -c1-200
	@echo "$(3) fails as it should"
endef

# the two builds of the testbench, one on the patched RTL, run side by side
tb-faults: tb-faults-bench tb-faults-async

tb_fault_sources := tb/run.sh tb/nrx_tb.sv tb/nrx_tb_pkg.sv tb/nrx_tb_plans.svh tb/nrx_tb_tests.svh

tb-faults-bench: $(tb_fault_sources)
	@rm -rf $(TB_FAULTS_DIR)/bench $(TB_FAULTS_DIR)/receivers_keep.log $(TB_FAULTS_DIR)/child_early.log
	@mkdir -p $(TB_FAULTS_DIR)

# good variants
	NRX_BUILD=$(TB_FAULTS_DIR)/bench tb/run.sh receiver_reset early_child reset_phase

# receivers keep their words and credit them after the reset
	$(call tb_fault_expect,$(tb_fault_bench) +test=receiver_reset +receivers_keep=1,$(TB_FAULTS_DIR)/receivers_keep.log,receivers that keep their words,receiver overrun)

# child chip C sends each step of its group on the final word of the last
	$(call tb_fault_expect,$(tb_fault_bench) +test=early_child +child_early=1,$(TB_FAULTS_DIR)/child_early.log,a child chip that starts early,false step_done)

# ready and out_valid gated by the reset as it asserts
tb-faults-async: $(tb_fault_sources) $(TB_FAULT_PATCH)
	@rm -rf $(TB_FAULTS_DIR)/async
	@mkdir -p $(TB_FAULTS_DIR)/async
	cp -r rtl $(TB_FAULTS_DIR)/async/
	patch -s -p1 -d $(TB_FAULTS_DIR)/async < $(TB_FAULT_PATCH)
	$(call tb_fault_expect,NRX_RTL=$(TB_FAULTS_DIR)/async/rtl NRX_BUILD=$(TB_FAULTS_DIR)/async/bench tb/run.sh reset_phase,$(TB_FAULTS_DIR)/async/run.log,the asynchronous reset gate,control output changed at,$(TB_FAULTS_DIR)/async/bench/run.reset_phase.log)
