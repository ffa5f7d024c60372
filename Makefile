# ============================================================================
# Makefile : Incheon-CTU build, checks and continuous integration
# ============================================================================

.DEFAULT_GOAL := help

# The flow include brings the tool include with it.
include flow/flow.mk
include flow/top.mk
include tools/sim.mk
include tools/equiv.mk

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
endif
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

# The MBIST scramble change stands as an ECO on the frozen design.
include eco/eco.mk

SIGNOFF     ?= signoff
ALL_LEVELS  := ctu_port ctu_sched ctu
CI_DIR      := $(BUILD)/ci
comma       := ,

# ----------------------------------------------------------------------------
# Testbench and protocol models
# ----------------------------------------------------------------------------
ifneq ($(wildcard tb/bench.mk),)
bench: bench-verilator bench-sim
else
bench:
	@echo "bench: tb/bench.mk is missing" >&2; exit 1
endif

ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing" >&2; exit 1
endif

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# PARTIAL and OPEN exit 0; FAIL and ERROR do not, and the verdict is the
# last line of the log.
# $(call signoff_expect,CONFIG,ARGUMENTS,LOG,VERDICTS)
signoff_expect = mkdir -p $(dir $(3)); \
                 $(SIGNOFF) run $(1) $(2) -j $(THREADS) > $(3) 2>&1; status=$$?; \
                 verdict=$$(grep '^SIGNOFF ' $(3) | tail -n 1 | cut -d' ' -f1-2); \
                 echo "$(notdir $(basename $(1))): $${verdict:-no verdict} (exit $$status)"; \
                 [ $$status -eq 0 ] && echo "$$verdict" | grep -q -x -E 'SIGNOFF ($(4))' \
                 || { grep -E '^(FAIL|ERROR)|fail' $(3) | head -n 20; exit 1; }

# The testbench passes, so mutants run; coverage runs from RTL freeze on.
CI_FUNCTION_CHECKS ?= lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

ci-function-ctu:
	@$(call signoff_expect,signoff/ctu.toml,--only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci/ctu,$(CI_DIR)/signoff-ctu.log,PARTIAL|OPEN)

ci-function-%:
	@$(call signoff_expect,signoff/$*.toml,--only lock$(comma)design --out $(BUILD)/signoff/ci/$*,$(CI_DIR)/signoff-$*.log,PARTIAL|OPEN)

# Early runs judge constraints and taps on the placed partitions and on
# the synthesized top.
ci-early-ctu_port: $(BUILD)/ctu_port/placed.odb
	@$(call signoff_expect,signoff/ctu_port.toml,--early $(BUILD)/ctu_port/placed.def,$(CI_DIR)/early-ctu_port.log,PARTIAL)

ci-early-ctu_sched: $(BUILD)/ctu_sched/placed.odb
	@$(call signoff_expect,signoff/ctu_sched.toml,--early $(BUILD)/ctu_sched/placed.def,$(CI_DIR)/early-ctu_sched.log,PARTIAL)

ci-early-ctu: $(VIEW_FILES) $(TOP_BUILD)/synth.v
	@$(call signoff_expect,signoff/ctu.toml,--early $(TOP_BUILD)/synth.v,$(CI_DIR)/early-ctu.log,PARTIAL)

.PHONY: bench model ci-function-ctu ci-early-ctu_port ci-early-ctu_sched ci-early-ctu

# ----------------------------------------------------------------------------
# Flow checks on bad inputs
# ----------------------------------------------------------------------------
# Each case loads the placed port with one defect, runs the stage checks
# and must be refused for its own reason.
FLOW_BAD      := tests/cases/flow_bad
FLOW_BAD_DIR  := $(BUILD)/flow_bad
FLOW_BAD_CASE  = $(call LAYOUT_ENV,ctu_port) BUILD_DIR=$(FLOW_BAD_DIR)/$(1) FLOW_DIR=flow \
                 LEVEL_DB=$(BUILD)/ctu_port/placed.odb SDC_FILE=$(2) DEFECT=$(3)

