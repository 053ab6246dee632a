# layout stages of each level: floorplan (outline, macros, taps, scan flops,
# power grid, pins), then placement; a stage runs again only when the hash
# of its inputs changes

LAYOUT_LEVELS := bank router top

# a stage that fails leaves no database behind for the next run to take
.DELETE_ON_ERROR:
LAYOUT_THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PICTURE_TOOL ?= openroad
PYTHON ?= /usr/bin/python3
PNR ?= $(error PNR is not set: tools/tools.mk names the layout tool)

bank_TOP := nrx_bank
router_TOP := nrx_router
top_TOP := nrx_top
top_BLOCKS := bank router
top_CTS_FILES := flow/top_clock.tcl
top_FLOORPLAN_FILES := flow/top_pdn.tcl flow/cluster_pins.tcl
# The router's height leaves the strips above and below it for the top's
# own logic, sized from the top's synthesized area (its summary.txt, which
# synthesis writes beside the netlist).
router_FLOORPLAN_FILES := flow/cluster_pins.tcl build/top/synth/synth.v

LAYOUT_COMMON := flow/setup.tcl flow/query.tcl flow/timing.tcl

# content of the inputs, rewritten only when it changes
define hash_stamp
	@mkdir -p $(@D)
	@cat $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_environment
FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) \
FLOW_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
FLOW_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/views/$($(block)_TOP).lef)" \
FLOW_BLOCK_LIBS_SS="$(foreach block,$($(1)_BLOCKS),build/$(block)/views/$($(block)_TOP)_slow.lib)" \
FLOW_BLOCK_LIBS_FF="$(foreach block,$($(1)_BLOCKS),build/$(block)/views/$($(block)_TOP)_fast.lib)" \
FLOW_BLOCK_GDS="$(foreach block,$($(1)_BLOCKS),build/$(block)/layout/final.gds)" \
FLOW_TOP_SYNTH_SUMMARY=build/top/synth/summary.txt
endef

define layout_level
$(1)_NETLIST ?= build/$(1)/synth/synth.v
$(1)_SDC ?= constraints/$(1).sdc
$(1)_LAYOUT := build/$(1)/layout

$$($(1)_LAYOUT)/floorplan.hash: $$($(1)_NETLIST) $$($(1)_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl \
    flow/$(1)_floorplan.tcl flow/$(1)_pins.tcl flow/scan_swap.tcl flow/pdn.tcl $($(1)_FLOORPLAN_FILES) \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/views/views.hash)
	$$(hash_stamp)

$$($(1)_LAYOUT)/floorplan.odb: $$($(1)_LAYOUT)/floorplan.hash $(foreach block,$($(1)_BLOCKS),build/$(block)/views/stamp)
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) \
	  $$(PNR) -exit flow/floorplan.tcl > $$(@D)/floorplan.log 2>&1 || (tail -20 $$(@D)/floorplan.log; exit 1)

$$($(1)_LAYOUT)/place.hash: $$($(1)_LAYOUT)/floorplan.hash $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl
	$$(hash_stamp)

$$($(1)_LAYOUT)/place.odb: $$($(1)_LAYOUT)/place.hash $$($(1)_LAYOUT)/floorplan.odb
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) \
	  $$(PNR) -exit flow/place.tcl > $$(@D)/place.log 2>&1 || (tail -20 $$(@D)/place.log; exit 1)
	@cat $$(@D)/place_summary.txt

$$($(1)_LAYOUT)/place.def $$($(1)_LAYOUT)/place.v: $$($(1)_LAYOUT)/place.odb ;

# the same placement against the clock of the timing ECO
$$($(1)_LAYOUT)_943/place.hash: $$($(1)_LAYOUT)/place.hash
	$$(hash_stamp)

$$($(1)_LAYOUT)_943/place.odb: $$($(1)_LAYOUT)_943/place.hash $$($(1)_LAYOUT)/floorplan.odb
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) FLOW_FLOORPLAN=$$($(1)_LAYOUT)/floorplan.odb \
	  FLOW_PERIOD_PS=943 $$(PNR) -exit flow/place.tcl > $$(@D)/place.log 2>&1 || (tail -20 $$(@D)/place.log; exit 1)
	@cat $$(@D)/place_summary.txt

