# cells that synthesis did not make, by class and stage, in a build's
# layouts of both revisions; a released build is read only, so its tables
# go to a folder given as CENSUS_OUT
CENSUS_BUILD ?= build
CENSUS_OUT ?= $(CENSUS_BUILD)/census
PYTHON ?= /usr/bin/python3

.PHONY: cell-census
cell-census:
	@start=$$(date +%s); \
	$(PYTHON) scripts/cell_census.py --build $(CENSUS_BUILD) --out $(CENSUS_OUT) && \
	echo "cell census in $$(( $$(date +%s) - start )) s"

# hold cells of a build's base that no one-corner check at the stated
# margins needs: each level timed in a session of one corner at each
# period, then a dry run of the top's second ECO round over every hold cell
HOLD_CENSUS_OUT ?= $(CENSUS_OUT)
HOLD_CENSUS_PERIOD ?= 943
HOLD_CENSUS_PERIODS ?= 943 980
HOLD_CENSUS_THREADS ?= 4
HOLD_CENSUS_MARGINS ?= --end-margin 8 --top-output-margin 19 --top-input-margin 10 --low-margin 4 --cushion 3
hold_census_levels := bank router top

# the top's signed-off base is its hold ECO, timed on the partitions' base views
hold_census_db_bank := $(CENSUS_BUILD)/bank/layout
hold_census_db_router := $(CENSUS_BUILD)/router/layout
hold_census_db_top := $(CENSUS_BUILD)/top/eco
hold_census_blocks_top := bank:nrx_bank router:nrx_router
hold_census_libs = $(foreach block,$(hold_census_blocks_$(1)),$(CENSUS_BUILD)/$(firstword $(subst :, ,$(block)))/views/$(lastword $(subst :, ,$(block)))_$(2).lib)
hold_census_lefs = $(foreach block,$(hold_census_blocks_$(1)),$(CENSUS_BUILD)/$(firstword $(subst :, ,$(block)))/views/$(lastword $(subst :, ,$(block))).lef)
hold_census_lib_corner := ss:slow ff:fast

hold_census_sessions := $(foreach level,$(hold_census_levels),$(foreach corner,ss ff,$(foreach period,$(HOLD_CENSUS_PERIODS),$(HOLD_CENSUS_OUT)/$(level)_$(corner)_$(period).txt)))

$(HOLD_CENSUS_OUT)/hold_cells_%.tsv: scripts/hold_cells.py scripts/cell_census.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/hold_cells.py --build $(CENSUS_BUILD) --out $(@D)

# $(call hold_census_session,LEVEL,CORNER,PERIOD)
define hold_census_session
$(HOLD_CENSUS_OUT)/$(1)_$(2)_$(3).txt: flow/hold_census.tcl constraints/$(1).sdc \
    $(if $(filter $(3),$(HOLD_CENSUS_PERIOD)),$(HOLD_CENSUS_OUT)/hold_cells_$(1).tsv)
	@mkdir -p $$(@D)
	CENSUS_CORNER=$(2) CENSUS_PERIOD=$(3) CENSUS_DB=$(hold_census_db_$(1))/final.odb \
	  CENSUS_SPEF=$(hold_census_db_$(1))/final.spef CENSUS_SDC=constraints/$(1).sdc CENSUS_FILE=$$@ \
	  CENSUS_CELLS="$(if $(filter $(3),$(HOLD_CENSUS_PERIOD)),$(HOLD_CENSUS_OUT)/hold_cells_$(1).tsv)" \
	  FLOW_BLOCK_LEFS="$(call hold_census_lefs,$(1))" \
	  FLOW_BLOCK_LIBS="$(call hold_census_libs,$(1),$(lastword $(subst :, ,$(filter $(2):%,$(hold_census_lib_corner)))))" \
	  FLOW_THREADS=$(HOLD_CENSUS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(PNR) -exit flow/hold_census.tcl > $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; exit 1; }
	@tail -1 $$(basename $$@).log
endef