# $(call flow_bad,NAME,SDC,DEFECT,FAULT)
flow_bad = mkdir -p $(FLOW_BAD_DIR)/$(1); \
           if $(call FLOW_BAD_CASE,$(1),$(2),$(3)) \
              $(call run_layout,tests/check_flow_case.tcl,$(FLOW_BAD_DIR)/$(1)/checks.log); then \
             echo "check-flow-bad: $(1) was not refused"; exit 1; \
           fi; \
           grep -m 1 -E '$(4)' $(FLOW_BAD_DIR)/$(1)/checks_placed.log \
             | sed 's/^/check-flow-bad: $(1) refused: /' | grep . \
             || { echo "check-flow-bad: $(1) refused, but not for '$(4)'"; exit 1; }

check-flow-bad: $(BUILD)/ctu_port/placed.odb
	@$(call flow_bad,misspelled_port,$(FLOW_BAD)/misspelled_port.sdc,,^sdc: .*not found)
	@$(call flow_bad,unconstrained_output,$(FLOW_BAD)/unconstrained_output.sdc,,^timing: .*unconstrained.*mbist_fail)
	@$(call flow_bad,macro_overlap,constraints/ctu_port.sdc,$(FLOW_BAD)/macro_overlap.tcl,^macro: .* overlaps )
	@$(call flow_bad,open_supply,constraints/ctu_port.sdc,$(FLOW_BAD)/open_supply.tcl,^supply: .*VDD is not on a POWER net)

.PHONY: check-flow-bad

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The platform models only the RVT cells. The other flavours share their
# functions and pins, so a copy of each netlist is renamed to RVT.
SCAN_DIR        := $(BUILD)/scan
SCAN_STAGE      ?= placed
STDCELL_MODELS  := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS    := rtl/macros/fakeregfile_128x64.sv
MACRO_MODULE    := $(basename $(notdir $(MACRO_MODELS)))

scan_clocks_ctu_port  := core_clk
scan_clocks_ctu_sched := core_clk
scan_clocks_ctu       := core_clk apb_pclk

scan_macros_ctu_port  := 4
scan_macros_ctu_sched := 0
scan_macros_ctu       := 16

scan_netlists_ctu_port  := $(SCAN_DIR)/ctu_port/netlist.v
scan_netlists_ctu_sched := $(SCAN_DIR)/ctu_sched/netlist.v
scan_netlists_ctu       := $(SCAN_DIR)/ctu/netlist.v $(scan_netlists_ctu_port) $(scan_netlists_ctu_sched)

define scan_netlist_rule
$(SCAN_DIR)/$(1)/netlist.v: $(BUILD)/$(1)/$(SCAN_STAGE).odb
	@mkdir -p $$(@D)
	@LEVEL_DB=$$< NETLIST=$$@.layout $$(call run_layout,scripts/write_netlist.tcl,$$(@D)/netlist.log)
	@sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $$@.layout > $$@
	@rm -f $$@.layout
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call scan_netlist_rule,$(level))))

# The queue macros are found by module name and must number as listed.
# $(call scan_shift,LEVEL,CHAINS,FOLDER,EXTRA_FILES)
scan_shift = mkdir -p $(3); \
             python3 scripts/scan_shift.py --netlist $(scan_netlists_$(1)) --top $(1) --chains $(2) \
               --macro $(MACRO_MODULE) --macros $(scan_macros_$(1)) \
               $(addprefix --clock ,$(scan_clocks_$(1))) --out $(3)/scan_shift_tb.sv && \
             printf '%s\n' $(scan_netlists_$(1)) $(STDCELL_MODELS) $(MACRO_MODELS) $(3)/scan_shift_tb.sv $(4) \
               > $(3)/files.f && \
             { $(call run_netlist_sim,$(3)/files.f,scan_shift_tb,) > $(3)/sim.log 2>&1; status=$$?; \
               grep '^scan_shift:' $(3)/sim.log; [ $$status -eq 0 ] && grep -q 'chains shift$$' $(3)/sim.log && \
               grep -q 'macros idle and kept$$' $(3)/sim.log; }

