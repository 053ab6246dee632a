# timing ECO to 0.943 ns: round N of a level is eco/LEVEL_N.tcl, run on the
# database of the round before it, the first on the routed base

ECO_LEVELS := bank router top
ECO_PERIOD_PS := 943
ECO_COMMON := eco/start.tcl eco/finish.tcl $(LAYOUT_COMMON)
PNR ?= $(error PNR is not set: tools/tools.mk names the layout tool)

bank_ECO_BASE := build/bank/layout
router_ECO_BASE := build/router/layout
top_ECO_BASE := build/top/eco
eco_rounds = $(sort $(patsubst eco/$(1)_%.tcl,%,$(wildcard eco/$(1)_[0-9]*.tcl)))

# The top is built on the partitions' ECO views and layouts.
define eco_environment
FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_SDC=constraints/$(1).sdc FLOW_THREADS=$(LAYOUT_THREADS) \
PLATFORM_DIR=$(PLATFORM_DIR) ECO_PERIOD_PS=$(ECO_PERIOD_PS) \
FLOW_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/views/$($(block)_TOP).lef)" \
FLOW_BLOCK_LIBS_SS="$(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/views/$($(block)_TOP)_slow.lib)" \
FLOW_BLOCK_LIBS_FF="$(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/views/$($(block)_TOP)_fast.lib)" \
FLOW_BLOCK_GDS="$(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/final.gds)"
endef

# A round runs again when the hash of its inputs changes: its script, the
# constraints, its source's hash and the hash of the views it is built on.
# $(call eco_round,LEVEL,ROUND,SOURCE,SOURCE_HASH): one round on SOURCE/final.odb
define eco_round
build/$(1)/eco943/round_$(2)/round.hash: eco/$(1)_$(2).tcl $(ECO_COMMON) constraints/$(1).sdc $(4) \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/views/views.hash)
	$$(hash_stamp)

build/$(1)/eco943/round_$(2)/final.odb: build/$(1)/eco943/round_$(2)/round.hash $(3)/final.odb \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/views/stamp)
	@mkdir -p $$(@D)
	$(call eco_environment,$(1)) FLOW_OUT=$$(@D) ECO_SOURCE=$(3) ECO_ROUND=$(2) \
	  ECO_BASE_TABLE=build/$(1)/eco943/base_cells.txt \
	  $$(PNR) -exit eco/$(1)_$(2).tcl > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	@cat $$(@D)/eco_summary.txt
endef

# $(call eco_level,LEVEL,LAST,LAST_HASH): the ECO database, its views and checks
define eco_level
build/$(1)/eco943/final.odb: $(2)/final.odb
	cp -f $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.gds $(2)/final.spef $$(@D)/

build/$(1)/eco943/final.def build/$(1)/eco943/final.v build/$(1)/eco943/final.gds build/$(1)/eco943/final.spef: \
    build/$(1)/eco943/final.odb ;

build/$(1)/eco943/views/views.hash: $(3) flow/views.tcl constraints/$(1).sdc
	$$(hash_stamp)

build/$(1)/eco943/views/stamp: build/$(1)/eco943/views/views.hash build/$(1)/eco943/final.odb
	@mkdir -p $$(@D)
	@for corner in slow typical fast; do \
	  echo "$(1) ECO view $$$$corner"; \
	  FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_LAYOUT=build/$(1)/eco943 FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner \
	    FLOW_SDC=constraints/$(1).sdc FLOW_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/eco943/views/$($(block)_TOP).lef)" \
	    $$(PNR) -exit flow/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 || { tail -20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	@touch $$@

eco-grid-$(1): build/$(1)/eco943/final.def scripts/check_grid_frozen.py
	$(PYTHON) scripts/check_grid_frozen.py --base $($(1)_ECO_BASE)/final.def --eco build/$(1)/eco943/final.def
	@if cmp -s $($(1)_ECO_BASE)/final.def build/$(1)/eco943/final.def; then \
	  echo "the ECO layout of $(1) equals its base, so every frozen item is unchanged"; fi

.PHONY: eco-$(1) eco-$(1)-views eco-grid-$(1)
eco-$(1): build/$(1)/eco943/final.odb
eco-$(1)-views: build/$(1)/eco943/views/stamp
endef

$(foreach level,$(ECO_LEVELS), \
  $(eval eco_source := $($(level)_ECO_BASE)) \
  $(eval eco_hash := $($(level)_ECO_BASE)/final.hash) \
  $(foreach round,$(call eco_rounds,$(level)), \
    $(eval $(call eco_round,$(level),$(round),$(eco_source),$(eco_hash))) \
    $(eval eco_source := build/$(level)/eco943/round_$(round)) \
    $(eval eco_hash := build/$(level)/eco943/round_$(round)/round.hash)) \
  $(if $(call eco_rounds,$(level)),$(eval $(call eco_level,$(level),$(eco_source),$(eco_hash)))))

# the grid check on its bad input: the bank's base with one M5 strap moved
# sideways must fail
ECO_FAULT_DIR := build/bank/eco943/faults

$(ECO_FAULT_DIR)/strap_moved.def: build/bank/layout/final.def
	@mkdir -p $(@D)
	awk '/^SPECIALNETS/ { inside = 1 } \
	  inside && !done && match($$0, /M5 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    sub(/\( [0-9]+ /, "( " word[7] + 144 " "); sub(/\) \( [0-9]+ /, ") ( " word[11] + 144 " "); done = 1 } \
	  { print }' $< > $@
	@diff $< $@ || true

.PHONY: eco-grid-fault
eco-grid-fault: $(ECO_FAULT_DIR)/strap_moved.def scripts/check_grid_frozen.py
	@if $(PYTHON) scripts/check_grid_frozen.py --base build/bank/layout/final.def --eco $<; then \
	  echo "FAIL grid check passed with a moved strap"; exit 1; \
	else echo "grid check fails as it should with a moved strap"; fi

# the count of touched instances on its bad input: the router's first
# round with a cap of no instance must stop before routing (a cap of 0.01%
# allowed 3, and the round on the gated base touches 2)
.PHONY: eco-cap-fault
eco-cap-fault: $(router_ECO_BASE)/final.odb eco/router_1.tcl $(ECO_COMMON)
	@mkdir -p build/router/eco943/faults
	@if $(call eco_environment,router) FLOW_OUT=build/router/eco943/faults ECO_SOURCE=$(router_ECO_BASE) ECO_ROUND=1 \
	    ECO_BASE_TABLE=build/router/eco943/faults/base_cells.txt ECO_TOUCH_CAP=0 \
	    $(PNR) -exit eco/router_1.tcl > build/router/eco943/faults/cap.log 2>&1; then \
	  echo "FAIL the round passed with a cap of no instance"; exit 1; \
	elif grep -q "over the cap" build/router/eco943/faults/cap.log; then \
	  grep "over the cap" build/router/eco943/faults/cap.log | tail -1; echo "cap check stops the round as it should"; \
	else tail -5 build/router/eco943/faults/cap.log; echo "FAIL the round stopped for another cause"; exit 1; fi

# the routed top of the ECO revision
doc/images/top_eco_route.png: build/top/eco943/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/top/eco943/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.3 \
	  PICTURE_LEFS="$(foreach block,$(top_BLOCKS),build/$(block)/eco943/views/$($(block)_TOP).lef)" \
	  $(PICTURE_TOOL) -exit flow/route_picture.tcl > build/top/eco943/route_picture.log 2>&1 || \
	  { tail -20 build/top/eco943/route_picture.log; exit 1; }

.PHONY: eco-top-picture
eco-top-picture: doc/images/top_eco_route.png
