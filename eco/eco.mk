# ============================================================================
# eco.mk : MBIST scramble ECO
# ============================================================================

ECO_DIR := $(BUILD)/eco

# ----------------------------------------------------------------------------
# Patched sources and simulation
# ----------------------------------------------------------------------------
# The frozen rtl/ and tb/ stay as they are. Each copy below holds both with
# the listed patches applied. The frozen copy takes only the macro model's
# row view, so the MBIST simulation can show the old generator's rows.
ECO_PATCHES        := eco/rtl.patch eco/macro_model.patch
ECO_FROZEN_PATCHES := eco/macro_model.patch
ECO_SOURCES        := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv) tb/files.f

ECO_SRC        := $(ECO_DIR)/src
ECO_FROZEN_SRC := $(ECO_DIR)/frozen-src

# Patched RTL for synthesis, in the order of the frozen list
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# A patch that no longer applies exactly stops the build, because a shifted
# hunk could land on the wrong line of the new sources.
# $(call eco_copy,FOLDER,PATCHES)
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -R rtl tb $(1)/ && \
           for patch in $(2); do \
             if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
                    -d $(1) < $$patch > $(1)/patch.log 2>&1; then \
               sed 's/^/    /' $(1)/patch.log; \
               echo "eco-rtl: $$patch does not apply to the current rtl/ and tb/" >&2; \
               exit 1; \
             fi; \
           done && \
           sed -e 's|^rtl/|$(1)/rtl/|' -e 's|^tb/|$(1)/tb/|' tb/files.f > $(1)/files.f && \
           touch $(1)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	@$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_FROZEN_SRC)/applied: $(ECO_FROZEN_PATCHES) $(ECO_SOURCES)
	@$(call eco_copy,$(ECO_FROZEN_SRC),$(ECO_FROZEN_PATCHES))

eco-rtl: $(ECO_SRC)/applied $(ECO_FROZEN_SRC)/applied
	@echo "eco-rtl: $(ECO_PATCHES) applied in $(ECO_SRC), $(ECO_FROZEN_PATCHES) in $(ECO_FROZEN_SRC)"

# The whole testbench on the patched copy, in both simulators even when the
# first has a failing run
eco-bench: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -k bench-verilator bench-sim \
	  BENCH_DIR=$(ECO_DIR)/bench BENCH_FILES=$(ECO_SRC)/files.f BENCH_SOURCES=$(ECO_SRC)/applied

# MBIST backgrounds in the physical rows of all 16 macros
ECO_MBIST_TB  := eco/mbist_rows_tb.sv
ECO_CELL_SIM  := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call eco_mbist_files,SOURCE_FOLDER)
eco_mbist_files = printf '%s\n' $(addprefix $(1)/,$(RTL_FILES)) $(1)/rtl/macros/fakeregfile_128x64.sv \
                    $(ECO_CELL_SIM) $(ECO_MBIST_TB) > $(1)/mbist_files.f

# $(call eco_mbist,SOURCE_FOLDER,LOG)
eco_mbist = mkdir -p $(dir $(2)) && $(call eco_mbist_files,$(1)) && \
            { $(call run_sim,$(1)/mbist_files.f,mbist_rows_tb,1,) > $(2) 2>&1; status=$$?; \
              grep '^mbist_rows:' $(2) | tail -n 4; \
              [ $$status -eq 0 ] && grep -q 'hold a physical checkerboard' $(2); }

eco-mbist: $(ECO_SRC)/applied $(ECO_MBIST_TB)
	@$(call eco_mbist,$(ECO_SRC),$(ECO_DIR)/mbist/patched.log)

# The old generator leaves physical rows 63 and 64 equal in both passes of
# every macro, and nothing else may fail.
ECO_MBIST_FROZEN_LOG := $(ECO_DIR)/mbist/frozen.log

eco-mbist-frozen: $(ECO_FROZEN_SRC)/applied $(ECO_MBIST_TB)
	@if ( $(call eco_mbist,$(ECO_FROZEN_SRC),$(ECO_MBIST_FROZEN_LOG)) ); then \
	  echo "eco-mbist-frozen: the old generator was not refused"; exit 1; \
	fi
	@seams=$$(grep -c 'physical rows 63 and 64 both hold' $(ECO_MBIST_FROZEN_LOG)); \
	 faults=$$(grep -c -E 'physical rows? [0-9]+' $(ECO_MBIST_FROZEN_LOG)); \
	 grep -q 'MBIST done without miscompare' $(ECO_MBIST_FROZEN_LOG) \
	 && grep -q '32 of 32 macro checks failed, 32 ran' $(ECO_MBIST_FROZEN_LOG) \
	 && [ $$seams -eq 32 ] && [ $$faults -eq 32 ] \
	 || { echo "eco-mbist-frozen: refused, but not only for rows 63 and 64 ($$seams seams, $$faults row faults)"; exit 1; }
	@echo "eco-mbist-frozen: refused for physical rows 63 and 64 in both passes of all 16 macros"

