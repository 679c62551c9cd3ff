# ============================================================================
# model.mk
# Reference model tests and Murphi model checks
# ============================================================================

# ---------------------------------------------------------------- settings
BUILD         ?= build
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC      := cc -std=c11 -O2 -mcx16

# Each switch, flipped, must bring back its counterexample.
ilb_messages_SWITCHES := SELECTOR_CREDIT_ONLY ACCEPT_AHEAD_ONLY TOTAL_DELAY_BOUNDED RETURN_LOSS
ilb_pipeline_SWITCHES := PRESENCE_WITH_SECOND_HALF WRITE_AFTER_CHECK STALL_SEES_EGRESS_POP

MURPHI_MODELS := ilb_messages ilb_pipeline

.PHONY: model model-python model-murphi

model: model-python model-murphi

# ---------------------------------------------------------------- reference model
model-python:
	@mkdir -p $(MODEL_BUILD)
	python3 -m unittest discover -s model -p 'test_*.py' 2>&1 | tee $(MODEL_BUILD)/python.log
	@grep -q '^OK' $(MODEL_BUILD)/python.log

# ---------------------------------------------------------------- Murphi
# $(1) model name
define murphi_rules
$(MODEL_BUILD)/$(1).c: model/murphi/$(1).m
	@mkdir -p $$(@D)
	rumur --threads $(MODEL_THREADS) --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -o $$@ $$< -lpthread

$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1)
	start=$$$$(date +%s); timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1; status=$$$$?; \
	  echo "run time $$$$(($$$$(date +%s) - start)) s" >> $$<.log; exit $$$$status
	grep -q 'No error found' $$<.log
	grep -E 'states, .* rules fired|run time' $$<.log
	@touch $$@

# A variant that passes means that a check no longer sees its case.
$(MODEL_BUILD)/$(1).variants: model/murphi/$(1).m
	@mkdir -p $(MODEL_BUILD)/variants
	@rm -f $$@
	for switch in $$($(1)_SWITCHES); do \
	  variant=$(MODEL_BUILD)/variants/$(1)_$$$$switch; \
	  sed -e "s/^\(  $$$$switch *\): true;/\1: flipped;/" \
	      -e "s/^\(  $$$$switch *\): false;/\1: true;/" \
	      -e "s/^\(  $$$$switch *\): flipped;/\1: false;/" $$< > $$$$variant.m; \
	  ! cmp -s $$< $$$$variant.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --output $$$$variant.c $$$$variant.m || exit 1; \
	  $(MODEL_CC) -o $$$$variant $$$$variant.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $$$$variant > $$$$variant.log 2>&1; then \
	    echo "$(1): $$$$switch flipped was not caught"; exit 1; \
	  fi; \
	  grep -q 'error trace' $$$$variant.log || exit 1; \
	  echo "$(1): $$$$switch flipped: $$$$(grep -A2 'error trace for' $$$$variant.log | tail -1)" | tee -a $$@; \
	done
endef

$(foreach name,$(MURPHI_MODELS),$(eval $(call murphi_rules,$(name))))

model-murphi: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).pass $(MODEL_BUILD)/$(name).variants)
