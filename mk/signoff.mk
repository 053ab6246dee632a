# sign-off from a clean checkout: every level to GDS and its views, the
# sign-off command on each level, then the project's own scripts; a step
# that fails is recorded and the run goes on, and the summary decides

SIGNOFF_DIR := build/signoff
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
FLAT_DIR := $(SIGNOFF_DIR)/flat
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := ss ff

# the integrator's views of each level: LEF, Liberty and SPEF
SIGNOFF_VIEWS := $(foreach level,bank router top,build/$(level)/views/stamp)

# $(call signoff_step,NAME,COMMAND): one line of the summary
signoff_step = echo "signoff step $(1)"; \
  if { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo "PASS $(1)" >> $(SIGNOFF_SUMMARY); \
  else echo "FAIL $(1), see $(SIGNOFF_LOGS)/$(1).log" >> $(SIGNOFF_SUMMARY); tail -5 $(SIGNOFF_LOGS)/$(1).log; fi

.PHONY: signoff signoff-flat signoff-utilization signoff-vt-share signoff-channels signoff-faults-own

# The partitions' views must exist before the top is built, since the top is
# placed and timed on them. Levels are built and signed off one at a time.
signoff:
	@rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,layout-bank,$(MAKE) --no-print-directory bank-final)
	@$(call signoff_step,layout-router,$(MAKE) --no-print-directory router-final)
	@$(call signoff_step,views-bank,$(MAKE) --no-print-directory build/bank/views/stamp)
	@$(call signoff_step,views-router,$(MAKE) --no-print-directory build/router/views/stamp)
	@$(call signoff_step,layout-top,$(MAKE) --no-print-directory top-eco)
	@$(call signoff_step,views-top,$(MAKE) --no-print-directory build/top/views/stamp)
	@$(foreach level,bank router top,$(call signoff_step,signoff-$(level),$(SIGNOFF) run signoff/$(level).toml --out $(SIGNOFF_DIR)/$(level));)
	@$(call signoff_step,flat-timing,$(MAKE) --no-print-directory signoff-flat)
	@$(call signoff_step,utilization,$(MAKE) --no-print-directory signoff-utilization)
	@$(call signoff_step,slvt-share,$(MAKE) --no-print-directory signoff-vt-share)
	@$(call signoff_step,channels,$(MAKE) --no-print-directory signoff-channels)
	@$(foreach level,$(SCAN_LEVELS),$(call signoff_step,scan-shift-$(level),$(MAKE) --no-print-directory scan-shift-$(level) SCAN_STAGE=final);)
	@$(call signoff_step,fourstate,$(MAKE) --no-print-directory fourstate-check)
	@echo "sign-off summary"
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "make signoff: $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) steps failed"; exit 1; fi
	@echo "make signoff: every step passed"

# flat timing, one session for each mode and corner
# Paths and CLK_PERIOD come from the environment (FLAT_* in flow/flat_timing.tcl).
signoff-flat:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLOW_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_OUT=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(PNR) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(FLAT_DIR)/$${mode}_$$corner/summary.txt 2>/dev/null || \
	    { echo "FAIL flat timing $$mode $$corner left no summary, see $(FLAT_DIR)/$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

signoff-utilization:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/signoff_utilization.py \
	  --def bank=build/bank/layout/final.def --def router=build/router/layout/final.def

signoff-vt-share:
	$(PYTHON) scripts/signoff_vt_share.py --def bank=build/bank/layout/final.def \
	  --def router=build/router/layout/final.def --def top=build/top/eco/final.def

signoff-channels:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/signoff_channels.py --def build/top/eco/final.def \
	  --lef build/bank/views/nrx_bank.lef --lef build/router/views/nrx_router.lef

# each own script on its bad input, where it must fail for the stated cause
FAULT_OWN_DIR := $(SIGNOFF_DIR)/faults
# The tiny case has no wires of its own: with FLAT_ESTIMATE=1 it is timed on
# pin loads, and without it the missing SPEF must stop the run.
FLAT_CASE = FLOW_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=ss FLAT_MODE=func \
  FLAT_TOP_NETLIST=tests/cases/flat_top.v FLAT_BANK_NETLIST=tests/cases/flat_bank.v \
  FLAT_ROUTER_NETLIST=tests/cases/flat_router.v FLAT_SDC=tests/cases/flat_impossible.sdc \
  FLAT_TOP_SPEF=tests/cases/flat_missing.spef FLAT_BANK_SPEF=tests/cases/flat_missing.spef \
  FLAT_ROUTER_SPEF=tests/cases/flat_missing.spef

# $(call expect_failure,NAME,COMMAND,CAUSE): COMMAND must fail and print CAUSE
expect_failure = if { $(2); } > $(FAULT_OWN_DIR)/$(1).log 2>&1; then \
    echo "FAIL $(1) passed on its bad input"; exit 1; fi; \
  grep -m 2 '$(3)' $(FAULT_OWN_DIR)/$(1).log || \
    { echo "FAIL $(1) failed without '$(3)'"; tail -5 $(FAULT_OWN_DIR)/$(1).log; exit 1; }; \
  echo "$(1) fails as it should"

signoff-faults-own:
	@rm -rf $(FAULT_OWN_DIR)
	@mkdir -p $(FAULT_OWN_DIR)
	@$(call expect_failure,utilization,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/signoff_utilization.py \
	  --def bank=tests/cases/bank_low_utilization.def,FAIL more than)
	@$(call expect_failure,slvt-share,$(PYTHON) scripts/signoff_vt_share.py --def router=tests/cases/router_slvt.def,FAIL over)
	@$(call expect_failure,channels,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/signoff_channels.py \
	  --def tests/cases/top_wide_channel.def --lef tests/cases/partitions.lef,FAIL wider than)
	@$(call expect_failure,flat-period,$(FLAT_CASE) FLAT_ESTIMATE=1 FLAT_OUT=$(FAULT_OWN_DIR)/flat_period \
	  $(PNR) -exit flow/flat_timing.tcl,FAIL setup slack)
	@$(call expect_failure,flat-spef,$(FLAT_CASE) FLAT_OUT=$(FAULT_OWN_DIR)/flat_spef \
	  $(PNR) -exit flow/flat_timing.tcl,FAIL missing)
	@$(call expect_failure,flat-spread,$(FLAT_CASE) FLAT_ESTIMATE=1 FLAT_OUT=$(FAULT_OWN_DIR)/flat_spread \
	  FLAT_ROUTER_NETLIST=tests/cases/flat_router_late.v FLAT_SDC=tests/cases/flat_relaxed.sdc \
	  $(PNR) -exit flow/flat_timing.tcl,FAIL clock arrival spread)
