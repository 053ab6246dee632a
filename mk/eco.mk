# Timing ECOs on the routed layouts, in two revisions: the 1.06 GHz ECO
# (eco943, 0.943 ns) on each level's signed-off base, and the 1.10 GHz speed
# grade (eco909, 0.909 ns), whose rounds go on from the 1.06 GHz database.
# Round N of a level is eco/LEVEL_N.tcl, run on the database of the round
# before it. Rounds 1 are the 1.06 GHz ECO's; the grade's are numbered
# after them. Every round counts its changes against the base's instance
# table, which round 1 writes from the base.

ECO_LEVELS := bank router top
ECO_REVISIONS := eco943 eco909
eco943_PERIOD_PS := 943
eco909_PERIOD_PS := 909
eco943_FIRST_ROUND := 1
eco909_FIRST_ROUND := 2
ECO_COMMON := eco/start.tcl eco/finish.tcl $(LAYOUT_COMMON)
PNR ?= $(error PNR is not set: tools/tools.mk names the layout tool)

bank_ECO_BASE := build/bank/layout
router_ECO_BASE := build/router/layout
top_ECO_BASE := build/top/eco
all_eco_rounds = $(sort $(patsubst eco/$(1)_%.tcl,%,$(wildcard eco/$(1)_[0-9]*.tcl)))
# $(call eco_rounds,LEVEL,REVISION): the rounds of one revision
eco_rounds = $(if $(filter eco943,$(2)),$(filter 1,$(call all_eco_rounds,$(1))),$(filter-out 1,$(call all_eco_rounds,$(1))))

# The top is built on the partitions' views of the same revision.
# $(call eco_environment,LEVEL,REVISION)
define eco_environment
FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_SDC=constraints/$(1).sdc FLOW_THREADS=$(LAYOUT_THREADS) \
PLATFORM_DIR=$(PLATFORM_DIR) ECO_PERIOD_PS=$($(2)_PERIOD_PS) \
FLOW_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/$(2)/views/$($(block)_TOP).lef)" \
FLOW_BLOCK_LIBS_SS="$(foreach block,$($(1)_BLOCKS),build/$(block)/$(2)/views/$($(block)_TOP)_slow.lib)" \
FLOW_BLOCK_LIBS_FF="$(foreach block,$($(1)_BLOCKS),build/$(block)/$(2)/views/$($(block)_TOP)_fast.lib)" \
FLOW_BLOCK_GDS="$(foreach block,$($(1)_BLOCKS),build/$(block)/$(2)/final.gds)"
endef

# The grade's rounds repair hold as the base's routed repair does: at the
# routed margin, with the port extras of each level, and FF against the
# references that a session of FF alone picks on the round's source.
define eco909_round_setup
	$(call eco_environment,$(1),eco909) FLOW_SOURCE=$(3)/final.odb FLOW_OUT=$$(@D) FLOW_CORNERS=ff \
	  FLOW_PERIOD_PS=$(eco909_PERIOD_PS) \
	  $$(PNR) -exit flow/reference.tcl > $$(@D)/reference.log 2>&1 || { tail -20 $$(@D)/reference.log; exit 1; }
endef
eco909_round_environment = FLOW_HOLD_MARGIN=$(routed_HOLD_MARGIN) FLOW_INPUT_HOLD=$($(1)_INPUT_HOLD) \
  FLOW_OUTPUT_HOLD=$($(1)_OUTPUT_HOLD)
eco909_round_inputs = flow/reference.tcl build/$(1)/layout/repair_settings.txt

# A round runs again when the hash of its inputs changes: its script, the
# constraints, its source's hash and the hash of the views it is built on.
# $(call eco_round,LEVEL,ROUND,SOURCE,SOURCE_HASH,REVISION)
define eco_round
build/$(1)/$(5)/round_$(2)/round.hash: eco/$(1)_$(2).tcl $(ECO_COMMON) constraints/$(1).sdc $(4) \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/$(5)/views/views.hash) $(call $(5)_round_inputs,$(1))
	$$(hash_stamp)

build/$(1)/$(5)/round_$(2)/final.odb: build/$(1)/$(5)/round_$(2)/round.hash $(3)/final.odb \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/$(5)/views/stamp)
	@mkdir -p $$(@D)
	$(call $(5)_round_setup,$(1),$(2),$(3))
	$(call eco_environment,$(1),$(5)) FLOW_OUT=$$(@D) ECO_SOURCE=$(3) ECO_ROUND=$(2) \
	  ECO_BASE_TABLE=build/$(1)/eco943/base_cells.txt $(call $(5)_round_environment,$(1)) \
	  $$(PNR) -exit eco/$(1)_$(2).tcl > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	@cat $$(@D)/eco_summary.txt
endef

# $(call eco_level,LEVEL,LAST,LAST_HASH,REVISION): the revision's database,
# its views and checks
define eco_level
build/$(1)/$(4)/final.odb: $(2)/final.odb
	@mkdir -p $$(@D)
	cp -f $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.gds $(2)/final.spef $$(@D)/

build/$(1)/$(4)/final.def build/$(1)/$(4)/final.v build/$(1)/$(4)/final.gds build/$(1)/$(4)/final.spef: \
    build/$(1)/$(4)/final.odb ;

