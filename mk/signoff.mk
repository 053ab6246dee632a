# sign-off from a clean checkout, for the three revisions: the base at
# 0.980 ns, the timing ECO at 0.943 ns and the speed grade at 0.909 ns. Every level goes to GDS and its views, the
# sign-off command runs on each, then flat timing and the project's own
# scripts. Steps go side by side as their inputs allow; a step that fails
# leaves those after it unrun, the others go on, and the summary decides.

SIGNOFF_DIR := build/signoff
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN_CORES ?= 4
# the tops' runs, whose mutants take most of a release run
SIGNOFF_TOP_CORES ?= $(SIGNOFF_RUN_CORES)
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := ss ff

# databases, views, configuration and clock of each revision
base_def_bank := build/bank/layout/final.def
base_def_router := build/router/layout/final.def
base_def_top := build/top/eco/final.def
base_views = build/$(1)/views
base_config = signoff/$(1).toml
base_name = $(1)
base_period := 980
eco_def_bank := build/bank/eco943/final.def
eco_def_router := build/router/eco943/final.def
eco_def_top := build/top/eco943/final.def
eco_views = build/$(1)/eco943/views
eco_config = signoff/$(1)_eco.toml
eco_name = $(1)_eco
eco_period := 943
fast_def_bank := build/bank/eco909/final.def
fast_def_router := build/router/eco909/final.def
fast_def_top := build/top/eco909/final.def
fast_views = build/$(1)/eco909/views
fast_config = signoff/$(1)_fast.toml
fast_name = $(1)_fast
fast_period := 909

# $(call step,NAME,COMMAND): the step's log, and its verdict in a file of its own
step = mkdir -p $(SIGNOFF_STEPS) $(SIGNOFF_LOGS); rm -f $(SIGNOFF_STEPS)/$(1); echo "signoff step $(1)"; \
  if { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
    if grep -q '^SIGNOFF OPEN' $(SIGNOFF_LOGS)/$(1).log; then echo "OPEN $(1), on signoff/pending" > $(SIGNOFF_STEPS)/$(1); \
    else echo "PASS $(1)" > $(SIGNOFF_STEPS)/$(1); fi; \
  else echo "FAIL $(1), see $(SIGNOFF_LOGS)/$(1).log" > $(SIGNOFF_STEPS)/$(1); tail -5 $(SIGNOFF_LOGS)/$(1).log; exit 1; fi

# The command runs with --release where signoff/pending holds no row of the
# configuration's name.
release_flag = $(if $(shell grep -s '^$(1):' signoff/pending),,--release)

SIGNOFF_ORDER := $(foreach rev,base eco fast,layout-$(rev)-bank layout-$(rev)-router layout-$(rev)-top \
  signoff-$(rev)-bank signoff-$(rev)-router signoff-$(rev)-top flat-$(rev) model-flat-$(rev) utilization-$(rev) slvt-share-$(rev) \
  channels-$(rev) scan-shift-$(rev)-bank scan-shift-$(rev)-router scan-shift-$(rev)-top \
  metal-gaps-$(rev)-bank metal-gaps-$(rev)-router metal-gaps-$(rev)-top) \
  grid-frozen-bank grid-frozen-router grid-frozen-top grid-frozen-bank-fast grid-frozen-router-fast grid-frozen-top-fast \
  eco-faults metal-gaps-fault fourstate clock-edges

.PHONY: signoff signoff-steps signoff-flat signoff-utilization signoff-vt-share signoff-channels signoff-faults-own

signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_LOGS) $(SIGNOFF_SUMMARY)
	-@$(MAKE) --no-print-directory --keep-going --jobs=$(SIGNOFF_JOBS) signoff-steps
	@for name in $(SIGNOFF_ORDER); do \
	  if [ -f $(SIGNOFF_STEPS)/$$name ]; then cat $(SIGNOFF_STEPS)/$$name; \
	  else echo "FAIL $$name, not run: a step before it failed"; fi; \
	done > $(SIGNOFF_SUMMARY)
	@echo "sign-off summary"
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "make signoff: $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) steps failed"; exit 1; fi
	@if grep -q '^OPEN' $(SIGNOFF_SUMMARY); then echo "make signoff: no step failed; $$(grep -c '^OPEN' $(SIGNOFF_SUMMARY)) open on signoff/pending"; \
	else echo "make signoff: every step passed"; fi