doc/images/$(1)_place.png: $$($(1)_LAYOUT)/place.odb flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_LAYOUT)/place.def PICTURE_FILE=$$@ PICTURE_RESOLUTION=0.25 \
	  PICTURE_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/views/$($(block)_TOP).lef)" \
	  $$(PICTURE_TOOL) -exit flow/pictures.tcl > $$($(1)_LAYOUT)/picture.log 2>&1 || (tail -20 $$($(1)_LAYOUT)/picture.log; exit 1)

# landing checks on the placed database; a constraint that matches nothing
# shows as a 'not found' warning in the log
$(1)_GATE_SDC ?= $$($(1)_SDC)
$(1)-gate: $$($(1)_LAYOUT)/place.odb flow/gate_checks.tcl
	$$(call layout_environment,$(1)) FLOW_OUT=$$($(1)_LAYOUT) FLOW_SDC=$$($(1)_GATE_SDC) \
	  $$(PNR) -exit flow/gate_checks.tcl > $$($(1)_LAYOUT)/gate.log 2>&1 || (tail -20 $$($(1)_LAYOUT)/gate.log; exit 1)
	@if grep -i "not found" $$($(1)_LAYOUT)/gate.log; then echo "FAIL constraints that match nothing"; exit 1; fi
	@tail -1 $$($(1)_LAYOUT)/gate.log

.PHONY: $(1)-floorplan $(1)-place $(1)-place-943 $(1)-picture $(1)-gate
$(1)-floorplan: $$($(1)_LAYOUT)/floorplan.odb
$(1)-place: $$($(1)_LAYOUT)/place.odb
$(1)-place-943: $$($(1)_LAYOUT)_943/place.odb
$(1)-picture: doc/images/$(1)_place.png
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Repair sessions after the tree and on global routes: CORNERS:STEP,STEP,
# and :last on each corner's last session, which writes the detailed
# reports and, on global routes, stops a layout far from closure. A session
# of ss+ff repairs FF hold against the references that the ff session
# before it picked, with SS loaded to keep setup.
tree_REPAIR_SESSIONS := ss:setup ff:check ss+ff:hold,scan_en_delay,hold ss:hold ff:check:last ss:check:last
global_route_REPAIR_SESSIONS := ss:setup_keep ff:check ss+ff:hold ss:hold ff:check:last ss:check:last
# The top's hold is repaired once it is routed, on extracted wires
# (routed_repair.tcl): the estimate of its long clock branches on global
# routes ran late at the capturing registers.
top_ROUTED_HOLD := 1
top_global_route_REPAIR_SESSIONS := ss:setup_keep ff:check:last ss:check:last

# Hold margins (ps), from the specification's Hold margins section: every
# end after the tree and on global routes, and the extra at ends reached
# from an input port and at output ports, which covers the move of the
# budget's reference between a level's own session and flat timing.
tree_HOLD_MARGIN := 8
global_route_HOLD_MARGIN := 4
routed_HOLD_MARGIN := 4
bank_INPUT_HOLD := 0
bank_OUTPUT_HOLD := 0
router_INPUT_HOLD := 7
router_OUTPUT_HOLD := 0
top_INPUT_HOLD := 11
top_OUTPUT_HOLD := 11