.SECONDEXPANSION:
check-scan-shift-%: $$(scan_netlists_$$*)
	@$(call scan_shift,$*,$(BUILD)/$*/scan_chains.txt,$(SCAN_DIR)/$*)

check-scan-shift: $(addprefix check-scan-shift-,$(ALL_LEVELS))

check-scan-shift-bad: $(scan_netlists_ctu_port)
	@if ( $(call scan_shift,ctu_port,tests/cases/scan_shift_bad/scan_chains.txt,$(SCAN_DIR)/bad) ); then \
	  echo "check-scan-shift-bad: the stale chain list was not refused"; exit 1; \
	fi
	@grep -q 'chains failed' $(SCAN_DIR)/bad/sim.log

# The bad case clocks one macro's write port at every shift edge
SCAN_MACRO_BAD := tests/cases/scan_macro_bad

check-scan-shift-macro-bad: $(scan_netlists_ctu_port)
	@if ( $(call scan_shift,ctu_port,$(BUILD)/ctu_port/scan_chains.txt,$(SCAN_DIR)/macro_bad,$(SCAN_MACRO_BAD)/open_gate.sv) ); then \
	  echo "check-scan-shift-macro-bad: the open macro gate was not refused"; exit 1; \
	fi
	@grep -q -E 'g_bank\[1\]\.u_sram_low\.u_macro\): rclk high in [0-9]+ and wclk in ([0-9]+) of \1 cycles' \
	  $(SCAN_DIR)/macro_bad/sim.log

.PHONY: check-scan-shift check-scan-shift-bad check-scan-shift-macro-bad

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
RESET_X_DIR := $(BUILD)/reset_x

$(RESET_X_DIR)/files.f: $(RTL_FILES) $(MACRO_MODELS) tests/reset_x_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_x_tb.sv > $@

# $(call reset_x,PLUSARGS,LOG)
reset_x = $(call run_sim,$(RESET_X_DIR)/files.f,reset_x_tb,1,$(1)) > $(2) 2>&1; status=$$?; \
          grep '^reset_x:' $(2) | tail -n 6; [ $$status -eq 0 ] && grep -q 'known in all' $(2)

check-reset-x: $(RESET_X_DIR)/files.f
	@$(call reset_x,,$(RESET_X_DIR)/run.log)

check-reset-x-bad: $(RESET_X_DIR)/files.f
	@if ( $(call reset_x,-f tests/cases/reset_x_bad/plusargs.f,$(RESET_X_DIR)/bad.log) ); then \
	  echo "check-reset-x-bad: the run without reset was not refused"; exit 1; \
	fi
	@grep -q 'control outputs unknown' $(RESET_X_DIR)/bad.log

.PHONY: check-reset-x check-reset-x-bad

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------
# Each partition is synthesized again with every module kept, so that the
# cells of each RTL unit can be counted. RTL_DIR may name the sources of an
# earlier release, with UNIT_DIR kept apart.
UNIT_DIR    ?= $(BUILD)/unit_cells
UNIT_LEVELS := ctu_port ctu_sched

unit-cells-%:
	@mkdir -p $(UNIT_DIR)/$*
	@printf '%s\n' $(abspath $(call level_rtl,$*)) > $(UNIT_DIR)/$*/files.f
	@$(call run_synth,$*,$(UNIT_DIR)/$*/files.f,constraints/$*.sdc,$(UNIT_DIR)/$*/synth.v,$(UNIT_DIR)/$*/synth,$(UNIT_DIR)/$*/synth.log)
	@python3 scripts/unit_cells.py --netlist $(UNIT_DIR)/$*/synth.v --top $* | tee $(UNIT_DIR)/$*/units.txt

unit-cells-%: SYNTH_KEEP_MODULES := ctu_*
unit-cells: $(addprefix unit-cells-,$(UNIT_LEVELS))

# ----------------------------------------------------------------------------
# Targets across the levels
# ----------------------------------------------------------------------------
TARGETS_REPORT := python3 scripts/targets_report.py

check-targets:
	$(TARGETS_REPORT) --build $(BUILD)

