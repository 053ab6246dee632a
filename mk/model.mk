# murphi models of the combining protocol, run outside CI

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model model-tools model-r1 model-mutants

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# $(call model_check,run name,model,sed expression,expected error or empty for a pass)
# a run that reaches the timeout fails, since its result is unknown
define model_check
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$(1): $$states ($$seconds s wall)"; \
	if [ $$rc -eq 124 ]; then echo "$(1): timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log; echo "$(1): FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$rc -eq 0 ] || ! grep -q '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): expected counterexample '$(4)' not found"; exit 1; fi; \
	  echo "$(1): counterexample found as expected: $(4)"; \
	fi
endef

model: model-tools
	$(call model_check,messages,nrx_messages,,)
	$(call model_check,messages_data,nrx_messages,s/GROUPS : 4/GROUPS : 3/;s/DATA : false/DATA : true/,)
	$(call model_check,messages_mixed,nrx_messages,s/GROUPS : 4/GROUPS : 5/;s/LOWER_ROOTS : 0/LOWER_ROOTS : 2/,)
	$(call model_check,steps,nrx_steps,,)
	$(call model_check,lane,nrx_lane,,)
	$(call model_check,lane_finals,nrx_lane,s/LOADER_OPS : 1/LOADER_OPS : 0/;s/FINAL_WORDS : false/FINAL_WORDS : true/,)

# one shared class between the chips deadlocks them
model-r1: model-tools
	$(call model_check,messages_r1,nrx_messages,s/MERGED_CLASSES : false/MERGED_CLASSES : true/,deadlock)

# every check is seen to fail once on a broken design
model-mutants: model-r1
	$(call model_check,messages_r5,nrx_messages,s/COUNT_AT_ZERO : false/COUNT_AT_ZERO : true/,step drop)
	$(call model_check,messages_cyclic,nrx_messages,s/LOWER_ROOTS : 0/LOWER_ROOTS : 2/;s/CYCLIC_ROOTS : false/CYCLIC_ROOTS : true/,deadlock)
	$(call model_check,steps_own,nrx_steps,s/SYSTEM_BARRIER : true/SYSTEM_BARRIER : false/,false step_done)
	$(call model_check,steps_hold,nrx_steps,s/SYSTEM_BARRIER : true/SYSTEM_BARRIER : false/;s/HOLD_AT_ROOT : false/HOLD_AT_ROOT : true/,deadlock)
	$(call model_check,messages_merge,nrx_messages,s/GROUPS : 4/GROUPS : 2/;s/DATA : false/DATA : true/;s/partials\[chip\]\[g\].seen1 | m.seen1/m.seen1/,root partial differs)
	$(call model_check,lane_w3,nrx_lane,s/W3_BYPASS : true/W3_BYPASS : false/,merged partial differs)
	$(call model_check,lane_r3,nrx_lane,s/LOADER_OPS : 1/LOADER_OPS : 0/;s/DESC_BYPASS : true/DESC_BYPASS : false/,stale last value)
	$(call model_check,lane_r8,nrx_lane,s/WRITE_BACK_CANCEL : true/WRITE_BACK_CANCEL : false/,empty lane holds the in-order reference)
	$(call model_check,lane_hold,nrx_lane,s/HOLD_WRITE_STAGES : true/HOLD_WRITE_STAGES : false/,merged partial differs)