signoff-steps: $(addprefix step-,$(SIGNOFF_ORDER))

# layouts: the partitions first, the top on their views, and the ECO of each
# level on its base with the top's on the partitions' ECO views. Each layout
# step walks the hashes of the levels below it, so no two that share a level
# run at once.
.PHONY: $(addprefix step-,$(SIGNOFF_ORDER))
step-layout-base-bank step-layout-base-router: step-layout-base-%:
	@$(call step,layout-base-$*,$(MAKE) --no-print-directory $*-final $*-views)
step-layout-base-top: step-layout-base-bank step-layout-base-router
	@$(call step,layout-base-top,$(MAKE) --no-print-directory top-eco top-views)
step-layout-eco-bank step-layout-eco-router: step-layout-eco-%: step-layout-base-top
	@$(call step,layout-eco-$*,$(MAKE) --no-print-directory eco-$* eco-$*-views)
step-layout-eco-top: step-layout-base-top step-layout-eco-bank step-layout-eco-router
	@$(call step,layout-eco-top,$(MAKE) --no-print-directory eco-top eco-top-views)
# the speed grade goes on from the 1.06 GHz layouts, the top on the
# partitions' grade views
step-layout-fast-bank step-layout-fast-router: step-layout-fast-%: step-layout-eco-top
	@$(call step,layout-fast-$*,$(MAKE) --no-print-directory eco-$*-fast eco-$*-fast-views)
step-layout-fast-top: step-layout-eco-top step-layout-fast-bank step-layout-fast-router
	@$(call step,layout-fast-top,$(MAKE) --no-print-directory eco-top-fast eco-top-fast-views)

# the sign-off command on each level; the top's levels check reads the
# partitions' reports of the same revision
define signoff_revision
step-signoff-$(1)-bank step-signoff-$(1)-router: step-signoff-$(1)-%: step-layout-$(1)-%
	@$$(call step,signoff-$(1)-$$*,$(SIGNOFF) run $$(call $(1)_config,$$*) $$(call release_flag,$$(call $(1)_name,$$*)) \
	  --out $(SIGNOFF_DIR)/$$(call $(1)_name,$$*) -j $(SIGNOFF_RUN_CORES))
step-signoff-$(1)-top: step-layout-$(1)-top step-signoff-$(1)-bank step-signoff-$(1)-router
	@$$(call step,signoff-$(1)-top,$(SIGNOFF) run $$(call $(1)_config,top) $$(call release_flag,$$(call $(1)_name,top)) \
	  --out $(SIGNOFF_DIR)/$$(call $(1)_name,top) -j $(SIGNOFF_TOP_CORES))

step-flat-$(1): step-layout-$(1)-top
	@$$(call step,flat-$(1),$(MAKE) --no-print-directory signoff-flat REVISION=$(1))
step-model-flat-$(1): step-layout-$(1)-top
	@$$(call step,model-flat-$(1),$(MAKE) --no-print-directory top-flat-model-check REVISION=$(1))
step-utilization-$(1): step-layout-$(1)-bank step-layout-$(1)-router
	@$$(call step,utilization-$(1),$(MAKE) --no-print-directory signoff-utilization REVISION=$(1))
step-slvt-share-$(1): step-layout-$(1)-top
	@$$(call step,slvt-share-$(1),$(MAKE) --no-print-directory signoff-vt-share REVISION=$(1))
step-channels-$(1): step-layout-$(1)-top
	@$$(call step,channels-$(1),$(MAKE) --no-print-directory signoff-channels REVISION=$(1))
step-scan-shift-$(1)-bank step-scan-shift-$(1)-router: step-scan-shift-$(1)-%: step-layout-$(1)-%
	@$$(call step,scan-shift-$(1)-$$*,$(MAKE) --no-print-directory scan-shift-$$* SCAN_STAGE=$$(call $(1)_scan_stage))
