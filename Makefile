# build every result from the committed files; outputs go to build/

SHELL := /bin/bash
LEVELS := bank router top
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

.PHONY: all check test-model bench coverage mutants early landing-flow clean

all: check

-include tools/tools.mk
-include mk/model.mk
-include mk/layout.mk
-include mk/checks.mk
-include mk/signoff.mk
-include mk/tb_faults.mk

# checks of every landing
check: test-model landing-flow bench coverage mutants early

# the bank through placement, held to its floorplan, scan and landing
# checks, its chains shifted and its placed netlist proved equal to the RTL;
# the top's RTL in four states; each own check also on its bad input
landing-flow: bank-gate gate-check-faults floorplan-check equiv-bank-place \
    scan-shift-bank fourstate-check check-faults-own tb-faults signoff-faults-own

test-model:
	$(PYTHON) -m pytest -q tests

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench -j $(SIGNOFF_CORES) || exit 1; \
	done

# constraints and taps before routing: the bank as placed, the others as synthesized
early: build/bank/layout/place.def build/router/synth/synth.v build/top/synth/synth.v
	$(SIGNOFF) run signoff/bank.toml --early build/bank/layout/place.def --out build/signoff/bank.early
	$(SIGNOFF) run signoff/router.toml --early build/router/synth/synth.v --out build/signoff/router.early
	$(SIGNOFF) run signoff/top.toml --early build/top/synth/synth.v --out build/signoff/top.early

# line and branch coverage of the testbench at every level, from RTL freeze on
coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out build/signoff/$$level.coverage -j $(SIGNOFF_CORES) || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants -j $(SIGNOFF_CORES) || exit 1; \
	done

clean:
	rm -rf build/*
