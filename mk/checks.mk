# the project's own simulation checks: a scan shift through every stitched
# chain of the placed netlists, a four-state run of the top in which no
# control output is unknown after reset, the clock edges at every SRAM
# pin of the top in the testbench's workload, and the APB access bounds at
# clock ratios down to the crossing's least

PYTHON ?= /usr/bin/python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS_DIR := build/checks
simulate ?= $(error simulate is not set: tools/tools.mk names the simulator)

cell_model_dir := $(PLATFORM_DIR)/verilog/stdcell
cell_models := $(sort $(wildcard $(cell_model_dir)/asap7sc7p5t_*.v)) $(cell_model_dir)/empty.v
clock_gate_model := $(cell_model_dir)/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram_models := $(sort $(wildcard tb/sram/*.sv))
top_rtl := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# seconds since $$start, for the summary line of a run
elapsed = $$(( $$(date +%s) - start ))

.PHONY: scan-shift fourstate-check check-faults-own clock-edge-check clock-edge-fault crossing-check crossing-fault

# scan shift

SCAN_LEVELS := bank router top
scan_top_bank := nrx_bank
scan_top_router := nrx_router
scan_top_top := nrx_top
scan_chains_bank := 4
scan_chains_router := 8
scan_chains_top := 9
scan_defines_top := WITH_PCLK
scan_blocks_top := bank router

# the layout stage whose netlists are shifted; sign-off takes the final
# ones, which the views hold for every level (the top's after its hold
# ECO), and those of the timing ECO (eco943) and of the speed grade (eco909)
SCAN_STAGE ?= place
SCAN_DIR := $(CHECKS_DIR)/scan$(if $(filter-out place,$(SCAN_STAGE)),_$(SCAN_STAGE))
scan_netlist = $(if $(filter final,$(SCAN_STAGE)),build/$(1)/views/$(scan_top_$(1)).v,$(if \
  $(filter eco943 eco909,$(SCAN_STAGE)),build/$(1)/$(SCAN_STAGE)/views/$(scan_top_$(1)).v,build/$(1)/layout/$(SCAN_STAGE).v))

define scan_level
$(SCAN_DIR)/$(1)/netlist.v: $(call scan_netlist,$(1))
	@mkdir -p $$(@D)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(call scan_netlist,$(1)) > $$@

$(SCAN_DIR)/$(1)/chains.txt: $(call scan_netlist,$(1)) scripts/scan_chains.py \
    $(foreach block,$(scan_blocks_$(1)),$(call scan_netlist,$(block)))
	@mkdir -p $$(@D)
	$(PYTHON) scripts/scan_chains.py $(call scan_netlist,$(1)) --chains $$@.new \
	  $(foreach block,$(scan_blocks_$(1)),--block $(scan_top_$(block))=$(call scan_netlist,$(block))) \
	  > $$(@D)/chains.log || { cat $$(@D)/chains.log; rm -f $$@.new; exit 1; }
	@grep '^$(scan_top_$(1))' $$(@D)/chains.log
	@mv $$@.new $$@

$(SCAN_DIR)/$(1)/passed: $(SCAN_DIR)/$(1)/chains.txt $(SCAN_DIR)/$(1)/netlist.v \
    $(foreach block,$(scan_blocks_$(1)),$(SCAN_DIR)/$(block)/netlist.v) tests/scan/scan_shift_tb.sv
	@rm -f $$@
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(SCAN_DIR)/$(1)/netlist.v \
	  $(foreach block,$(scan_blocks_$(1)),$(SCAN_DIR)/$(block)/netlist.v) $(cell_models) $(sram_models) > $$(@D)/files.f
	@start=$$$$(date +%s); \
	$(call simulate,$$(@D)/files.f,scan_shift_tb,DUT=$(scan_top_$(1)) CHAINS=$(scan_chains_$(1)) $(scan_defines_$(1)),+chains=$$<) \
	  > $$(@D)/shift.log 2>&1; code=$$$$?; \
	grep -E '^chain [0-9]+:|SCAN SHIFT' $$(@D)/shift.log; \
	echo "$(1): scan shift in $$(elapsed) s"; \
	if [ $$$$code -ne 0 ] || ! grep -q 'SCAN SHIFT PASS' $$(@D)/shift.log; then \
	  grep -m 10 -i error $$(@D)/shift.log; echo "FAIL scan shift of $(1), see $$(@D)/shift.log"; exit 1; fi
	@touch $$@

.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_DIR)/$(1)/passed
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

scan-shift: $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))

# four-state run after reset

$(CHECKS_DIR)/fourstate/passed: tests/fourstate/xcheck_tb.sv $(top_rtl) $(sram_models)
	@rm -f $@
	@mkdir -p $(@D)
	@printf '%s\n' tests/fourstate/xcheck_tb.sv $(top_rtl) $(sram_models) $(clock_gate_model) > $(@D)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(@D)/files.f,xcheck_tb,,) > $(@D)/xcheck.log 2>&1; code=$$?; \
	grep -E '^checked|XCHECK' $(@D)/xcheck.log; \
	echo "four-state check in $(elapsed) s"; \
	if [ $$code -ne 0 ] || ! grep -q 'XCHECK PASS' $(@D)/xcheck.log; then \
	  grep -m 10 -i error $(@D)/xcheck.log; echo "FAIL four-state check, see $(@D)/xcheck.log"; exit 1; fi
	@touch $@

fourstate-check: $(CHECKS_DIR)/fourstate/passed

# clock edges at the SRAM pins

# The workload runs at its full length (160 passes, about 24,000 cycles),
# which takes seconds. Every edge at an SRAM clock pin must fall in a cycle
# in which that port's enable is high, and every such cycle must have one.
CLOCK_EDGE_DIR := $(CHECKS_DIR)/clock_edges
CLOCK_EDGE_SRAMS := 48
CLOCK_EDGE_THREADS := 4
CLOCK_EDGE_SECONDS := 600
CLOCK_EDGE_FAULT_PATCH := tests/cases/sram_read_gate_always_open.patch
clock_edge_sources := tests/clock_edges/sram_clock_monitor.sv tests/clock_edges/sram_clock_bind.sv
bench_sources := tb/nrx_tb_pkg.sv tb/nrx_tb.sv
bench_includes := tb/nrx_tb_plans.svh tb/nrx_tb_tests.svh

# $(call clock_edge_run,RTL_ROOT,OUT_DIR): the workload on the RTL under
# RTL_ROOT, then the counts judged and tabled; exits as the judgement does
clock_edge_run = printf '%s\n' +incdir+tb $(clock_edge_sources) $(addprefix $(1),$(top_rtl)) $(sram_models) \
    $(clock_gate_model) $(bench_sources) > $(2)/files.f; \
  start=$$(date +%s); \
  timeout $(CLOCK_EDGE_SECONDS) $(call simulate,$(2)/files.f,nrx_tb,,+test=workload +period_ns=0.98) \
    > $(2)/workload.log 2>&1; code=$$?; \
  echo "workload run in $(elapsed) s, exit code $$code"; \
  $(PYTHON) tests/clock_edges/edge_report.py $(2)/workload.log --exit-code $$code --srams $(CLOCK_EDGE_SRAMS) \
    --report $(2)/report.txt

$(CLOCK_EDGE_DIR)/passed clock-edge-fault: SIM_THREADS := $(CLOCK_EDGE_THREADS)
$(CLOCK_EDGE_DIR)/passed clock-edge-fault: SIM_BUILD_THREADS := $(CLOCK_EDGE_THREADS)

$(CLOCK_EDGE_DIR)/passed: $(clock_edge_sources) tests/clock_edges/edge_report.py $(top_rtl) $(sram_models) \
    $(bench_sources) $(bench_includes)
	@rm -f $@
	@mkdir -p $(@D)
	@$(call clock_edge_run,,$(@D)) || { echo "FAIL clock edge check, see $(@D)/report.txt and $(@D)/workload.log"; exit 1; }
	@touch $@

clock-edge-check: $(CLOCK_EDGE_DIR)/passed

# The read gate of every 128x64 SRAM left open: function is unchanged and
# the bench passes, but each read port gets an edge in every cycle.
clock-edge-fault: $(CLOCK_EDGE_FAULT_PATCH) $(clock_edge_sources) tests/clock_edges/edge_report.py $(top_rtl) \
    $(sram_models) $(bench_sources) $(bench_includes)
	@rm -rf $(CLOCK_EDGE_DIR)/fault
	@mkdir -p $(CLOCK_EDGE_DIR)/fault
	@cp -r rtl $(CLOCK_EDGE_DIR)/fault/
	patch -s -p1 -d $(CLOCK_EDGE_DIR)/fault < $(CLOCK_EDGE_FAULT_PATCH)
	@if { $(call clock_edge_run,$(CLOCK_EDGE_DIR)/fault/,$(CLOCK_EDGE_DIR)/fault); } > $(CLOCK_EDGE_DIR)/fault/check.log 2>&1; then \
	  cat $(CLOCK_EDGE_DIR)/fault/check.log; echo "FAIL clock edge check passed with $(CLOCK_EDGE_FAULT_PATCH)"; exit 1; fi
	@grep -q 'CLOCK EDGES FAIL: 0 run problems' $(CLOCK_EDGE_DIR)/fault/check.log && \
	  grep -q 'port read: .* [1-9][0-9]* idle edges' $(CLOCK_EDGE_DIR)/fault/check.log || \
	  { echo "FAIL clock edge run with $(CLOCK_EDGE_FAULT_PATCH) failed for another reason"; tail -5 $(CLOCK_EDGE_DIR)/fault/check.log; exit 1; }
	@grep -E '^SRAM kind|^regfile_128x64|^ram_256x64' $(CLOCK_EDGE_DIR)/fault/check.log
	@grep -m 1 'port read:' $(CLOCK_EDGE_DIR)/fault/check.log
	@grep 'CLOCK EDGES FAIL' $(CLOCK_EDGE_DIR)/fault/check.log
	@echo "clock edge check fails as it should with $(CLOCK_EDGE_FAULT_PATCH)"

# Both checks seen to fail: the top's RTL with the step counter's pending
# register left without reset, and the bank with the scan input of one
# flop in the middle of a chain tied low.
FAULT_DIR := $(CHECKS_DIR)/faults
FAULT_PATCH := tests/cases/xcheck_pending_no_reset.patch
RESET_FAULT_PATCH := tests/cases/bank_ready_set_in_reset.patch
FAULT_CHAIN := 2

check-faults-own: $(FAULT_PATCH) $(RESET_FAULT_PATCH) tests/fourstate/xcheck_tb.sv $(top_rtl) \
    $(CHECKS_DIR)/scan/bank/netlist.v $(CHECKS_DIR)/scan/bank/chains.txt
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)/fourstate $(FAULT_DIR)/scan
	@cp -r rtl $(FAULT_DIR)/fourstate/
	patch -s -p1 -d $(FAULT_DIR)/fourstate < $(FAULT_PATCH)
	@printf '%s\n' tests/fourstate/xcheck_tb.sv $(addprefix $(FAULT_DIR)/fourstate/,$(top_rtl)) $(sram_models) \
	  $(clock_gate_model) > $(FAULT_DIR)/fourstate/files.f
	@if $(call simulate,$(FAULT_DIR)/fourstate/files.f,xcheck_tb,,) > $(FAULT_DIR)/fourstate/xcheck.log 2>&1; then \
	  echo "FAIL four-state check passed with $(FAULT_PATCH)"; exit 1; fi
	@grep -q 'XCHECK FAIL' $(FAULT_DIR)/fourstate/xcheck.log || \
	  { echo "FAIL four-state run with $(FAULT_PATCH) ended without its verdict"; tail -5 $(FAULT_DIR)/fourstate/xcheck.log; exit 1; }
	@grep -m 2 'is x' $(FAULT_DIR)/fourstate/xcheck.log
	@echo "four-state check fails as it should with $(FAULT_PATCH)"
	$(PYTHON) scripts/scan_chains.py $(CHECKS_DIR)/scan/bank/netlist.v --break-chain $(FAULT_CHAIN) \
	  --output $(FAULT_DIR)/scan/netlist.v > $(FAULT_DIR)/scan/break.log
	@grep '^chain' $(FAULT_DIR)/scan/break.log
	@if $(PYTHON) scripts/scan_chains.py $(FAULT_DIR)/scan/netlist.v > $(FAULT_DIR)/scan/chains.log; then \
	  echo "FAIL chain trace passed on the broken bank"; exit 1; fi
	@grep BROKEN $(FAULT_DIR)/scan/chains.log
	@echo "chain trace fails as it should on the broken bank"
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(FAULT_DIR)/scan/netlist.v $(cell_models) $(sram_models) > $(FAULT_DIR)/scan/files.f
	@if $(call simulate,$(FAULT_DIR)/scan/files.f,scan_shift_tb,DUT=nrx_bank CHAINS=4,+chains=$(CHECKS_DIR)/scan/bank/chains.txt) \
	  > $(FAULT_DIR)/scan/shift.log 2>&1; then \
	  echo "FAIL scan shift passed on the broken bank"; exit 1; fi
	@grep -E '^chain [0-9]+:.*FAIL' $(FAULT_DIR)/scan/shift.log || \
	  { echo "FAIL scan shift of the broken bank ended without a failing chain"; tail -5 $(FAULT_DIR)/scan/shift.log; exit 1; }
	@echo "scan shift fails as it should on the broken bank"
	@mkdir -p $(FAULT_DIR)/reset
	@cp -r rtl $(FAULT_DIR)/reset/
	patch -s -p1 -d $(FAULT_DIR)/reset < $(RESET_FAULT_PATCH)
	@printf '%s\n' tests/fourstate/xcheck_tb.sv $(addprefix $(FAULT_DIR)/reset/,$(top_rtl)) $(sram_models) \
	  $(clock_gate_model) > $(FAULT_DIR)/reset/files.f
	@if $(call simulate,$(FAULT_DIR)/reset/files.f,xcheck_tb,,) > $(FAULT_DIR)/reset/xcheck.log 2>&1; then \
	  echo "FAIL the reset assertion passed with $(RESET_FAULT_PATCH)"; exit 1; fi
	@grep -m 1 'nrx_bank.sv' $(FAULT_DIR)/reset/xcheck.log || \
	  { echo "FAIL the run with $(RESET_FAULT_PATCH) did not stop at the bank's reset assertion"; tail -5 $(FAULT_DIR)/reset/xcheck.log; exit 1; }
	@echo "reset assertion fails as it should with $(RESET_FAULT_PATCH)"

# APB access bounds

# The top alone with idle ports, at the grade's and the base's clk, near
# the ratio below which an access can take one more cycle, and near the
# least ratio, with a core reset that meets a write held in the crossing.
# The bad inputs are a clk slower than the crossing allows, a slave that
# takes an access one edge after psel rises, one more stage on the APB
# reset, and a core side that clears its reset flag without seeing the
# request low.
CROSSING_DIR := $(CHECKS_DIR)/crossing
CROSSING_PERIODS := 0.909 0.98 1.53 2.1 2.49
CROSSING_FAULT_PERIOD := 3.5
CROSSING_FAULT_PATCHES := tests/cases/apb_start_after_psel.patch tests/cases/apb_reset_extra_stage.patch \
  tests/cases/cdc_reset_flag_ignores_request.patch
crossing_fault_message_slow_clk := took [0-9]* cycles, bound
crossing_fault_message_apb_start_after_psel := ID read [0-9a-f]* in 2 cycles
crossing_fault_message_apb_reset_extra_stage := presetn rises: DATA_LO access took 8 cycles, bound 7
crossing_fault_message_cdc_reset_flag_ignores_request := APB_STATUS read 0 at edge 1 after the write ended.*the reset still shows

# $(call crossing_run,FILE_LIST,PERIOD,LOG): one run, its summary printed;
# exits as the run does
crossing_run = start=$$(date +%s); \
  $(call simulate,$(1),crossing_tb,,+period_ns=$(2)) > $(3) 2>&1; code=$$?; \
  grep -E '^clk |^longest|^held|^CROSSING' $(3); \
  echo "clk $(2) ns: crossing run in $(elapsed) s, exit code $$code"; \
  [ $$code -eq 0 ] && grep -q '^CROSSING PASS' $(3)

# $(call crossing_expect_fail,FILE_LIST,PERIOD,LOG,WHAT,MESSAGE)
crossing_expect_fail = if { $(call crossing_run,$(1),$(2),$(3)); } > $(3).summary 2>&1; then \
    cat $(3).summary; echo "FAIL crossing check passed with $(4)"; exit 1; fi; \
  grep -q '^CROSSING FAIL' $(3) && grep -q '$(5)' $(3) || \
    { echo "FAIL crossing run with $(4) failed for another reason"; tail -5 $(3); exit 1; }; \
  grep -m 2 '$(5)' $(3); \
  echo "crossing check fails as it should with $(4)"

$(CROSSING_DIR)/files.f: tests/crossing/crossing_tb.sv $(top_rtl) $(sram_models)
	@mkdir -p $(@D)
	@printf '%s\n' tests/crossing/crossing_tb.sv $(top_rtl) $(sram_models) $(clock_gate_model) > $@

$(CROSSING_DIR)/passed: $(CROSSING_DIR)/files.f
	@rm -f $@
	@$(foreach period,$(CROSSING_PERIODS),{ $(call crossing_run,$<,$(period),$(@D)/run_$(period).log); } || \
	  { grep -m 10 '^ERROR' $(@D)/run_$(period).log; \
	    echo "FAIL crossing check at $(period) ns, see $(@D)/run_$(period).log"; exit 1; };)
	@touch $@

crossing-check: $(CROSSING_DIR)/passed

crossing-fault: $(CROSSING_DIR)/files.f $(CROSSING_FAULT_PATCHES)
	@rm -rf $(CROSSING_DIR)/fault
	@mkdir -p $(CROSSING_DIR)/fault
	@$(call crossing_expect_fail,$<,$(CROSSING_FAULT_PERIOD),$(CROSSING_DIR)/fault/slow_clk.log,clk at \
	  $(CROSSING_FAULT_PERIOD) ns,$(crossing_fault_message_slow_clk))
	@$(foreach patch,$(CROSSING_FAULT_PATCHES),mkdir -p $(CROSSING_DIR)/fault/$(basename $(notdir $(patch))) && \
	  cp -r rtl $(CROSSING_DIR)/fault/$(basename $(notdir $(patch)))/ && \
	  patch -s -p1 -d $(CROSSING_DIR)/fault/$(basename $(notdir $(patch))) < $(patch) && \
	  printf '%s\n' tests/crossing/crossing_tb.sv \
	    $(addprefix $(CROSSING_DIR)/fault/$(basename $(notdir $(patch)))/,$(top_rtl)) $(sram_models) $(clock_gate_model) \
	    > $(CROSSING_DIR)/fault/$(basename $(notdir $(patch)))/files.f && \
	  { $(call crossing_expect_fail,$(CROSSING_DIR)/fault/$(basename $(notdir $(patch)))/files.f,0.98,$(CROSSING_DIR)/fault/$(basename \
	    $(notdir $(patch))).log,$(patch),$(crossing_fault_message_$(basename $(notdir $(patch))))); } || exit 1;)