$(foreach level,$(hold_census_levels),$(foreach corner,ss ff,$(foreach period,$(HOLD_CENSUS_PERIODS), \
  $(eval $(call hold_census_session,$(level),$(corner),$(period))))))

.PHONY: hold-census
hold-census: $(hold_census_sessions) scripts/hold_census.py
	$(PYTHON) scripts/hold_census.py --tables $(HOLD_CENSUS_OUT) --period $(HOLD_CENSUS_PERIOD) \
	  --periods $(HOLD_CENSUS_PERIODS) $(HOLD_CENSUS_MARGINS)
	@column -t -s "$$(printf '\t')" $(HOLD_CENSUS_OUT)/removable.tsv

# hold of every end under 40 ps in flat timing at FF, in both modes, against
# each level's own census of the same build and period
FLAT_SOURCE ?= build
CENSUS_TABLES ?= $(HOLD_CENSUS_OUT)
OUT ?= $(FLAT_SOURCE)/flat_own_hold
FLAT_OWN_MODES := func shift
flat_own_views = $(FLAT_SOURCE)/$(patsubst build/%,%,$(call $(REVISION)_views,$(1)))

.PHONY: flat-own-hold
flat-own-hold: flow/flat_timing.tcl scripts/flat_own_hold.py
	@mkdir -p $(OUT)
	@start=$$(date +%s); \
	for mode in $(FLAT_OWN_MODES); do \
	  rm -f $(OUT)/$${mode}_ff/hold_ends.txt; \
	  FLAT_HOLD_ENDS=1 FLOW_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_OUT=$(OUT) FLAT_MODE=$$mode \
	    FLAT_CORNER=ff CLK_PERIOD=$($(REVISION)_period) \
	    $(foreach level,top bank router,FLAT_$(shell echo $(level) | tr a-z A-Z)_NETLIST=$(call flat_own_views,$(level))/$($(level)_TOP).v \
	      FLAT_$(shell echo $(level) | tr a-z A-Z)_SPEF=$(call flat_own_views,$(level))/$($(level)_TOP).spef) \
	    $(PNR) -exit flow/flat_timing.tcl > $(OUT)/$${mode}_ff.log 2>&1; \
	  grep -h '^flat\|^FLAT\|^FAIL' $(OUT)/$${mode}_ff/summary.txt 2>/dev/null; \
	  $(PYTHON) scripts/flat_own_hold.py --flat $(OUT)/$${mode}_ff/hold_ends.txt --tables $(CENSUS_TABLES) \
	    --corner ff --period $($(REVISION)_period) | tee $(OUT)/$${mode}_ff/flat_own_hold.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done; \
	echo "flat against own hold in $$(( $$(date +%s) - start )) s"

# TT power of a build's levels by part (SRAM pins, sign-off's SRAM figures,
# clock tree, registers, other cells and leakage), in the testbench's
# sustained workload and with no traffic, against sign-off's own tables
POWER_CENSUS_OUT ?= $(CENSUS_OUT)/power
POWER_CENSUS_THREADS ?= 4
POWER_CENSUS_TOLERANCE ?= 0.1
POWER_CENSUS_SRAMS ?= bank:fakeregfile_128x64=8,fakeram_256x64=4 router: top:
POWER_CENSUS_IR_MW ?= fakeregfile_128x64=1.5,fakeram_256x64=2.5
POWER_CENSUS_HELD_HIGH ?= rst_n presetn
power_census_levels := bank router top
power_census_revisions := base eco fast
power_census_cases := workload idle

