# ============================================================================
# top.mk : partition views and top-level implementation stages
# ============================================================================

ifndef LEVELS
include flow/flow.mk
endif

TOP         := ctu
TOP_BUILD   := $(BUILD)/ctu
VIEWS       ?= $(BUILD)/views
PARTITIONS  := ctu_port ctu_sched
TOP_THREADS := 4

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Views are written from the partitions' routed databases with their
# extracted parasitics. PARTITION_STAGE=placed or cts, with no SPEF, lets
# the top start on an earlier database.
PARTITION_STAGE     ?= final
PARTITION_SPEF_NAME ?= $(if $(filter final,$(PARTITION_STAGE)),final.spef)
VIEW_CORNERS        := SS TT FF

# $(call corner_libs,CORNER)
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(MACRO_LIBS)

VIEW_ENV = PARTITION=$(1) PARTITION_DB=$(BUILD)/$(1)/$(PARTITION_STAGE).odb VIEWS_DIR=$(VIEWS) FLOW_DIR=flow \
           PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func CLOCK_TREE=$(if $(filter placed,$(PARTITION_STAGE)),0,1) \
           PARTITION_SPEF=$(if $(PARTITION_SPEF_NAME),$(BUILD)/$(1)/$(PARTITION_SPEF_NAME))

# The abstracts cut their supply straps between the top's M6 straps, by the
# top's grid rule and partition rows.
VIEW_LEF_SCRIPTS := flow/ctu/views.tcl flow/ctu/setup.tcl flow/ctu/strip.tcl

# The views are timed without set_driving_cell, which write_timing_model
# would count into every arc.
$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

define lef_rule
$(VIEWS)/$(1).lef: $(BUILD)/$(1)/$(PARTITION_STAGE).odb $(VIEW_LEF_SCRIPTS)
	mkdir -p $(VIEWS)
	$$(call VIEW_ENV,$(1)) VIEW=lef $$(call run_layout,flow/ctu/views.tcl,$(VIEWS)/$(1)_lef.log)
endef

define lib_rule
$(VIEWS)/$(1)_$(2).lib: $(BUILD)/$(1)/$(PARTITION_STAGE).odb $(VIEWS)/$(1).sdc flow/ctu/views.tcl
	$$(call VIEW_ENV,$(1)) VIEW=lib CORNER=$(2) VIEW_SDC=$(VIEWS)/$(1).sdc \
	  CORNER_LIBS="$$(call corner_libs,$(2))" \
	  $$(call run_layout,flow/ctu/views.tcl,$(VIEWS)/$(1)_$(2).log)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call lef_rule,$(partition))))

# The scheduler's row follows the port's height.
$(VIEWS)/ctu_sched.lef: $(VIEWS)/ctu_port.lef

$(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call lib_rule,$(partition),$(corner)))))

VIEW_LEFS      := $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition).lef)
VIEW_SLOW_LIBS := $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_SS.lib)
VIEW_FAST_LIBS := $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_FF.lib)
VIEW_TYPICAL_LIBS := $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_TT.lib)
VIEW_FILES     := $(VIEW_LEFS) \
                  $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(partition)_$(corner).lib))

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Top-level synthesis
# ----------------------------------------------------------------------------
# The hub and the top are built from RTL. The partitions are black boxes
# given by their slow-corner views.
TOP_RTL := $(filter-out $(RTL_DIR)/ctu_port.sv $(RTL_DIR)/ctu_sched.sv,$(RTL_FILES))

$(TOP_BUILD)/synth.digest: $(VIEW_SLOW_LIBS) FORCE
	@$(call update_digest,$(TOP_RTL) $(VIEW_SLOW_LIBS) constraints/$(TOP).sdc tools/synth.tcl tools/tools.mk,\
	   $(TOP_RTL) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES),$@)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.digest
	rm -f $@
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_BUILD)/files.f
	$(call run_synth,$(TOP),$(TOP_BUILD)/files.f,constraints/$(TOP).sdc,$@,$(TOP_BUILD)/synth,$(TOP_BUILD)/synth.log)

# The top's reset input is the raw pin, and the partitions' views join the
# macro libraries. The reset synchronizers assert asynchronously, so the
# hub alone may use the flop with clear. They stay out of the scan chains.
# The settings stay private, so partitions rebuilt on the way keep their own.
$(TOP_BUILD)/synth.v: private MACRO_LIBS     := $(MACRO_LIBS) $(VIEW_SLOW_LIBS)
$(TOP_BUILD)/synth.v: private SYNTH_RESET    := core_rst_n
$(TOP_BUILD)/synth.v: private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(TOP_BUILD)/synth.v: private THREADS     := $(TOP_THREADS)