step-scan-shift-$(1)-top: step-layout-$(1)-top
	@$$(call step,scan-shift-$(1)-top,$(MAKE) --no-print-directory scan-shift-top SCAN_STAGE=$$(call $(1)_scan_stage))
step-metal-gaps-$(1)-bank step-metal-gaps-$(1)-router step-metal-gaps-$(1)-top: step-metal-gaps-$(1)-%: step-layout-$(1)-%
	@$$(call step,metal-gaps-$(1)-$$*,$(MAKE) --no-print-directory metal-gaps-$(1)-$$*)
endef
base_scan_stage := final
eco_scan_stage := eco943
fast_scan_stage := eco909
$(eval $(call signoff_revision,base))
$(eval $(call signoff_revision,eco))
$(eval $(call signoff_revision,fast))

step-grid-frozen-bank step-grid-frozen-router step-grid-frozen-top: step-grid-frozen-%: step-layout-eco-top
	@$(call step,grid-frozen-$*,$(MAKE) --no-print-directory eco-grid-$*)
step-grid-frozen-bank-fast step-grid-frozen-router-fast step-grid-frozen-top-fast: step-grid-frozen-%-fast: step-layout-fast-top
	@$(call step,grid-frozen-$*-fast,$(MAKE) --no-print-directory eco-grid-$*-fast)
# the ECO's own checks on their bad inputs: a moved strap, and a cap that
# the round exceeds
step-eco-faults: step-layout-eco-top
	@$(call step,eco-faults,$(MAKE) --no-print-directory eco-grid-fault eco-cap-fault)
# the metal gap check on its bad and good drawings
step-metal-gaps-fault:
	@$(call step,metal-gaps-fault,$(MAKE) --no-print-directory metal-gaps-fault)
step-fourstate:
	@$(call step,fourstate,$(MAKE) --no-print-directory fourstate-check)
step-clock-edges:
	@$(call step,clock-edges,$(MAKE) --no-print-directory clock-edge-check)

# flat timing of a revision, one session for each mode and corner, with the
# four bank placements each timed in place
REVISION ?= base
FLAT_DIR = $(SIGNOFF_DIR)/flat$(if $(filter-out base,$(REVISION)),_$(REVISION))
# the grade's flat timing reads hold and setup at the ends that each of its
# rounds touched
flat_touched_fast = $(foreach level,bank router top,$(foreach round,$(call eco_rounds,$(level),eco909), \
  $(level):$(round):build/$(level)/eco909/round_$(round)/touched_ends.txt))
signoff-flat:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLOW_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_OUT=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    CLK_PERIOD=$($(REVISION)_period) FLAT_TOUCHED="$(flat_touched_$(REVISION))" \
	    $(foreach level,top bank router,FLAT_$(shell echo $(level) | tr a-z A-Z)_NETLIST=$(call $(REVISION)_views,$(level))/$($(level)_TOP).v \
	      FLAT_$(shell echo $(level) | tr a-z A-Z)_SPEF=$(call $(REVISION)_views,$(level))/$($(level)_TOP).spef) \
	    $(PNR) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(FLAT_DIR)/$${mode}_$$corner/summary.txt 2>/dev/null || \
	    { echo "FAIL flat timing $$mode $$corner left no summary, see $(FLAT_DIR)/$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

signoff-utilization:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/signoff_utilization.py \
	  --def bank=$($(REVISION)_def_bank) --def router=$($(REVISION)_def_router)

signoff-vt-share:
	$(PYTHON) scripts/signoff_vt_share.py --def bank=$($(REVISION)_def_bank) \
	  --def router=$($(REVISION)_def_router) --def top=$($(REVISION)_def_top)

signoff-channels:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/signoff_channels.py --def $($(REVISION)_def_top) \
	  --lef $(call $(REVISION)_views,bank)/nrx_bank.lef --lef $(call $(REVISION)_views,router)/nrx_router.lef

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