# the top's signed-off base is its hold ECO; its routed layout before that
# is timed for leakage alone, since no activity of the testbench names its cells
power_census_db_base = $(CENSUS_BUILD)/$(1)/$(if $(filter top,$(1)),eco,layout)/final.odb
power_census_db_eco = $(CENSUS_BUILD)/$(1)/eco943/final.odb
power_census_db_fast = $(CENSUS_BUILD)/$(1)/eco909/final.odb
power_census_db_routed = $(CENSUS_BUILD)/$(1)/layout/final.odb
power_census_spef_base = $(CENSUS_BUILD)/signoff/$(1)/parasitics/TT.spef
power_census_spef_eco = $(CENSUS_BUILD)/signoff/$(1)_eco/parasitics/TT.spef
power_census_spef_fast = $(CENSUS_BUILD)/signoff/$(1)_fast/parasitics/TT.spef
power_census_spef_routed = $(CENSUS_BUILD)/$(1)/layout/final.spef
power_census_activity_base = $(CENSUS_BUILD)/signoff/$(1)/activity/activity.tcl
power_census_activity_eco = $(CENSUS_BUILD)/signoff/$(1)_eco/activity/activity.tcl
power_census_activity_fast = $(CENSUS_BUILD)/signoff/$(1)_fast/activity/activity.tcl
power_census_views_base = $(CENSUS_BUILD)/$(1)/views
power_census_views_eco = $(CENSUS_BUILD)/$(1)/eco943/views
power_census_views_fast = $(CENSUS_BUILD)/$(1)/eco909/views
power_census_views_routed = $(CENSUS_BUILD)/$(1)/views
power_census_period = $(or $($(1)_period),$(base_period))
power_census_blocks_top := bank:nrx_bank router:nrx_router
power_census_libs = $(foreach block,$(power_census_blocks_$(1)), \
  $(call power_census_views_$(2),$(firstword $(subst :, ,$(block))))/$(lastword $(subst :, ,$(block)))_typical.lib)

power_census_sessions := $(foreach level,$(power_census_levels),$(foreach revision,$(power_census_revisions), \
  $(foreach case,$(power_census_cases),$(POWER_CENSUS_OUT)/$(level)_$(revision)_$(case)/instances.tsv))) \
  $(POWER_CENSUS_OUT)/top_routed_idle/instances.tsv

# a build with a hand-off manifest is a release and stays as it was written
power_census_in_release = $(and $(wildcard $(CENSUS_BUILD)/handoff/MANIFEST.txt), \
  $(filter $(abspath $(CENSUS_BUILD))/%,$(abspath $(POWER_CENSUS_OUT))))

# $(call power_census_session,LEVEL,REVISION,CASE)
define power_census_session
$(POWER_CENSUS_OUT)/$(1)_$(2)_$(3)/instances.tsv: flow/power_census.tcl constraints/$(1).sdc
	@$$(if $$(power_census_in_release),echo "POWER CENSUS FAIL: $(POWER_CENSUS_OUT) lies in a released build; give CENSUS_OUT"; exit 1)
	@mkdir -p $$(@D)
	POWER_DB=$(call power_census_db_$(2),$(1)) POWER_SPEF=$(call power_census_spef_$(2),$(1)) \
	  POWER_SDC=constraints/$(1).sdc POWER_OUT=$$(@D) CLK_PERIOD=$(call power_census_period,$(2)) \
	  POWER_ACTIVITY=$(if $(filter workload,$(3)),$(call power_census_activity_$(2),$(1))) \
	  POWER_HELD_HIGH="$(POWER_CENSUS_HELD_HIGH)" FLOW_BLOCK_LIBS="$(call power_census_libs,$(1),$(2))" \
	  FLOW_THREADS=$(POWER_CENSUS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(PNR) -exit flow/power_census.tcl > $$(@D).log 2>&1 || { tail -5 $$(@D).log; exit 1; }
	@tail -1 $$(@D).log
endef

$(foreach level,$(power_census_levels),$(foreach revision,$(power_census_revisions),$(foreach case,$(power_census_cases), \
  $(eval $(call power_census_session,$(level),$(revision),$(case))))))
$(eval $(call power_census_session,top,routed,idle))

.PHONY: power-census
power-census: $(power_census_sessions) scripts/power_census.py
	$(PYTHON) scripts/power_census.py --build $(CENSUS_BUILD) --tables $(POWER_CENSUS_OUT) \
	  --srams $(POWER_CENSUS_SRAMS) --ir-mw $(POWER_CENSUS_IR_MW) --tolerance $(POWER_CENSUS_TOLERANCE)
