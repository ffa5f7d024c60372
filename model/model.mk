# ============================================================================
# model.mk : Murphi protocol model checks
# ============================================================================

# Included by the top Makefile, or run alone with make -f model/model.mk model.
# Needs rumur and a C compiler on the path, and installs neither.

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODELS      := credit credit_live release

RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_FLAGS := --threads 4 --deadlock-detection stuck --pack-state off
MODEL_LIMIT := 300

.PHONY: model $(addprefix model-,$(MODELS))
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(MODEL_FLAGS) --output $@ $<

# Liveness runs only without faults, because its proof is too slow with them
$(MODEL_BUILD)/credit_live.m: $(MODEL_DIR)/credit.m | $(MODEL_BUILD)
	sed -e 's/^\(  MAX_EVENTS *: *\)[0-9]*;/\10;/' \
	    -e 's/^\(  CHECK_LIVE *: *\)false;/\1true;/' $< > $@
	grep -q '^  MAX_EVENTS *: *0;' $@
	grep -q '^  CHECK_LIVE *: *true;' $@

$(MODEL_BUILD)/credit_live.c: $(MODEL_BUILD)/credit_live.m
	$(RUMUR) $(MODEL_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, crashes or reports any error fails
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@cd $(MODEL_BUILD) && \
	start=$$(date +%s) && \
	timeout $(MODEL_LIMIT) ./$* > $*.log 2>&1; \
	rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $*.log | tail -n 1); \
	if [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $*.log; then \
	  grep -A 2 'error trace for\|violated\|not hit' $*.log | head -n 20; \
	  echo "model $*: FAIL after $$seconds s, see $(MODEL_BUILD)/$*.log"; exit 1; \
	else \
	  echo "model $*: pass, $$states in $$seconds s"; \
	fi
