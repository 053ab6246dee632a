FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
TOOL_THREADS ?= 3
EQUIV_WALL_S ?= 3600

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
SIMULATOR ?= poppy

SYNTH_LEVELS := bank router top

synth_top_bank := nrx_bank
synth_top_router := nrx_router
synth_top_top := nrx_top

# the partitions are hardened, so the top is built with them as black boxes
synth_boxes_top := nrx_bank nrx_router

# the level's RTL as its design file lists it, else every file under rtl/
synth_design_bank := designs/bank.json
synth_design_router := designs/router.json
synth_design_top := design.json
design_files = $(if $(wildcard $(synth_design_$(1))),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(synth_design_$(1))),$(sort $(wildcard rtl/*.sv)))

# slow corner: rvt, lvt, slvt, then the srams
synth_lib_dir := $(PLATFORM_DIR)/lib/NLDM
synth_libs := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(synth_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(synth_lib_dir)/fakeram_256x64.lib $(synth_lib_dir)/fakeregfile_128x64.lib

.PHONY: FORCE synth-all equiv-all
FORCE:

synth-all: $(addprefix synth-,$(SYNTH_LEVELS))
equiv-all: $(addprefix equiv-,$(SYNTH_LEVELS))

# A stage runs again only when the content of its inputs changes. It depends on a hash of them,
# which is written anew only when it differs.
define update_hash
sha256sum | cut -d' ' -f1 > $(1).new; if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define level_rules

synth_command_$(1) = $(GATESYN) tools/synth.tcl top=$(synth_top_$(1)) out=$(BUILD_DIR)/$(1)/synth \
    sdc=constraints/$(1).sdc platform=$(PLATFORM_DIR) threads=$(TOOL_THREADS) \
    $(if $(synth_boxes_$(1)),blackbox=$(subst $(eval) ,$(comma),$(synth_boxes_$(1)))) $$(call design_files,$(1))

$(BUILD_DIR)/$(1)/synth/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@{ $(GATESYN) --version; echo '$$(synth_command_$(1))'; cat tools/synth.tcl constraints/$(1).sdc /opt/signoff/sdc.tcl $$(call design_files,$(1)); } | $$(call update_hash,$$@)

$(BUILD_DIR)/$(1)/synth/synth.v: $(BUILD_DIR)/$(1)/synth/inputs.sha
	rm -rf $$(@D)/stages
	$$(synth_command_$(1)) > $$(@D)/synth.log 2>&1 || { rm -f $$@; tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h FLOW-040 $$(@D)/synth.log
	@cat $$(@D)/summary.txt

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/synth/synth.v

$(BUILD_DIR)/$(1)/equiv/inputs.sha: $(BUILD_DIR)/$(1)/synth/synth.v FORCE
	@mkdir -p $$(@D)
	@{ $(EQCHECK) --version; $(GATESYN) --version; echo '$(EQUIV_WALL_S) $(synth_boxes_$(1))'; cat tools/tools.mk tools/equiv.sh $(BUILD_DIR)/$(1)/synth/synth.v $$(call design_files,$(1)); } | $$(call update_hash,$$@)

$(BUILD_DIR)/$(1)/equiv/passed: $(BUILD_DIR)/$(1)/equiv/inputs.sha
	rm -f $$@
	@echo "$(EQCHECK) on $(BUILD_DIR)/$(1)/synth/synth.v against $(synth_top_$(1))"
	@GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $$(@D) $(synth_top_$(1)) $(BUILD_DIR)/$(1)/synth/synth.v $(BUILD_DIR)/$(1)/synth/stages \
	    "$(synth_libs)" "$(synth_boxes_$(1))" $(TOOL_THREADS) $(EQUIV_WALL_S) $$(call design_files,$(1)) \
	    || { tail -30 $$(@D)/eqcheck.log; exit 1; }
	@grep -h Verdict $$(@D)/eqcheck.log | cut -c1-160
	@tail -1 $$(@D)/eqcheck.log
	touch $$@

equiv-$(1): $(BUILD_DIR)/$(1)/equiv/passed

endef

comma := ,
$(foreach level,$(SYNTH_LEVELS),$(eval $(call level_rules,$(level))))

# The placed bank, with its stitched scan outputs left out of both sides and
# scan_en held at 0, against the RTL: the last netlist of the landing flow.
$(BUILD_DIR)/bank/equiv_place/passed: $(BUILD_DIR)/bank/layout/place.odb scripts/strip_ports.py tools/equiv.sh
	rm -f $@
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_ports.py $(BUILD_DIR)/bank/layout/place.v $(@D)/place_noscan.v --top nrx_bank --port scan_out
	@GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $(@D) nrx_bank $(@D)/place_noscan.v $(BUILD_DIR)/bank/synth/stages \
	    "$(synth_libs)" "" $(TOOL_THREADS) $(EQUIV_WALL_S) --remove-port scan_out $(call design_files,bank) \
	    || { tail -30 $(@D)/eqcheck.log; exit 1; }
	@grep -h Verdict $(@D)/eqcheck.log | cut -c1-160
	@tail -1 $(@D)/eqcheck.log
	touch $@

.PHONY: equiv-bank-place
equiv-bank-place: $(BUILD_DIR)/bank/equiv_place/passed

# simulator for the project's own checks (mk/checks.mk)
# $(call simulate,FILE_LIST,TOP,DEFINES,PLUSARGS): a four-state run that fails on $error.
# Timing in the cell models is left out, because the RTL and the placed
# netlists carry no delays and zero-width checks would only give x.
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 2
simulate = $(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) --seed 1 \
    -f $(1) --top $(2) $(addprefix -D ,$(3)) $(4)
