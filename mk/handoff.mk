# hand-off of the three revisions to the chip team, from the signed-off builds:
# every level's routed database and GDS, abstract, Liberty at SS, TT and
# FF, netlist, SPEF of each corner and the SDC of each mode, with a
# manifest of every file, its revision, the commit and the sign-off run
# behind it; nothing here is committed

HANDOFF_DIR := build/handoff
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt

base_db = $(if $(filter top,$(1)),build/top/eco,build/$(1)/layout)
eco_db = build/$(1)/eco943
fast_db = build/$(1)/eco909

# $(call handoff_level,REVISION,LEVEL): one level's files and its lines of the manifest
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): handoff-clean
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@test -f $(SIGNOFF_DIR)/$(call $(1)_name,$(2))/report.json || \
	  { echo "FAIL hand-off: no sign-off report for $(call $(1)_name,$(2))"; exit 1; }
	@verdict=$$$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_DIR)/$(call $(1)_name,$(2))/report.json); \
	for file in $(call $(1)_db,$(2))/final.odb $(call $(1)_db,$(2))/final.gds \
	    $(call $(1)_views,$(2))/$($(2)_TOP).lef $(call $(1)_views,$(2))/$($(2)_TOP).v \
	    $(foreach corner,slow typical fast,$(call $(1)_views,$(2))/$($(2)_TOP)_$(corner).lib) \
	    $(call $(1)_views,$(2))/$($(2)_TOP).spef \
	    $(foreach corner,SS FF,$(SIGNOFF_DIR)/$(call $(1)_name,$(2))/parasitics/$(corner).spef) \
	    $($(2)_SDC) \
	    $(foreach mode,func shift,$(SIGNOFF_DIR)/$(call $(1)_name,$(2))/timing/$(mode)/SS/effective.sdc); do \
	  test -f $$$$file || { echo "FAIL hand-off: $$$$file is missing"; exit 1; }; \
	  case $$$$file in \
	    */parasitics/*.spef) target=$($(2)_TOP)_$$$$(basename $$$$file .spef).spef ;; \
	    */timing/*/effective.sdc) target=$($(2)_TOP)_$$$$(basename $$$$(dirname $$$$(dirname $$$$file))).sdc ;; \
	    *.spef) target=$($(2)_TOP)_typical.spef ;; \
	    *) target=$$$$(basename $$$$file) ;; \
	  esac; \
	  cp -f $$$$file $(HANDOFF_DIR)/$(1)/$(2)/$$$$target; \
	  echo "$(1)/$(2)/$$$$target $(1) $$$$(git rev-parse --short HEAD) $(SIGNOFF_DIR)/$(call $(1)_name,$(2)) $$$$verdict"; \
	done > $(HANDOFF_DIR)/$(1)/$(2)/manifest.part
endef

$(foreach rev,base eco fast,$(foreach level,bank router top,$(eval $(call handoff_level,$(rev),$(level)))))

.PHONY: handoff handoff-clean
# From a clean checkout the sign-off is run first; its summary says what
# passed, and the manifest gives each level's verdict.
handoff-clean:
	@test -f $(SIGNOFF_SUMMARY) || $(MAKE) --no-print-directory signoff || true
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)

handoff: $(foreach rev,base eco fast,$(foreach level,bank router top,handoff-$(rev)-$(level)))
	@{ echo "# file, revision, commit, sign-off run and its verdict; base at 0.980 ns, eco at 0.943 ns, fast (the 1.10 GHz grade) at 0.909 ns"; \
	  echo "# the typical SPEF is the layout flow's extraction, SS and FF the sign-off command's"; \
	  cat $(foreach rev,base eco fast,$(foreach level,bank router top,$(HANDOFF_DIR)/$(rev)/$(level)/manifest.part)); \
	  if git status --porcelain --untracked-files=no | grep -q .; then \
	    echo "# the working tree differs from commit $$(git rev-parse --short HEAD)"; fi; } > $(HANDOFF_MANIFEST)
	@echo "hand-off: $$(grep -vc '^#' $(HANDOFF_MANIFEST)) files in $(HANDOFF_DIR), listed in $(HANDOFF_MANIFEST)"

# the top's timing model against its own layout at SS, for each revision;
# the fast model set against the slow layout must fail
MODEL_CHECK_DIR = build/top/model_check_$(REVISION)
model_check_env = FLOW_LEVEL=top FLOW_TOP=nrx_top FLOW_OUT=$(MODEL_CHECK_DIR) FLOW_THREADS=$(LAYOUT_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) MODEL_CORNER=ss $(if $(filter fast,$(REVISION)),MODEL_PERIOD_PS=$(fast_period)) \
  FLOW_BLOCK_LEFS="$(foreach block,bank router,$(call $(REVISION)_views,$(block))/$($(block)_TOP).lef)" \
  FLOW_BLOCK_LIBS_SS="$(foreach block,bank router,$(call $(REVISION)_views,$(block))/$($(block)_TOP)_slow.lib)" \
  FLOW_BLOCK_LIBS_FF="$(foreach block,bank router,$(call $(REVISION)_views,$(block))/$($(block)_TOP)_fast.lib)"

.PHONY: top-model-check top-model-check-fault
top-model-check top-model-check-fault: top-model-check%:
	@mkdir -p $(MODEL_CHECK_DIR)
	$(PYTHON) scripts/model_wrapper.py $(call $(REVISION)_views,top)/nrx_top.v --top nrx_top --out $(MODEL_CHECK_DIR)/wrapper.v
	$(model_check_env) MODEL_SIDE=model MODEL_WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v \
	  MODEL_LIB=$(call $(REVISION)_views,top)/nrx_top_$(if $*,fast,slow).lib \
	  $(PNR) -exit flow/model_check.tcl > $(MODEL_CHECK_DIR)/model.log 2>&1 || { tail -5 $(MODEL_CHECK_DIR)/model.log; exit 1; }
	$(model_check_env) MODEL_SIDE=layout FLOW_LAYOUT=$(patsubst %/,%,$(dir $($(REVISION)_def_top))) \
	  $(PNR) -exit flow/model_check.tcl > $(MODEL_CHECK_DIR)/layout.log 2>&1 || { tail -5 $(MODEL_CHECK_DIR)/layout.log; exit 1; }
	@if [ -n "$*" ]; then \
	  if $(PYTHON) scripts/compare_model.py --model $(MODEL_CHECK_DIR)/model_ss.txt --layout $(MODEL_CHECK_DIR)/layout_ss.txt \
	      > $(MODEL_CHECK_DIR)/fault.log; then echo "FAIL the fast model passed against the slow layout"; exit 1; \
	  else grep -m 1 "^FAIL" $(MODEL_CHECK_DIR)/fault.log; echo "model check fails as it should on the fast model"; fi; \
	else $(PYTHON) scripts/compare_model.py --model $(MODEL_CHECK_DIR)/model_ss.txt --layout $(MODEL_CHECK_DIR)/layout_ss.txt; fi

# the top's timing model against flat timing of the three levels, at SS and
# FF, with the same plain constraints: the chip times the exchange from the
# model, so no port may read more slack there than in flat timing
.PHONY: top-flat-model-check
top-flat-model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	$(PYTHON) scripts/model_wrapper.py $(call $(REVISION)_views,top)/nrx_top.v --top nrx_top --out $(MODEL_CHECK_DIR)/wrapper.v
	@status=0; for corner in ss ff; do \
	  lib=$$(if [ $$corner = ss ]; then echo slow; else echo fast; fi); \
	  $(model_check_env) MODEL_CORNER=$$corner MODEL_SIDE=model MODEL_WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v \
	    MODEL_LIB=$(call $(REVISION)_views,top)/nrx_top_$$lib.lib \
	    $(PNR) -exit flow/model_check.tcl > $(MODEL_CHECK_DIR)/model_$$corner.log 2>&1 || \
	    { tail -5 $(MODEL_CHECK_DIR)/model_$$corner.log; exit 1; }; \
	  $(model_check_env) MODEL_CORNER=$$corner MODEL_SIDE=flat \
	    $(foreach level,top bank router,MODEL_$(shell echo $(level) | tr a-z A-Z)_NETLIST=$(call $(REVISION)_views,$(level))/$($(level)_TOP).v \
	      MODEL_$(shell echo $(level) | tr a-z A-Z)_SPEF=$(call $(REVISION)_views,$(level))/$($(level)_TOP).spef) \
	    $(PNR) -exit flow/model_check.tcl > $(MODEL_CHECK_DIR)/flat_$$corner.log 2>&1 || \
	    { tail -5 $(MODEL_CHECK_DIR)/flat_$$corner.log; exit 1; }; \
	  echo "top model against flat timing at $$corner"; \
	  $(PYTHON) scripts/compare_model.py --against flat --model $(MODEL_CHECK_DIR)/model_$$corner.txt \
	    --layout $(MODEL_CHECK_DIR)/flat_$$corner.txt || status=1; \
	done; exit $$status

