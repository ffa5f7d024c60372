# ============================================================================
# model.mk : Murphi protocol model checks
# ============================================================================

# Included by the top Makefile, or run alone with make -f model/model.mk model.
# Needs rumur and a C compiler on the path, and installs neither.

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD         ?= build
MODEL_BUILD   := $(BUILD)/model
MODELS        := credit credit_live credit_late release
MODELS_BAD    := credit_old_rule credit_no_check credit_late_old_flush

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_LIMIT   := 300

.PHONY: model model-bad $(addprefix model-,$(MODELS)) $(addprefix model-bad-,$(MODELS_BAD))
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.m

model: $(addprefix model-,$(MODELS))

model-bad: $(addprefix model-bad-,$(MODELS_BAD))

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

# Software stops a domain on SEQ_ERR only, so traffic resumes after a flush
# before the stop. A gap of two cycles must not wrap around the cycle
# number, and one slot per domain keeps the run within the limit.
late_stop_sed := -e 's/^\(  LATE_STOP *: *\)false;/\1true;/' \
                 -e 's/^\(  CYCLE_MOD *: *\)2;/\13;/' \
                 -e 's/^\(  SLOTS *: *\)2;/\11;/'

$(MODEL_BUILD)/credit_late.m: $(MODEL_DIR)/credit.m | $(MODEL_BUILD)
	sed $(late_stop_sed) $< > $@
	grep -q '^  LATE_STOP *: *true;' $@
	grep -q '^  CYCLE_MOD *: *3;' $@
	grep -q '^  SLOTS *: *1;' $@

# Bad inputs: the link-up rule before the change, returns applied without
# the check against the slots, and a flush that stops no domain
$(MODEL_BUILD)/credit_old_rule.m: $(MODEL_DIR)/credit.m | $(MODEL_BUILD)
	sed -e 's/^\(  WAIT_DATA *: *\)true;/\1false;/' $< > $@
	grep -q '^  WAIT_DATA *: *false;' $@

$(MODEL_BUILD)/credit_no_check.m: $(MODEL_DIR)/credit.m | $(MODEL_BUILD)
	sed -e 's/^\(  RETURN_CHECK *: *\)true;/\1false;/' $< > $@
	grep -q '^  RETURN_CHECK *: *false;' $@

$(MODEL_BUILD)/credit_late_old_flush.m: $(MODEL_DIR)/credit.m | $(MODEL_BUILD)
	sed $(late_stop_sed) -e 's/^\(  FLUSH_STOP *: *\)true;/\1false;/' $< > $@
	grep -q '^  LATE_STOP *: *true;' $@
	grep -q '^  SLOTS *: *1;' $@
	grep -q '^  FLUSH_STOP *: *false;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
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

# A bad input passes only when its run fails on the named check
model_expect_credit_old_rule       := no credit lost or gained while both ports are up
model_expect_credit_no_check       := credit counter above the slots
model_expect_credit_late_old_flush := no cycle delivered out of order or skipped without SEQ_ERR

$(addprefix model-bad-,$(MODELS_BAD)): model-bad-%: $(MODEL_BUILD)/%
	@cd $(MODEL_BUILD) && \
	timeout $(MODEL_LIMIT) ./$* > $*.log 2>&1; \
	rc=$$?; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $*.log | tail -n 1); \
	if [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; \
	elif grep -q -E '"$(model_expect_$*)" failed|^	*Assertion failed: .*: $(model_expect_$*)$$' $*.log; then \
	  echo "model $*: refused as expected by '$(model_expect_$*)', $$states"; \
	else \
	  grep -A 2 'error trace for' $*.log | head -n 5; \
	  echo "model $*: FAIL, not refused by '$(model_expect_$*)'"; exit 1; \
	fi