build/$(1)/$(4)/views/views.hash: $(3) flow/views.tcl scripts/abstract_overhang.py constraints/$(1).sdc
	$$(hash_stamp)

build/$(1)/$(4)/views/stamp: build/$(1)/$(4)/views/views.hash build/$(1)/$(4)/final.odb
	@mkdir -p $$(@D)
	@for corner in slow typical fast; do \
	  echo "$(1) $(4) view $$$$corner"; \
	  FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_LAYOUT=build/$(1)/$(4) FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner \
	    FLOW_SDC=constraints/$(1).sdc FLOW_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_PERIOD_PS=$($(4)_PERIOD_PS) \
	    FLOW_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/$(4)/views/$($(block)_TOP).lef)" \
	    $$(PNR) -exit flow/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 || { tail -20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/abstract_overhang.py --gds build/$(1)/$(4)/final.gds --top $($(1)_TOP) --lef $$(@D)/$($(1)_TOP).lef
	@touch $$@

eco-grid-$(1)$(if $(filter eco909,$(4)),-fast): build/$(1)/$(4)/final.def scripts/check_grid_frozen.py
	$(PYTHON) scripts/check_grid_frozen.py --base $($(1)_ECO_BASE)/final.def --eco build/$(1)/$(4)/final.def
	@if cmp -s $($(1)_ECO_BASE)/final.def build/$(1)/$(4)/final.def; then \
	  echo "the $(4) layout of $(1) equals its base, so every frozen item is unchanged"; fi

.PHONY: eco-$(1)$(if $(filter eco909,$(4)),-fast) eco-$(1)$(if $(filter eco909,$(4)),-fast)-views eco-grid-$(1)$(if $(filter eco909,$(4)),-fast)
eco-$(1)$(if $(filter eco909,$(4)),-fast): build/$(1)/$(4)/final.odb
eco-$(1)$(if $(filter eco909,$(4)),-fast)-views: build/$(1)/$(4)/views/stamp
endef

# The 1.06 GHz rounds start on the base, the grade's on the last 1.06 GHz
# round.
$(foreach level,$(ECO_LEVELS), \
  $(eval eco_source := $($(level)_ECO_BASE)) \
  $(eval eco_hash := $($(level)_ECO_BASE)/final.hash) \
  $(foreach revision,$(ECO_REVISIONS), \
    $(foreach round,$(call eco_rounds,$(level),$(revision)), \
      $(eval $(call eco_round,$(level),$(round),$(eco_source),$(eco_hash),$(revision))) \
      $(eval eco_source := build/$(level)/$(revision)/round_$(round)) \
      $(eval eco_hash := build/$(level)/$(revision)/round_$(round)/round.hash)) \
    $(if $(call eco_rounds,$(level),$(revision)),$(eval $(call eco_level,$(level),$(eco_source),$(eco_hash),$(revision))))))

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
	@if $(call eco_environment,router,eco943) FLOW_OUT=build/router/eco943/faults ECO_SOURCE=$(router_ECO_BASE) ECO_ROUND=1 \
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

# Slack census of a level's routed layout at a revision's clock, setup at SS
# and hold at FF, each in a session of that corner alone (slack_census.tcl).
# The grade's first record reads the 1.06 GHz layouts at 0.909 ns with
# CENSUS_LAYOUT=eco943; the top then reads the partitions' 1.06 GHz views.
CENSUS_LAYOUT ?= eco909
CENSUS_PERIOD_PS ?= $(eco909_PERIOD_PS)
CENSUS_OUT ?= build/$(LEVEL)/$(CENSUS_LAYOUT)/census
.PHONY: eco-slack-census
eco-slack-census:
	@test -n "$(LEVEL)" || { echo "FAIL LEVEL is not set"; exit 1; }
	@mkdir -p $(CENSUS_OUT)
	@for corner in ss ff; do \
	  $(call eco_environment,$(LEVEL),$(CENSUS_LAYOUT)) FLOW_LAYOUT=build/$(LEVEL)/$(CENSUS_LAYOUT) FLOW_OUT=$(CENSUS_OUT) \
	    FLOW_CORNERS=$$corner FLOW_PERIOD_PS=$(CENSUS_PERIOD_PS) \
	    $(PNR) -exit flow/slack_census.tcl > $(CENSUS_OUT)/census_$$corner.log 2>&1 || \
	    { tail -20 $(CENSUS_OUT)/census_$$corner.log; exit 1; }; \
	  cat $(CENSUS_OUT)/census_$$corner.txt || exit 1; \
	done

# the routed top of the 1.10 GHz grade
doc/images/top_fast_route.png: build/top/eco909/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/top/eco909/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.3 \
	  PICTURE_LEFS="$(foreach block,$(top_BLOCKS),build/$(block)/eco909/views/$($(block)_TOP).lef)" \
	  $(PICTURE_TOOL) -exit flow/route_picture.tcl > build/top/eco909/route_picture.log 2>&1 || \
	  { tail -20 build/top/eco909/route_picture.log; exit 1; }

.PHONY: fast-top-picture
fast-top-picture: doc/images/top_fast_route.png