.PHONY: eco-rtl eco-bench eco-mbist eco-mbist-frozen

# ----------------------------------------------------------------------------
# Port layout, views and reassembled top
# ----------------------------------------------------------------------------
# The ECO starts from the frozen port's routed database and leaves the
# frozen builds as they are. Layout runs take four threads, so that they
# repeat exactly.
ECO_THREADS     := $(TOP_THREADS)
ECO_START       := $(BUILD)/ctu_port/final
ECO_PORT        := $(ECO_DIR)/ctu_port
ECO_VIEWS       := $(ECO_DIR)/views
ECO_TOP         := $(ECO_DIR)/ctu
ECO_FLAT        := $(ECO_TOP)/flat

ECO_PORT_SCRIPTS := eco/port_eco.tcl $(CORNER_VIEWS) flow/common/pin_strips.tcl \
                    flow/common/reports.tcl flow/ctu_port/setup.tcl

$(ECO_PORT)/final.odb: $(ECO_START).odb $(ECO_PORT_SCRIPTS) constraints/ctu_port.sdc
	@echo "eco        ctu_port"
	@mkdir -p $(@D)
	@rm -f $@ $(ECO_PORT)/final.def $(ECO_PORT)/final.v $(ECO_PORT)/final.spef
	@$(call LAYOUT_ENV,ctu_port) ECO_START=$(ECO_START) ECO_OUT=$(ECO_PORT) \
	  $(call run_layout,eco/port_eco.tcl,$(ECO_PORT)/eco.log) \
	  || { grep -E '^(eco|Error|\[ERROR)' $(ECO_PORT)/eco.log | tail -n 20; exit 1; }
	@grep '^eco: ' $(ECO_PORT)/eco.log | grep -E 'spares used|metal-only|violations|nets rerouted|layers|after'

$(ECO_PORT)/final.def $(ECO_PORT)/final.v $(ECO_PORT)/final.spef: $(ECO_PORT)/final.odb

$(ECO_PORT)/final.gds: $(ECO_PORT)/final.odb scripts/def_to_gds.py
	@echo "gds        ctu_port (eco)"
	@$(PYTHON) scripts/def_to_gds.py --def $(ECO_PORT)/final.def --out $@ \
	   --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	   --layer-map $(KLAYOUT_TECH) --allow-empty 'fake.*' > $(ECO_PORT)/gds.log 2>&1

# The resynthesized netlist of the patched RTL, which sign-off compares
# with the ECO's netlist.
$(ECO_PORT)/synth.v: $(ECO_SRC)/applied constraints/ctu_port.sdc tools/synth.tcl
	@echo "synth      ctu_port (eco)"
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(addprefix $(ECO_SRC)/,$(ctu_port_RTL))) > $(ECO_PORT)/files.f
	@$(call run_synth,ctu_port,$(ECO_PORT)/files.f,constraints/ctu_port.sdc,$@,$(ECO_PORT)/synth,$(ECO_PORT)/synth.log)

eco-port: $(ECO_PORT)/final.gds $(ECO_PORT)/synth.v

# Views of the new port, one corner a session, from the SDC without
# set_driving_cell.
ECO_VIEW_ENV = PARTITION=ctu_port PARTITION_DB=$(ECO_PORT)/final.odb VIEWS_DIR=$(ECO_VIEWS) FLOW_DIR=flow \
               PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func CLOCK_TREE=1 \
               PARTITION_SPEF=$(ECO_PORT)/final.spef

$(ECO_VIEWS)/ctu_port.sdc: constraints/ctu_port.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

$(ECO_VIEWS)/ctu_port.lef: $(ECO_PORT)/final.odb $(VIEW_LEF_SCRIPTS)
	@mkdir -p $(@D)
	@$(ECO_VIEW_ENV) VIEW=lef $(call run_layout,flow/ctu/views.tcl,$(ECO_VIEWS)/ctu_port_lef.log)

$(ECO_VIEWS)/ctu_port_%.lib: $(ECO_PORT)/final.odb $(ECO_VIEWS)/ctu_port.sdc flow/ctu/views.tcl
	@$(ECO_VIEW_ENV) VIEW=lib CORNER=$* VIEW_SDC=$(ECO_VIEWS)/ctu_port.sdc \
	  CORNER_LIBS="$(call corner_libs,$*)" \
	  $(call run_layout,flow/ctu/views.tcl,$(ECO_VIEWS)/ctu_port_$*.log)