# ----------------------------------------------------------------------------
# Top-level layout
# ----------------------------------------------------------------------------
TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
          TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(VIEW_LEFS)" \
          SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS) $(VIEW_SLOW_LIBS)" DONT_USE="$(DONT_USE)" \
          FAST_LIBS="$(FAST_LIBS)" FAST_MACRO_LIBS="$(MACRO_LIBS) $(VIEW_FAST_LIBS)" \
          TYPICAL_LIBS="$(filter-out $(MACRO_LIBS),$(call corner_libs,TT))" \
          TYPICAL_MACRO_LIBS="$(MACRO_LIBS) $(VIEW_TYPICAL_LIBS)" \
          SDC_FILE=constraints/$(TOP).sdc SIGNOFF_MODE=func POWER_SOURCES=signoff/$(TOP)_power.toml \
          PARTITION_REPORT=$(BUILD)/%s/$(PARTITION_STAGE).rpt

TOP_COMMON := flow/common/read_views.tcl flow/common/tapcells.tcl flow/common/scan_swap.tcl \
              flow/common/spares.tcl flow/$(TOP)/setup.tcl

TOP_FLOORPLAN_SCRIPTS := $(TOP_COMMON) flow/$(TOP)/floorplan.tcl flow/$(TOP)/strip.tcl flow/$(TOP)/power.tcl \
                         flow/$(TOP)/pins.tcl flow/$(TOP)/reports.tcl
TOP_PLACE_SCRIPTS     := $(TOP_COMMON) flow/$(TOP)/place.tcl flow/$(TOP)/scan.tcl flow/$(TOP)/eco.tcl \
                         flow/$(TOP)/reports.tcl
PARTITION_CHAINS      := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/scan_chains.txt)

TOP_CLOCK_SCRIPTS     := $(TOP_COMMON) flow/$(TOP)/corners.tcl flow/common/hold_cells.tcl flow/$(TOP)/clock.tcl flow/$(TOP)/reports.tcl

$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/synth.v $(VIEW_LEFS) FORCE
	@$(call update_digest,$< $(VIEW_LEFS) $(VIEW_SLOW_LIBS) constraints/$(TOP).sdc $(TOP_FLOORPLAN_SCRIPTS),,$@)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	rm -f $@
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/place.digest: $(TOP_BUILD)/floorplan.odb FORCE
	@$(call update_digest,$< constraints/$(TOP).sdc $(TOP_PLACE_SCRIPTS) $(PARTITION_CHAINS),,$@)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.digest
	rm -f $@ $(TOP_BUILD)/placed.def
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/place.tcl,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/placed.odb $(VIEW_FAST_LIBS) $(VIEW_TYPICAL_LIBS) FORCE
	@$(call update_digest,$< constraints/$(TOP).sdc $(TOP_CLOCK_SCRIPTS) $(VIEW_FAST_LIBS) $(VIEW_TYPICAL_LIBS),,$@)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest
	rm -f $@ $(TOP_BUILD)/cts.def
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/clock.tcl,$(TOP_BUILD)/cts.log)

TOP_ROUTE_SCRIPTS := $(TOP_COMMON) flow/$(TOP)/corners.tcl flow/common/hold_cells.tcl flow/$(TOP)/grt.tcl flow/$(TOP)/route.tcl flow/$(TOP)/reports.tcl

$(TOP_BUILD)/grt.digest: $(TOP_BUILD)/cts.odb FORCE
	@$(call update_digest,$< constraints/$(TOP).sdc $(TOP_ROUTE_SCRIPTS),,$@)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.digest
	rm -f $@
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/grt.tcl,$(TOP_BUILD)/grt.log)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/grt.odb
	rm -f $@ $(TOP_BUILD)/routed.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/route.tcl,$(TOP_BUILD)/route.log)

