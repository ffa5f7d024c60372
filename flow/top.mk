# ============================================================================
# top.mk : partition views and top-level implementation stages
# ============================================================================

ifndef LEVELS
include flow/flow.mk
endif

TOP         := ctu
TOP_BUILD   := $(BUILD)/ctu
VIEWS       := $(BUILD)/views
PARTITIONS  := ctu_port ctu_sched
TOP_THREADS := 4

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Views follow the partitions' latest database: placed now, routed later,
# with its extracted parasitics named by PARTITION_SPEF_NAME.
PARTITION_STAGE     ?= placed
PARTITION_SPEF_NAME ?=
VIEW_CORNERS        := SS TT FF

# $(call corner_libs,CORNER)
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(MACRO_LIBS)

VIEW_ENV = PARTITION=$(1) PARTITION_DB=$(BUILD)/$(1)/$(PARTITION_STAGE).odb VIEWS_DIR=$(VIEWS) \
           PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
           PARTITION_SPEF=$(if $(PARTITION_SPEF_NAME),$(BUILD)/$(1)/$(PARTITION_SPEF_NAME))

# The views are timed without set_driving_cell, which write_timing_model
# would count into every arc.
$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

define lef_rule
$(VIEWS)/$(1).lef: $(BUILD)/$(1)/$(PARTITION_STAGE).odb flow/ctu/views.tcl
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
$(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call lib_rule,$(partition),$(corner)))))

VIEW_LEFS      := $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition).lef)
VIEW_SLOW_LIBS := $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_SS.lib)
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
          SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS) $(VIEW_SLOW_LIBS)" \
          SDC_FILE=constraints/$(TOP).sdc SIGNOFF_MODE=func

TOP_COMMON := flow/common/read_views.tcl flow/common/tapcells.tcl flow/common/scan_swap.tcl \
              flow/common/spares.tcl flow/$(TOP)/setup.tcl

TOP_FLOORPLAN_SCRIPTS := $(TOP_COMMON) flow/$(TOP)/floorplan.tcl flow/$(TOP)/power.tcl flow/$(TOP)/pins.tcl \
                         flow/$(TOP)/reports.tcl
TOP_PLACE_SCRIPTS     := $(TOP_COMMON) flow/$(TOP)/place.tcl flow/$(TOP)/scan.tcl flow/$(TOP)/eco.tcl \
                         flow/$(TOP)/reports.tcl
TOP_CLOCK_SCRIPTS     := $(TOP_COMMON) flow/$(TOP)/clock.tcl flow/$(TOP)/reports.tcl

$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/synth.v $(VIEW_LEFS) FORCE
	@$(call update_digest,$< $(VIEW_LEFS) $(VIEW_SLOW_LIBS) constraints/$(TOP).sdc $(TOP_FLOORPLAN_SCRIPTS),,$@)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	rm -f $@
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/place.digest: $(TOP_BUILD)/floorplan.odb FORCE
	@$(call update_digest,$< constraints/$(TOP).sdc $(TOP_PLACE_SCRIPTS),,$@)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.digest
	rm -f $@ $(TOP_BUILD)/placed.def
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/place.tcl,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/placed.odb FORCE
	@$(call update_digest,$< constraints/$(TOP).sdc $(TOP_CLOCK_SCRIPTS),,$@)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest
	rm -f $@ $(TOP_BUILD)/cts.def
	$(TOP_ENV) $(call run_layout,flow/$(TOP)/clock.tcl,$(TOP_BUILD)/cts.log)

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/placed.odb $(TOP_BUILD)/cts.odb: private THREADS := $(TOP_THREADS)
$(VIEW_FILES): private THREADS := $(TOP_THREADS)

top-views:     views
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place:     $(TOP_BUILD)/placed.odb
top-cts:       $(TOP_BUILD)/cts.odb

.PHONY: views top-views top-synth top-floorplan top-place top-cts