ECO_VIEW_FILES := $(ECO_VIEWS)/ctu_port.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/ctu_port_$(corner).lib)

eco-views: $(ECO_VIEW_FILES)

# The port keeps its outline and pins, so the top's placement and wiring
# stay as they are, and only the port's GDS is merged anew. The abstract
# must equal the frozen one for that to hold.
$(ECO_TOP)/final.def: $(TOP_BUILD)/final.def $(ECO_VIEWS)/ctu_port.lef $(VIEWS)/ctu_port.lef
	@mkdir -p $(@D)
	@cmp -s $(VIEWS)/ctu_port.lef $(ECO_VIEWS)/ctu_port.lef \
	  || { echo "eco-top: the new port abstract differs from $(VIEWS)/ctu_port.lef, so the top needs an ECO of its own"; \
	       diff $(VIEWS)/ctu_port.lef $(ECO_VIEWS)/ctu_port.lef | head -n 10; exit 1; }
	@cp $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(@D)/

$(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.def

ECO_PARTITION_GDS := $(ECO_PORT)/final.gds $(BUILD)/ctu_sched/final.gds

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PARTITION_GDS) flow/$(TOP)/gds.py
	@echo "gds        ctu (eco)"
	@$(PYTHON_EXE) flow/$(TOP)/gds.py --def $< --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_VIEWS)/ctu_port.lef $(VIEWS)/ctu_sched.lef \
	  --gds $(CELL_GDS) $(ECO_PARTITION_GDS) --allow-empty '^fakeregfile' --out $@ > $(ECO_TOP)/gds.log 2>&1

eco-top: $(ECO_TOP)/final.gds

# Flat timing of the reassembled top, with the new port in all four places.
eco-flat: private FLAT_DIR    := $(ECO_FLAT)
eco-flat: private FLAT_LEVELS := $(TOP) $(ECO_TOP)/final.v $(ECO_TOP)/final.spef \
                                 ctu_port $(ECO_PORT)/final.v $(ECO_PORT)/final.spef \
                                 ctu_sched $(BUILD)/ctu_sched/final.v $(BUILD)/ctu_sched/final.spef
eco-flat: private THREADS     := $(ECO_THREADS)
eco-flat: $(ECO_TOP)/final.def $(ECO_PORT)/final.odb
	@mkdir -p $(ECO_FLAT)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_run,$(corner),$(mode)) || status=1; \
	  grep -h '^flat[ :]' $(ECO_FLAT)/$(mode)_$(corner).log || echo "flat $(mode) $(corner): no result"; )) \
	exit $$status

# The project's equivalence rule, run on the ECO's database and the patched
# RTL. The ECO database is taken as it stands.
eco-equiv: $(ECO_PORT)/final.odb $(ECO_SRC)/applied
	@[ $(ECO_DIR)/equiv/ctu_port/pass -nt $(ECO_PORT)/final.odb ] || rm -f $(ECO_DIR)/equiv/ctu_port/pass
	@$(MAKE) --no-print-directory -o $(ECO_PORT)/final.odb BUILD=$(ECO_DIR) EQUIV_STAGE=final \
	  RTL_DIR=$(ECO_SRC)/rtl THREADS=$(ECO_THREADS) equiv-ctu_port

$(ECO_PORT)/final.odb $(ECO_PORT)/final.gds $(ECO_PORT)/synth.v: private THREADS := $(ECO_THREADS)
$(ECO_VIEW_FILES): private THREADS := $(ECO_THREADS)

.PHONY: eco-port eco-views eco-top eco-flat eco-equiv

# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------
# The ECO's sign-off configurations and design files are written from the
# base ones by the rules in eco/configs.toml, so that an entry added to a
# base file reaches its ECO copy.
ECO_CONFIGS := python3 scripts/eco_configs.py --rules eco/configs.toml

eco-configs:
	@$(ECO_CONFIGS) --write

check-eco-configs:
	@$(ECO_CONFIGS) --check

# The bad case gives the base port configuration a budget for the MBIST
# outputs and leaves the committed ECO copy as it is.
check-eco-configs-bad:
	@mkdir -p $(ECO_DIR)/configs
	@! $(ECO_CONFIGS) --check --bases tests/cases/eco_configs_bad signoff/ctu_port_eco.toml \
	  > $(ECO_DIR)/configs/bad.log
	@cat $(ECO_DIR)/configs/bad.log
	@grep -q -x -F '+name      = ["mbist_done", "mbist_fail"]' $(ECO_DIR)/configs/bad.log

.PHONY: eco-configs check-eco-configs check-eco-configs-bad