# $(call repair_sessions,LEVEL,STAGE,IN,OUT,REPORT,SUMMARY)
define repair_sessions
@in=$(3); n=0; for session in $(or $($(1)_$(2)_REPAIR_SESSIONS),$($(2)_REPAIR_SESSIONS)); do n=$$((n + 1)); \
  corner=$${session%%:*}; steps=$${session#*:}; last=; \
  case $$steps in *:last) steps=$${steps%:last}; last=1;; esac; \
  out=$(dir $(4))$(2)_$$n.odb; log=$(dir $(4))$(2)_$$n.log; \
  $(call layout_environment,$(1)) FLOW_OUT=$(dir $(4)) FLOW_CORNERS="$$(echo $$corner | tr + ' ')" FLOW_IN=$$in FLOW_DB_OUT=$$out \
    FLOW_STAGE=$(2) FLOW_ROUTED_HOLD=$($(1)_ROUTED_HOLD) \
    FLOW_HOLD_MARGIN=$($(2)_HOLD_MARGIN) FLOW_INPUT_HOLD=$($(1)_INPUT_HOLD) FLOW_OUTPUT_HOLD=$($(1)_OUTPUT_HOLD) FLOW_REPAIR=$$steps FLOW_SESSION=$(2)_$$n FLOW_REPORT=$(5) FLOW_SUMMARY=$(6) \
    FLOW_LAST=$$last $(PNR) -exit flow/repair.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
  grep -E "^$(2)_$$n" $$log; in=$$out; done; cp $$in $(4); cp $${in%.odb}.def $(basename $(4)).def
endef

# hold repair on the routed level: references picked with FF alone, then
# repair with both corners against them; the database replaces route.odb
define routed_hold
$(call layout_environment,$(1)) FLOW_SOURCE=$(@D)/route.odb FLOW_OUT=$(@D) FLOW_CORNERS=ff \
	  $(PNR) -exit flow/reference.tcl > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
	$(call layout_environment,$(1)) FLOW_OUT=$(@D) FLOW_HOLD_MARGIN=$(routed_HOLD_MARGIN) \
	  FLOW_INPUT_HOLD=$($(1)_INPUT_HOLD) FLOW_OUTPUT_HOLD=$($(1)_OUTPUT_HOLD) \
	  $(PNR) -exit flow/routed_repair.tcl > $(@D)/routed_repair.log 2>&1 || (tail -20 $(@D)/routed_repair.log; exit 1)
	mv $(@D)/route_repaired.odb $(@D)/route.odb
	mv $(@D)/route_repaired.def $(@D)/route.def
endef

# clock tree, routing and the final database of each level, run on its own
# placement; they are not part of make layout
define layout_back
# the repair settings above, so that a change to them redoes the stages
$$($(1)_LAYOUT)/repair_settings.txt: FORCE
	@mkdir -p $$(@D)
	@echo "$(tree_REPAIR_SESSIONS) | $(or $($(1)_global_route_REPAIR_SESSIONS),$(global_route_REPAIR_SESSIONS)) |\
	  $(tree_HOLD_MARGIN) $(global_route_HOLD_MARGIN) $(routed_HOLD_MARGIN) $($(1)_INPUT_HOLD) $($(1)_OUTPUT_HOLD) $($(1)_ROUTED_HOLD)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_LAYOUT)/cts.hash: $$($(1)_LAYOUT)/place.hash $(LAYOUT_COMMON) flow/cts.tcl flow/repair.tcl $($(1)_CTS_FILES) \
    $$($(1)_LAYOUT)/repair_settings.txt
	$$(hash_stamp)

$$($(1)_LAYOUT)/cts.odb: $$($(1)_LAYOUT)/cts.hash $$($(1)_LAYOUT)/place.odb
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) \
	  $$(PNR) -exit flow/cts.tcl > $$(@D)/cts.log 2>&1 || (tail -20 $$(@D)/cts.log; exit 1)
	@grep -E "^(placed|tree|instances|buffers)" $$(@D)/cts_report.txt
	$$(call repair_sessions,$(1),tree,$$(@D)/tree.odb,$$@,$$(@D)/cts_report.txt,$$(@D)/cts_report.txt)

$$($(1)_LAYOUT)/route.hash: $$($(1)_LAYOUT)/cts.hash $(LAYOUT_COMMON) flow/global_route.tcl flow/repair.tcl flow/route.tcl \
    flow/reference.tcl flow/routed_repair.tcl
	$$(hash_stamp)

