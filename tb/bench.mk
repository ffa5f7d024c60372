# ============================================================================
# bench.mk : testbench runs in Verilator and in the simulator
# ============================================================================

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
BENCH_DIR     ?= build/bench
BENCH_FILES   := tb/files.f
BENCH_TOP     := ctu_tb
BENCH_PERIOD  := 1.0
BENCH_SEED    := 1
BENCH_RUNS    := workload latency+release_rate fabout_stall+fabout_resume credit link_error+discard \
                 partner_reset+credit_split+flush_order core_reset+apb_reset+apb_refusal registers+mbist+queue_code \
                 link_up+flush_preset+ack_hold fab_error+lane_order+fabin_rate+beat_index ecc_count restart+credit_wrap
BENCH_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)

# A run joins parts with '+', since the sign-off bench takes at most twelve.
# Plusargs beyond +test, as in the design's bench entry, are keyed by the run
# with '+' written as '_'.
BENCH_ARGS_registers_mbist_queue_code := +sram_flip_key=5EC0DED1 +sram_flip_bits=1000 +sram_flip_code=C0DE5E
BENCH_ARGS_ecc_count                  := +sram_upset_all=1

# Sets args_RUN for every run, for the loops below
bench_key        = $(subst +,_,$(1))
bench_args_table = $(foreach run,$(BENCH_RUNS),args_$(call bench_key,$(run))='$(BENCH_ARGS_$(call bench_key,$(run)))';)

VERILATOR     ?= verilator
BENCH_THREADS ?= 4

# A run passes when its last line, the simulator's own closing lines and the
# FIGURE lines left aside, is BENCH PASS and no line says BENCH FAIL.
define bench_verdict
  if grep -q 'BENCH FAIL' $(1); then echo FAIL; \
  elif [ "$$(grep -v -e '^- ' $(SIM_OWN_LINES) -e '^FIGURE ' -e '^[[:space:]]*$$' $(1) | tail -n 1)" = "BENCH PASS" ]; then echo PASS; \
  else echo FAIL; fi
endef

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
BENCH_VL_DIR := $(BENCH_DIR)/verilator
BENCH_VL_EXE := $(BENCH_VL_DIR)/obj/V$(BENCH_TOP)

$(BENCH_VL_EXE): $(BENCH_FILES) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_VL_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_VL_DIR)/obj \
	  -f $(BENCH_FILES) > $(BENCH_VL_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_VL_DIR)/build.log; exit 1; }

bench-verilator: $(BENCH_VL_EXE)
	@failed=0; $(bench_args_table) \
	for run in $(BENCH_RUNS); do \
	  eval "args=\$$args_$$(echo $$run | tr + _)"; \
	  log=$(BENCH_VL_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_VL_EXE) +verilator+seed+$(BENCH_SEED) +test=$$run $$args +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  msec=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  printf '%-14s %s %6d ms  %s\n' $$run $$verdict $$msec "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ $$verdict = PASS ] || { failed=1; grep -m 5 -e MISMATCH -e 'BENCH FAIL' $$log; }; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Simulator (four-state)
# ----------------------------------------------------------------------------
# run_sim comes from the tools include: $(call run_sim,FILE_LIST,TOP,SEED,PLUSARGS)
BENCH_SIM_DIR := $(BENCH_DIR)/sim

bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@failed=0; $(bench_args_table) \
	for run in $(BENCH_RUNS); do \
	  eval "args=\$$args_$$(echo $$run | tr + _)"; \
	  log=$(BENCH_SIM_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(call run_sim,$(BENCH_FILES),$(BENCH_TOP),$(BENCH_SEED),+test=$$run $$args +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; \
	  code=$$?; \
	  msec=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$code -eq 0 ] || verdict=FAIL; \
	  printf '%-14s %s %6d ms  %s\n' $$run $$verdict $$msec "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ $$code -eq 0 ] || echo "  the simulator exits with $$code"; \
	  [ $$verdict = PASS ] || { failed=1; grep -m 5 -i -e mismatch -e 'bench fail' -e 'error' $$log; }; \
	done; \
	exit $$failed

.PHONY: bench-verilator bench-sim