$(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def

# ----------------------------------------------------------------------------
# Die pins
# ----------------------------------------------------------------------------
# The floorplan check holds the top's die pins to the pin plan, each port's
# PHY pins by the span of the port's abstract.
check-floorplan: check-floorplan-$(TOP)

check-floorplan-$(TOP): $(TOP_BUILD)/placed.odb
	$(CHECK_FLOORPLAN) --level $(TOP) --def $(TOP_BUILD)/placed.def --lef $(VIEWS)/ctu_port.lef

.PHONY: check-floorplan-$(TOP)

# ----------------------------------------------------------------------------
# Partition supply pieces
# ----------------------------------------------------------------------------
# Every M5 supply piece of every partition instance must be crossed by an
# M6 strap of its net in the top's grid, or its current enters the grid
# without a via.
# $(call supply_pieces,FOLDER,DEFECT)
supply_pieces = mkdir -p $(1); \
                LEVEL_DB=$(TOP_BUILD)/floorplan.odb REPORT=$(1)/supply_pieces.rpt DEFECT=$(2) \
                  $(call run_layout,scripts/check_supply_pieces.tcl,$(1)/supply_pieces.log); status=$$?; \
                grep -h -E '^supply_pieces:|^Error' $(1)/supply_pieces.log | head -n 8; [ $$status -eq 0 ]

check-supply-pieces: $(TOP_BUILD)/floorplan.odb
	@$(call supply_pieces,$(TOP_BUILD),)

# The bad case moves the scheduler off the row that its abstract was cut for.
check-supply-pieces-bad: $(TOP_BUILD)/floorplan.odb
	@if ( $(call supply_pieces,$(TOP_BUILD)/supply_pieces_bad,tests/cases/supply_pieces_bad/scheduler_moved.tcl) ); then \
	  echo "check-supply-pieces-bad: the moved scheduler was not refused"; exit 1; \
	fi
	@grep -q -E '^supply_pieces: u_sched VSS: [0-9]+ pieces meet no M6 strap' $(TOP_BUILD)/supply_pieces_bad/supply_pieces.log \
	  || { echo "check-supply-pieces-bad: refused, but not for the scheduler's VSS pieces"; exit 1; }

check-supply-pieces check-supply-pieces-bad: private THREADS := $(TOP_THREADS)

.PHONY: check-supply-pieces check-supply-pieces-bad

# ----------------------------------------------------------------------------
# Top-level GDS and picture
# ----------------------------------------------------------------------------
# The partitions' layouts stay cells of their own. The queue macro has no
# layout in the platform.
PARTITION_GDS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)
CELL_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE    ?= python3

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PARTITION_GDS) flow/$(TOP)/gds.py
	$(PYTHON_EXE) flow/$(TOP)/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(VIEW_LEFS) \
	  --gds $(CELL_GDS) $(PARTITION_GDS) --allow-empty '^fakeregfile' --out $@ > $(TOP_BUILD)/gds.log 2>&1

# The partitions' macros are drawn from their own routed DEF.
runs/ctu-layout.png: $(TOP_BUILD)/final.def $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.odb) \
                     scripts/layout_picture.py signoff/$(TOP)_power.toml
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(MACRO_LEFS) \
	  --partition $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.def) \
	  --bumps signoff/$(TOP)_power.toml --width 1600 --out $@

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Every level by its routed netlist and extracted parasitics, one corner and
# one mode a session. A partition's files default to its own hand-off, and
# sign-off's copies can be named instead.
PARTITION_NETLIST ?= $(BUILD)/%s/final.v
PARTITION_SPEF    ?= $(BUILD)/%s/final.spef
FLAT_CORNERS      := SS TT FF
FLAT_MODES        := func shift
FLAT_DIR          := $(TOP_BUILD)/flat

FLAT_LEVELS = $(TOP) $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
              $(foreach partition,$(PARTITIONS),$(partition) \
                $(subst %s,$(partition),$(PARTITION_NETLIST)) $(subst %s,$(partition),$(PARTITION_SPEF)))

# $(call flat_run,CORNER,MODE)
flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT_DIR=$(FLAT_DIR) \
           FLAT_LIBS="$(call corner_libs,$(1))" FLAT_LEVELS="$(FLAT_LEVELS)" \
           $(FLAT_TIMING) > $(FLAT_DIR)/$(2)_$(1).log 2>&1

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_run,$(corner),$(mode)) || status=1; \
	  grep -h '^flat[ :]' $(FLAT_DIR)/$(mode)_$(corner).log || echo "flat $(mode) $(corner): no result"; )) \
	exit $$status

flat-timing: private THREADS := $(TOP_THREADS)

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/placed.odb $(TOP_BUILD)/cts.odb: private THREADS := $(TOP_THREADS)
$(TOP_BUILD)/grt.odb $(TOP_BUILD)/final.def: private THREADS := $(TOP_THREADS)
$(VIEW_FILES): private THREADS := $(TOP_THREADS)

top-views:     views
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place:     $(TOP_BUILD)/placed.odb
top-cts:       $(TOP_BUILD)/cts.odb
top-grt:       $(TOP_BUILD)/grt.odb
top-route:     $(TOP_BUILD)/final.def
top-gds:       $(TOP_BUILD)/final.gds
top-picture:   runs/ctu-layout.png

.PHONY: views top-views top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-picture flat-timing