$$($(1)_LAYOUT)/repaired.odb: $$($(1)_LAYOUT)/route.hash $$($(1)_LAYOUT)/cts.odb
	@rm -f $$(@D)/route_report.txt $$(@D)/route_summary.txt
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) \
	  $$(PNR) -exit flow/global_route.tcl > $$(@D)/global_route.log 2>&1 || (tail -20 $$(@D)/global_route.log; exit 1)
	$$(call repair_sessions,$(1),global_route,$$(@D)/global_route.odb,$$@,$$(@D)/route_report.txt,$$(@D)/route_summary.txt)

$$($(1)_LAYOUT)/route.odb: $$($(1)_LAYOUT)/repaired.odb
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) \
	  $$(PNR) -exit flow/route.tcl > $$(@D)/route.log 2>&1 || (tail -20 $$(@D)/route.log; exit 1)
	$(if $($(1)_ROUTED_HOLD),$$(call routed_hold,$(1)))
	@cat $$(@D)/route_summary.txt

$$($(1)_LAYOUT)/final.hash: $$($(1)_LAYOUT)/route.hash $(LAYOUT_COMMON) flow/finish.tcl
	$$(hash_stamp)

$$($(1)_LAYOUT)/final.odb: $$($(1)_LAYOUT)/final.hash $$($(1)_LAYOUT)/route.odb
	$$(call layout_environment,$(1)) FLOW_OUT=$$(@D) \
	  $$(PNR) -exit flow/finish.tcl > $$(@D)/final.log 2>&1 || (tail -20 $$(@D)/final.log; exit 1)
	@cat $$(@D)/final_summary.txt

$$($(1)_LAYOUT)/final.def $$($(1)_LAYOUT)/final.v: $$($(1)_LAYOUT)/final.odb ;

doc/images/$(1)_route.png: $$($(1)_LAYOUT)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_LAYOUT)/final.def PICTURE_FILE=$$@ PICTURE_RESOLUTION=0.3 \
	  PICTURE_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/views/$($(block)_TOP).lef)" \
	  $$(PICTURE_TOOL) -exit flow/route_picture.tcl > $$($(1)_LAYOUT)/route_picture.log 2>&1 || (tail -20 $$($(1)_LAYOUT)/route_picture.log; exit 1)

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-route-picture
$(1)-cts: $$($(1)_LAYOUT)/cts.odb
$(1)-route: $$($(1)_LAYOUT)/route.odb
$(1)-final: $$($(1)_LAYOUT)/final.odb
$(1)-route-picture: doc/images/$(1)_route.png
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_back,$(level))))

.PHONY: layout pictures floorplan-check layout-check
layout: $(foreach level,$(LAYOUT_LEVELS),$(level)-place)
pictures: $(foreach level,$(LAYOUT_LEVELS),$(level)-picture)

# CI places the bank and holds it to the floorplan and scan targets
floorplan-check: build/bank/layout/place.odb
	$(PYTHON) scripts/check_floorplan.py --level bank --layout build/bank/layout --flow flow

layout-check: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/layout/place.odb)
	$(foreach level,$(LAYOUT_LEVELS),$(PYTHON) scripts/check_floorplan.py --level $(level) \
	  --layout build/$(level)/layout --flow flow \
	  $(foreach block,$($(level)_BLOCKS),--lef build/$(block)/views/$($(block)_TOP).lef) &&) true