# The bad case adds up to 3.3% of drop, misses the port rate and the
# enable latency, and gives the top the power of release 1.0.
check-targets-bad:
	@mkdir -p $(BUILD)/targets
	@! $(TARGETS_REPORT) --build $(BUILD) --signoff tests/cases/targets_bad/signoff \
	  --bench-log tests/cases/targets_bad/workload.log > $(BUILD)/targets/bad.log
	@grep -E 'IR drop, partition and top .* MISS' $(BUILD)/targets/bad.log
	@grep -E 'bench port_gbps .* MISS' $(BUILD)/targets/bad.log
	@grep -E 'bench enable_latency_cycles .* MISS' $(BUILD)/targets/bad.log
	@grep -E 'top power on the workload .* MISS' $(BUILD)/targets/bad.log

.PHONY: check-targets check-targets-bad

# Each queue macro is clocked only in cycles with an access, by the activity
# of the port's power run, before and after the ECO. The bad case is the
# activity of release 1.0, whose macro clocks ran free.
MACRO_CLOCK_LEVELS := ctu_port ctu_port_eco
MACRO_CLOCKS       := python3 scripts/check_macro_clocks.py

check-macro-clocks:
	@for level in $(MACRO_CLOCK_LEVELS); do \
	  echo "$$level:"; \
	  $(MACRO_CLOCKS) --activity $(BUILD)/signoff/$$level/activity/activity.tcl \
	    --report $(BUILD)/signoff/$$level/report.json || exit 1; \
	done

check-macro-clocks-bad:
	@mkdir -p $(BUILD)/macro_clocks
	@! $(MACRO_CLOCKS) --activity tests/cases/macro_clocks_bad/activity.tcl \
	  --report tests/cases/macro_clocks_bad/report.json > $(BUILD)/macro_clocks/bad.log
	@grep -E 'FAIL, 8 macro clock pins' $(BUILD)/macro_clocks/bad.log

.PHONY: check-macro-clocks check-macro-clocks-bad

# Routed cells of each level by class, against its synthesized netlist
CELL_CLASS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter ctu,$(1)),$(VIEW_LEFS))

cell-classes-%: $(BUILD)/%/final.def
	@LEFS="$(call CELL_CLASS_LEFS,$*)" DEF=$< NETLIST=$(BUILD)/$*/synth.v REPORT=$(BUILD)/$*/cell_classes.txt \
	  $(call run_layout,scripts/cell_classes.tcl,$(BUILD)/$*/cell_classes.log) \
	  || { tail -n 5 $(BUILD)/$*/cell_classes.log; exit 1; }
	@cat $(BUILD)/$*/cell_classes.txt

cell-classes: $(addprefix cell-classes-,$(ALL_LEVELS))

# Registers and macro clock pins of each routed level behind a clock gate.
# The top counts its own registers, since a partition is one instance there.
clock-gating-%: $(BUILD)/%/final.def
	@LEFS="$(call CELL_CLASS_LEFS,$*)" DEF=$< REPORT=$(BUILD)/$*/clock_gating.txt \
	  $(call run_layout,scripts/clock_gating.tcl,$(BUILD)/$*/clock_gating.log) \
	  || { tail -n 5 $(BUILD)/$*/clock_gating.log; exit 1; }
	@echo "$*:"; cat $(BUILD)/$*/clock_gating.txt

clock-gating: $(addprefix clock-gating-,$(ALL_LEVELS))

.PHONY: cell-classes clock-gating

# ----------------------------------------------------------------------------
# Partition minimum budgets
# ----------------------------------------------------------------------------
# The minimum input and output delays between the levels are derived from
# the partitions' fast views and written into the partition SDCs. The views
# and routed databases are read as they stand and are never remade here.
BUDGETS_DIR     := $(BUILD)/budgets
BUDGET_CLOCKS   := $(foreach partition,$(PARTITIONS),$(BUDGETS_DIR)/$(partition)_FF.clock)
BUDGET_COMPARE  := python3 scripts/check_budgets.py

