# build every result from the committed files; outputs go to build/

SHELL := /bin/bash
LEVELS := bank router top
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

# landing checks side by side: make jobs at once, and the cores of each
# sign-off run; the defaults fill about 15 cores, with the mutant runs, the
# longest, started first and on the most
CHECK_JOBS ?= 5
SIGNOFF_CORES ?= 2
MUTANTS_CORES ?= 4
CHECK_LOGS := build/checks/logs

.PHONY: all check check-inputs check-parts test-model bench coverage mutants early landing-flow clean

all: check

-include tools/tools.mk
-include mk/model.mk
-include mk/layout.mk
-include mk/checks.mk
-include mk/eco.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/tb_faults.mk
-include mk/mutants.mk
-include mk/census.mk
-include mk/metal_gaps.mk

# $(call logged,NAME,COMMAND): the command's output goes to its own log, and
# one line with its verdict and time to make's output
logged = mkdir -p $(CHECK_LOGS); start=$$(date +%s); \
  if { $(2); } > $(CHECK_LOGS)/$(1).log 2>&1; then \
    echo "PASS $(1) in $$(( $$(date +%s) - start )) s: $$(tail -1 $(CHECK_LOGS)/$(1).log | cut -c1-120)"; \
  else \
    echo "FAIL $(1) after $$(( $$(date +%s) - start )) s, see $(CHECK_LOGS)/$(1).log"; \
    tail -20 $(CHECK_LOGS)/$(1).log; exit 1; \
  fi

# checks of every landing, side by side with the longest first; each target's
# output is held until it ends, and a failure stops no other part but fails
# the run
# Make starts a target whose prerequisite has just been built only after every
# other ready one, so the syntheses and the bank's placement, which several
# parts read, are built first instead of waiting behind the sign-off runs.
check:
	@echo "landing checks: $(CHECK_JOBS) jobs, sign-off runs on $(SIGNOFF_CORES) cores, mutants on $(MUTANTS_CORES)"
	@$(MAKE) --no-print-directory --jobs=$(CHECK_JOBS) --output-sync=target check-inputs
	@$(MAKE) --no-print-directory --jobs=$(CHECK_JOBS) --output-sync=target --keep-going check-parts

check-inputs: build/bank/layout/place.odb build/router/synth/synth.v build/top/synth/synth.v

check-parts: mutants-top mutants-router mutants-bank landing-flow coverage bench early test-model

# the bank through placement, held to its floorplan, scan and landing
# checks, its chains shifted and its placed netlist proved equal to the RTL;
# the top's RTL in four states, its SRAM clock edges in the workload and
# its APB access bounds; the proof of the top's surviving mutant; each own
# check also on its bad input
landing-flow: bank-gate gate-check-faults tree-gate-fault floorplan-check equiv-bank-place \
    scan-shift-bank fourstate-check clock-edge-check check-faults-own clock-edge-fault tb-faults \
    signoff-faults-own mutant-proof-top mutant-proof-top-fault crossing-check crossing-fault metal-gaps-fault

# The fault runs of the gate check write the bank's gate log and reports in
# its layout folder, as the good run does, so they come after it.
gate-check-faults: bank-gate

test-model:
	@$(call logged,test-model,$(PYTHON) -m pytest -q tests)

# the testbench, its line and branch coverage (from RTL freeze on) and its
# mutants through sign-off, a run for each level and group so that they can
# go side by side; every run empties its --out folder, so none is shared
signoff_only_bench := lock,design,bench
signoff_only_coverage := coverage
signoff_only_mutants := mutants
signoff_cores_bench = $(SIGNOFF_CORES)
signoff_cores_coverage = $(SIGNOFF_CORES)
signoff_cores_mutants = $(MUTANTS_CORES)

define signoff_group
.PHONY: $(1)-$(2)
$(1)-$(2):
	@$$(call logged,$(1)-$(2),$(SIGNOFF) run signoff/$(2).toml --only $$(signoff_only_$(1)) \
	  --out build/signoff/$(2).$(1) -j $$(signoff_cores_$(1)))
endef

$(foreach group,mutants coverage bench,$(foreach level,$(LEVELS),$(eval $(call signoff_group,$(group),$(level)))))

mutants: $(addprefix mutants-,$(LEVELS))
coverage: $(addprefix coverage-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))

# constraints and taps before routing: the bank as placed, the others as synthesized
early_input_bank := build/bank/layout/place.def
early_input_router := build/router/synth/synth.v
early_input_top := build/top/synth/synth.v

define early_level
.PHONY: early-$(1)
early-$(1): $(early_input_$(1))
	@$$(call logged,early-$(1),$(SIGNOFF) run signoff/$(1).toml --early $(early_input_$(1)) \
	  --out build/signoff/$(1).early -j $$(SIGNOFF_CORES))
endef

$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

early: $(addprefix early-,$(LEVELS))

clean:
	rm -rf build/*
