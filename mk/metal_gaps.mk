# metal gaps: every gap between two shapes of one metal layer, held to the
# layer's least spacing over the whole die and at edges of any length, on
# the final GDS of each level and revision (scripts/metal_gaps.py). The
# sign-off command's rule deck reads sampled windows of a large die and
# leaves out spacing markers that touch an edge of 36 nm or less on M1 to
# M3; this check stands in for those gaps.

PYTHON ?= /usr/bin/python3
METAL_GAPS_DIR := build/checks/metal_gaps
METAL_GAPS_THREADS ?= 4
# layers drawn at each level: the partitions route up to M6, the top's grid
# reaches M9
metal_gaps_layers_bank := M1,M2,M3,M4,M5,M6
metal_gaps_layers_router := M1,M2,M3,M4,M5,M6
metal_gaps_layers_top := M1,M2,M3,M4,M5,M6,M7,M8,M9
# final GDS of each revision
metal_gaps_gds_base_bank := build/bank/layout/final.gds
metal_gaps_gds_base_router := build/router/layout/final.gds
metal_gaps_gds_base_top := build/top/eco/final.gds
metal_gaps_gds_eco_bank := build/bank/eco943/final.gds
metal_gaps_gds_eco_router := build/router/eco943/final.gds
metal_gaps_gds_eco_top := build/top/eco943/final.gds
metal_gaps_gds_fast_bank := build/bank/eco909/final.gds
metal_gaps_gds_fast_router := build/router/eco909/final.gds
metal_gaps_gds_fast_top := build/top/eco909/final.gds

.PHONY: metal-gaps metal-gaps-fault

# $(call metal_gaps_target,REVISION,LEVEL)
define metal_gaps_target
.PHONY: metal-gaps-$(1)-$(2)
metal-gaps-$(1)-$(2): $(metal_gaps_gds_$(1)_$(2)) scripts/metal_gaps.py
	@mkdir -p $(METAL_GAPS_DIR)
	@$(PYTHON) scripts/metal_gaps.py $(metal_gaps_gds_$(1)_$(2)) --layers $(metal_gaps_layers_$(2)) \
	  --threads $(METAL_GAPS_THREADS) --report $(METAL_GAPS_DIR)/$(1)-$(2).tsv
endef
$(foreach rev,base eco fast,$(foreach level,bank router top,$(eval $(call metal_gaps_target,$(rev),$(level)))))

metal-gaps: $(foreach rev,base eco fast,$(foreach level,bank router top,metal-gaps-$(rev)-$(level)))

# the bad input: a wire end 14 nm from a partition's M3 pad and one 20 nm
# from its M5 strap end must fail, each gap named; the same drawing at 18
# and 24 nm must pass
metal-gaps-fault: tests/cases/metal_gaps_layout.py scripts/metal_gaps.py
	@rm -rf $(METAL_GAPS_DIR)/fault
	@mkdir -p $(METAL_GAPS_DIR)/fault
	@$(PYTHON) tests/cases/metal_gaps_layout.py --gap-m3 14 --gap-m5 20 $(METAL_GAPS_DIR)/fault/bad.gds
	@$(PYTHON) tests/cases/metal_gaps_layout.py --gap-m3 18 --gap-m5 24 $(METAL_GAPS_DIR)/fault/good.gds
	@status=0; $(PYTHON) scripts/metal_gaps.py $(METAL_GAPS_DIR)/fault/bad.gds --layers M3,M5 \
	  > $(METAL_GAPS_DIR)/fault/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(METAL_GAPS_DIR)/fault/bad.log; \
	  echo "FAIL metal gap check ended with $$status on the bad layout, not 1"; exit 1; fi; \
	grep -q 'M3 gap 14.0 nm' $(METAL_GAPS_DIR)/fault/bad.log && grep -q 'M5 gap 20.0 nm' $(METAL_GAPS_DIR)/fault/bad.log || \
	  { cat $(METAL_GAPS_DIR)/fault/bad.log; echo "FAIL metal gap check did not name both gaps"; exit 1; }; \
	grep 'gap .* nm at' $(METAL_GAPS_DIR)/fault/bad.log; \
	echo "metal gap check fails as it should on the bad layout"
	@$(PYTHON) scripts/metal_gaps.py $(METAL_GAPS_DIR)/fault/good.gds --layers M3,M5 > $(METAL_GAPS_DIR)/fault/good.log 2>&1 || \
	  { cat $(METAL_GAPS_DIR)/fault/good.log; echo "FAIL metal gap check failed on the good layout"; exit 1; }
	@echo "metal gap check passes on the good layout, with gaps of 18 and 24 nm"