$(BUDGETS_DIR)/%_FF.clock: $(VIEWS)/%.sdc scripts/partition_clock.tcl
	@mkdir -p $(@D)
	@$(call VIEW_ENV,$*) CORNER=FF VIEW_SDC=$(VIEWS)/$*.sdc CORNER_LIBS="$(call corner_libs,FF)" REPORT=$@ \
	  $(call run_layout,scripts/partition_clock.tcl,$(BUDGETS_DIR)/$*_FF_clock.log) \
	  || { tail -n 5 $(BUDGETS_DIR)/$*_FF_clock.log; exit 1; }
	@cat $@

$(BUDGET_CLOCKS): private THREADS := $(TOP_THREADS)

partition-budgets: $(BUDGET_CLOCKS)
	python3 scripts/partition_budgets.py --views $(VIEWS) --clocks $(BUDGET_CLOCKS) \
	  --kit-libs $(FAST_LIBS) --sdc constraints/ctu_port.sdc constraints/ctu_sched.sdc

# Each partition input's minimum budget against the earliest arrival in
# flat timing at the fast corner.
check-budgets:
	@$(BUDGET_COMPARE) --sdc constraints/ctu_port.sdc constraints/ctu_sched.sdc \
	  --arrivals $(FLAT_DIR)/func_FF.arrivals

# The bad case raises one budget above its committed arrival.
check-budgets-bad:
	@mkdir -p $(BUDGETS_DIR)
	@! $(BUDGET_COMPARE) --sdc tests/cases/budgets_bad/ctu_port.sdc tests/cases/budgets_bad/ctu_sched.sdc \
	  --arrivals tests/cases/budgets_bad/func_FF.arrivals > $(BUDGETS_DIR)/bad.log
	@cat $(BUDGETS_DIR)/bad.log
	@grep -E '^FAIL u_port[0-3]/pop_valid ' $(BUDGETS_DIR)/bad.log > /dev/null

.PHONY: partition-budgets check-budgets check-budgets-bad

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs in a make of its own, so one failure does not hide the
# others. The summary line is read by the CI runner.
CI_STEPS := ci-function-ctu ci-function-ctu_port ci-function-ctu_sched \
            ctu_port-place ctu_sched-place check-flow-bad \
            equiv-ctu_port equiv-ctu_sched \
            ci-early-ctu_port ci-early-ctu_sched ci-early-ctu \
            check-floorplan check-floorplan-bad \
            check-scan-shift-ctu_port check-scan-shift-ctu_sched check-scan-shift-bad check-scan-shift-macro-bad \
            check-reset-x check-reset-x-bad check-targets-bad check-macro-clocks-bad check-budgets-bad \
            check-eco-configs check-eco-configs-bad

# $(call run_steps,FOLDER,STEPS)
run_steps = mkdir -p $(1); : > $(1)/steps.txt; passed=0; failed=0; \
            for step in $(2); do \
              start=$$(date +%s); \
              if $(MAKE) --no-print-directory $$step > $(1)/$$step.log 2>&1; then \
                verdict=PASS; passed=$$((passed + 1)); \
              else \
                verdict=FAIL; failed=$$((failed + 1)); \
              fi; \
              printf '%-28s %s %6d s\n' $$step $$verdict $$(( $$(date +%s) - start )) | tee -a $(1)/steps.txt; \
              [ $$verdict = PASS ] || tail -n 20 $(1)/$$step.log | sed 's/^/    /'; \
            done; \
            echo "$$passed passed, $$failed failed" | tee -a $(1)/steps.txt; \
            [ $$failed -eq 0 ]

# CI places the partitions only, so the top is synthesized against views of
# the placed partitions.
ci: export PARTITION_STAGE := placed
ci:
	@$(call run_steps,$(CI_DIR),$(CI_STEPS))