# the landing checks seen to fail, each with its own message: a clock on a
# missing port leaves every endpoint unconstrained, and a false path from a
# missing port matches nothing
.PHONY: gate-check-faults
gate-check-faults: build/bank/layout/place.odb
	@for case in "bank_no_clock.sdc:FAIL unconstrained endpoints" "bank_unmatched.sdc:FAIL constraints that match nothing"; do \
	  sdc=tests/cases/$${case%%:*}; message=$${case#*:}; \
	  if $(MAKE) --no-print-directory bank-gate bank_GATE_SDC=$$sdc > build/bank/layout/gate_fault.log 2>&1; then \
	    echo "FAIL gate check passed with $$sdc"; exit 1; \
	  elif grep -q "$$message" build/bank/layout/gate_fault.log; then \
	    echo "gate check fails as it should with $$sdc: $$message"; \
	  else echo "FAIL gate check with $$sdc failed without '$$message'"; tail -5 build/bank/layout/gate_fault.log; exit 1; fi; \
	done

# the tree stage seen to fail on a bank whose SRAM clock pins are on clk
# itself, as they were before they had gates
.PHONY: tree-gate-fault
tree-gate-fault: build/bank/layout/place.odb
	@mkdir -p build/bank/tree_fault
	@$(call layout_environment,bank) FLOW_OUT=build/bank/tree_fault FAULT_SOURCE=build/bank/layout/place.odb \
	  $(PNR) -exit tests/cases/sram_clock_ungated.tcl > build/bank/tree_fault/ungate.log 2>&1 || \
	  { echo "FAIL the ungated bank was not written"; tail -5 build/bank/tree_fault/ungate.log; exit 1; }
	@if $(call layout_environment,bank) FLOW_OUT=build/bank/tree_fault $(PNR) -exit flow/cts.tcl > build/bank/tree_fault/cts.log 2>&1; then \
	  echo "FAIL tree stage passed with SRAM clock pins on clk"; exit 1; \
	elif grep -q "is not driven by a clock gate" build/bank/tree_fault/cts.log; then \
	  echo "tree stage fails as it should with SRAM clock pins on clk: $$(grep -o 'SRAM clock pin [^ ]* is not driven by a clock gate' build/bank/tree_fault/cts.log | head -1)"; \
	else echo "FAIL tree stage failed without naming an ungated SRAM clock pin"; tail -5 build/bank/tree_fault/cts.log; exit 1; fi

# views of each level for the level above and for hand-off: abstract,
# netlist, parasitics and constraints, and Liberty of each corner written in
# a session of its own
define layout_views
$(1)_SIGNED ?= $$($(1)_LAYOUT)

build/$(1)/views/views.hash: $$($(1)_SIGNED)/final.hash flow/views.tcl scripts/abstract_overhang.py $$($(1)_SDC)
	$$(hash_stamp)

build/$(1)/views/stamp: build/$(1)/views/views.hash $$($(1)_SIGNED)/final.odb
	@for corner in slow typical fast; do \
	  echo "$(1) view $$$$corner"; \
	  FLOW_LEVEL=$(1) FLOW_TOP=$($(1)_TOP) FLOW_LAYOUT=$$($(1)_SIGNED) FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner \
	    FLOW_SDC=$$($(1)_SDC) FLOW_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),build/$(block)/views/$($(block)_TOP).lef)" \
	    $$(PNR) -exit flow/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 || { tail -20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/abstract_overhang.py --gds $$($(1)_SIGNED)/final.gds --top $($(1)_TOP) --lef $$(@D)/$($(1)_TOP).lef
	@touch $$@

.PHONY: $(1)-views
$(1)-views: build/$(1)/views/stamp
endef

# hold ECO on the routed top: the few ends that its extraction reads under
# the margin get a delay buffer each, routed incrementally; the signed-off
# top is that database
top_SIGNED := build/top/eco

build/top/eco/final.hash: build/top/layout/final.hash flow/eco_hold.tcl flow/reference.tcl build/top/layout/repair_settings.txt
	$(hash_stamp)

build/top/eco/final.odb: build/top/eco/final.hash build/top/layout/final.odb
	$(call layout_environment,top) FLOW_SOURCE=build/top/layout/final.odb FLOW_OUT=$(@D) FLOW_CORNERS=ff \
	  $(PNR) -exit flow/reference.tcl > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
	$(call layout_environment,top) FLOW_SOURCE=build/top/layout FLOW_OUT=$(@D) FLOW_HOLD_MARGIN=$(routed_HOLD_MARGIN) \
	  FLOW_INPUT_HOLD=$(top_INPUT_HOLD) FLOW_OUTPUT_HOLD=$(top_OUTPUT_HOLD) \
	  $(PNR) -exit flow/eco_hold.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	@cat $(@D)/eco_summary.txt

build/top/eco/final.def build/top/eco/final.v build/top/eco/final.gds: build/top/eco/final.odb ;

.PHONY: top-eco
top-eco: build/top/eco/final.odb

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_views,$(level))))