.PHONY: ci

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level is built to the files that its configuration names, then
# judged in two waves of runs side by side: the partitions and the ECO
# port, then the top and the ECO top, because a top's levels check needs
# its partitions' verdicts.
SIGNOFF_DIR     := $(BUILD)/signoff-all
SIGNOFF_CONFIGS := $(addprefix signoff/,$(addsuffix .toml,$(ALL_LEVELS))) \
                   $(sort $(wildcard signoff/*_eco.toml))

# The files of a configuration's [files] table.
signoff_files = $(shell python3 -c 'import sys, tomllib; \
                  files = tomllib.load(open(sys.argv[1], "rb")).get("files", {}); \
                  print(" ".join(files.values()))' $(1))

SIGNOFF_BUILD := $(sort $(foreach config,$(SIGNOFF_CONFIGS),$(call signoff_files,$(config))) \
                        $(VIEW_FILES) $(ECO_VIEW_FILES) $(ECO_SRC)/applied)

signoff-build: $(SIGNOFF_BUILD)

# Each whole run writes its figures to runs/signoff.csv, which the record
# check of later runs compares with.
SIGNOFF_RUN_ARGS ?= --record

SIGNOFF_THREADS  ?= 5

signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_THREADS)

SIGNOFF_WAVES := ctu_port,ctu_sched,ctu_port_eco ctu,ctu_eco

signoff-wave-%:
	@$(MAKE) --no-print-directory -j 3 $(addprefix signoff-run-,$(subst $(comma), ,$*))

# The ECO configurations run the whole testbench on the patched sources,
# and are first held to their base files.
SIGNOFF_STEPS := check-eco-configs signoff-build $(addprefix signoff-wave-,$(SIGNOFF_WAVES)) \
                 flat-timing check-budgets check-floorplan check-supply-pieces check-supply-pieces-bad \
                 check-scan-shift check-reset-x check-targets check-macro-clocks \
                 eco-mbist eco-mbist-frozen eco-equiv eco-flat handoff

signoff:
	@$(call run_steps,$(SIGNOFF_DIR),$(SIGNOFF_STEPS))

.PHONY: signoff signoff-build

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff.mk

# The flow's views target also serves the top's floorplan, so the hand-off
# joins it only when views is asked for by name.
ifneq ($(filter views,$(MAKECMDGOALS)),)
views: handoff
endif

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
help:
	@echo "Incheon-CTU make targets"
	@echo ""
	@echo "  ci                  checks of every landing, with a pass and fail count"
	@echo "  signoff             every level to GDS, sign-off of each level and the own checks"
	@echo "  views               hand-off views of every level and version in $(HANDOFF)"
	@echo "  handoff-frozen      hand-off views of the frozen levels only (also handoff-eco)"
	@echo "  bench               testbench runs in Verilator and in the four-state simulator"
	@echo "  model               protocol model checks (model-bad: each refuses its broken rule)"
	@echo "  cell-classes        routed cells of each level by class"
	@echo ""
	@echo "  eco-rtl             patched copies of rtl/ and tb/ for the MBIST scramble ECO"
	@echo "  eco-mbist           physical checkerboard at every macro on the patched RTL"
	@echo "  eco-mbist-frozen    the same on the frozen RTL, which must fail at rows 63 and 64"
	@echo "  eco-port            the ECO on the routed port (also eco-views, eco-top, eco-flat, eco-equiv, eco-bench)"
	@echo "  eco-configs         ECO sign-off configurations from the base ones (check-eco-configs compares)"
	@echo ""
	@echo "  ctu_port-place      partition flow to placement (also -synth, -floorplan, -cts)"
	@echo "  top-synth           top-level synthesis on the partition views (also top-place)"
	@echo "  equiv-LEVEL         equivalence of a placed partition with its RTL"
	@echo ""
	@echo "  check-floorplan     placed partitions and top pins against the floorplan, pin and scan plan"
	@echo "  check-supply-pieces every partition supply piece under an M6 strap of its net at the top"
	@echo "  check-scan-shift    shift through every scan chain of each level"
	@echo "  check-reset-x       control outputs known after reset, in four states"
	@echo "  check-targets       targets across the levels"
	@echo "  check-budgets       partition minimum budgets against flat arrivals at FF"
	@echo "  partition-budgets   minimum budgets from the fast views into the partition SDCs"
	@echo "  check-flow-bad      each stage check refuses its bad input (also the other -bad targets)"
	@echo ""
	@echo "  tool-versions       versions of the implementation tools"

.PHONY: help
