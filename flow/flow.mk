# ============================================================================
# flow.mk : partition implementation stages
# ============================================================================

include tools/tools.mk

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := place
endif

LEVELS := ctu_port ctu_sched
BUILD  := build

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Slow corner (SS, 0.63 V, 100 C) in every Vt flavour.
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# Layouts of the cells for the GDS. The queue macro has none and stays a
# black box.
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON       ?= python3

# Fast corner (FF, 0.77 V, 0 C), for hold from the clock tree on.
FAST_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)

# The platform's own list, DFFHQx4 and DFFLQx4, which have no scan twin, and
# flops with asynchronous controls, which have none either.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package comes first. The macro's own simulation model stays out, so
# synthesis takes the Liberty cell.
RTL_DIR   ?= rtl
RTL_FILES ?= $(RTL_DIR)/ctu_pkg.sv \
             $(sort $(filter-out $(RTL_DIR)/ctu_pkg.sv $(RTL_DIR)/fakeregfile_128x64.sv, \
                                 $(wildcard $(RTL_DIR)/*.sv)))

# A partition reads only the files under its own top, so that an edit
# elsewhere does not redo it.
level_rtl = $(shell python3 scripts/rtl_files.py --top $(1) --dir $(RTL_DIR))

SYNTH_KEEP_MODULES := ctu_sync*
SYNTH_RESET        := rst_n

# ----------------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------------
# A stage reruns when the digest of its inputs changes. The digest file is
# rewritten only then, so its date moves only with the content.
# $(call update_digest,FILES,WORDS,DIGEST)
update_digest = mkdir -p $(dir $(3)); \
                { sha256sum $(1); printf '%s\n' '$(strip $(2))'; } | sha256sum > $(3).new; \
                if cmp -s $(3).new $(3); then rm -f $(3).new; else mv -f $(3).new $(3); fi

LAYOUT_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
             TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
             SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
             DONT_USE="$(DONT_USE)" \
             SDC_FILE=constraints/$(1).sdc SIGNOFF_MODE=func

COMMON_VIEWS := flow/common/read_views.tcl

FLOORPLAN_SCRIPTS = flow/common/floorplan_stage.tcl $(COMMON_VIEWS) \
                    flow/common/tapcells.tcl flow/common/pdn.tcl flow/common/scan_swap.tcl \
                    flow/common/reports.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

PLACE_SCRIPTS = flow/common/place_stage.tcl $(COMMON_VIEWS) \
                flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/macro_ties.tcl flow/common/reports.tcl \
                flow/$(1)/setup.tcl flow/$(1)/eco.tcl

CORNER_VIEWS := flow/common/read_corners.tcl flow/common/hold_cells.tcl

CTS_SCRIPTS = flow/common/cts_stage.tcl $(CORNER_VIEWS) flow/common/port_windows.tcl flow/common/reports.tcl \
              flow/$(1)/setup.tcl flow/$(1)/clock.tcl tools/tools.mk

ROUTE_SCRIPTS = flow/common/route_stage.tcl $(CORNER_VIEWS) flow/common/port_windows.tcl \
                flow/common/pin_strips.tcl flow/common/reports.tcl flow/$(1)/setup.tcl

ECO_SCRIPTS = flow/common/eco_stage.tcl flow/common/eco_round.tcl $(CORNER_VIEWS) \
              flow/common/pin_strips.tcl flow/common/port_windows.tcl flow/common/reports.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl

# The scheduler's insertion delay is matched to the port's, so its tree
# follows the port's report.
ctu_sched_CLOCK_REFERENCE := $(BUILD)/ctu_port/cts.odb

# Its chain at the clock pin is trimmed again on extracted wires, against
# the port's final insertion delay. The reference is the port's GDS, so that
# a port rebuilt on the way gets its GDS too.
ctu_sched_ECO_REFERENCE := $(BUILD)/ctu_port/final.gds

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules

$(1)_RTL := $$(call level_rtl,$(1))

$(BUILD)/$(1)/synth.digest: FORCE
	@$$(call update_digest,$$($(1)_RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk,\
	   $$($(1)_RTL) $$(SLOW_LIBS) $$(MACRO_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_KEEP_MODULES),$$@)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.digest
	@echo "synth      $(1)"
	@rm -f $$@
	@printf '%s\n' $$(abspath $$($(1)_RTL)) > $(BUILD)/$(1)/files.f
	@$$(call run_synth,$(1),$(BUILD)/$(1)/files.f,constraints/$(1).sdc,$$@,$(BUILD)/$(1)/synth,$(BUILD)/$(1)/synth.log)

$(BUILD)/$(1)/floorplan.digest: $(BUILD)/$(1)/synth.v FORCE
	@$$(call update_digest,$$< constraints/$(1).sdc $$(call FLOORPLAN_SCRIPTS,$(1)),$$(DONT_USE),$$@)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.digest
	@echo "floorplan  $(1)"
	@rm -f $$@
	@$$(call LAYOUT_ENV,$(1)) $$(call run_layout,flow/common/floorplan_stage.tcl,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/place.digest: $(BUILD)/$(1)/floorplan.odb FORCE
	@$$(call update_digest,$$< constraints/$(1).sdc $$(call PLACE_SCRIPTS,$(1)),$$(DONT_USE),$$@)

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.digest
	@echo "place      $(1)"
	@rm -f $$@ $(BUILD)/$(1)/placed.def
	@$$(call LAYOUT_ENV,$(1)) $$(call run_layout,flow/common/place_stage.tcl,$(BUILD)/$(1)/place.log)
	@python3 scripts/slvt_share.py $(BUILD)/$(1)/placed.def --limit 100 | tee -a $(BUILD)/$(1)/placed.rpt

$(BUILD)/$(1)/cts.digest: $(BUILD)/$(1)/placed.odb $$($(1)_CLOCK_REFERENCE) FORCE
	@$$(call update_digest,$$< constraints/$(1).sdc $$(call CTS_SCRIPTS,$(1)) \
	   $$(if $$($(1)_CLOCK_REFERENCE),$$(dir $$($(1)_CLOCK_REFERENCE))cts.rpt),$$(DONT_USE),$$@)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.digest
	@echo "cts        $(1)"
	@rm -f $$@ $(BUILD)/$(1)/cts.def
	@$$(call LAYOUT_ENV,$(1)) $$(call run_layout,flow/common/cts_stage.tcl,$(BUILD)/$(1)/cts.log)

$(BUILD)/$(1)/route.digest: $(BUILD)/$(1)/cts.odb FORCE
	@$$(call update_digest,$$< constraints/$(1).sdc $$(call ROUTE_SCRIPTS,$(1)),$$(DONT_USE),$$@)

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.digest
	@echo "route      $(1)"
	@rm -f $$@ $(BUILD)/$(1)/routed.def $(BUILD)/$(1)/routed.spef
	@$$(call LAYOUT_ENV,$(1)) $$(call run_layout,flow/common/route_stage.tcl,$(BUILD)/$(1)/route.log)

$(BUILD)/$(1)/eco.digest: $(BUILD)/$(1)/routed.odb $$($(1)_ECO_REFERENCE) FORCE
	@$$(call update_digest,$$< constraints/$(1).sdc $$(call ECO_SCRIPTS,$(1)) \
	   $$(if $$($(1)_ECO_REFERENCE),$$(dir $$($(1)_ECO_REFERENCE))final.rpt),$$(DONT_USE),$$@)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.digest
	@echo "eco        $(1)"
	@rm -f $$@ $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/eco_drc.rpt
	@$$(call LAYOUT_ENV,$(1)) $$(call run_layout,flow/common/eco_stage.tcl,$(BUILD)/$(1)/eco.log)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/def_to_gds.py
	@echo "gds        $(1)"
	@$$(PYTHON) scripts/def_to_gds.py --def $(BUILD)/$(1)/final.def --out $$@ \
	   --lef $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) --gds $$(CELL_GDS) \
	   --layer-map $$(KLAYOUT_TECH) --allow-empty 'fake.*' > $(BUILD)/$(1)/gds.log 2>&1

runs/$(1)-layout.png: $(BUILD)/$(1)/final.odb scripts/layout_picture.py
	@echo "picture    $(1)"
	@QT_QPA_PLATFORM=offscreen $$(PYTHON) scripts/layout_picture.py --def $(BUILD)/$(1)/final.def \
	   --lef $$(MACRO_LEFS) --width 900 --out $$@

$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place:     $(BUILD)/$(1)/placed.odb
$(1)-cts:       $(BUILD)/$(1)/cts.odb
$(1)-route:     $(BUILD)/$(1)/routed.odb
$(1)-eco:       $(BUILD)/$(1)/final.odb
$(1)-final:     $(BUILD)/$(1)/final.gds runs/$(1)-layout.png

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth:     $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place:     $(addsuffix -place,$(LEVELS))
cts:       $(addsuffix -cts,$(LEVELS))
route:     $(addsuffix -route,$(LEVELS))
eco:       $(addsuffix -eco,$(LEVELS))
final:     $(addsuffix -final,$(LEVELS))

# ----------------------------------------------------------------------------
# Checks on the placed partitions
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.odb)
	$(foreach level,$(LEVELS),$(CHECK_FLOORPLAN) --level $(level) --def $(BUILD)/$(level)/placed.def \
	  --settings $(BUILD)/$(level)/settings.json --chains $(BUILD)/$(level)/scan_chains.txt &&) true

check-slvt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.odb)
	$(foreach level,$(LEVELS),python3 scripts/slvt_share.py $(BUILD)/$(level)/placed.def &&) true

# The bad cases must be refused: this target passes only if the check fails.
# The top's case must fail on each of its planted pins.
FLOORPLAN_BAD := tests/cases/floorplan_bad

check-floorplan-bad:
	! $(CHECK_FLOORPLAN) --level ctu_port --def $(FLOORPLAN_BAD)/placed.def \
	  --settings $(FLOORPLAN_BAD)/settings.json --chains $(FLOORPLAN_BAD)/scan_chains.txt
	@mkdir -p $(BUILD)/floorplan_bad
	@$(CHECK_FLOORPLAN) --level ctu --def $(FLOORPLAN_BAD)/ctu_pins.def --lef $(FLOORPLAN_BAD)/ctu_port.lef \
	  > $(BUILD)/floorplan_bad/ctu.log; status=$$?; cat $(BUILD)/floorplan_bad/ctu.log; [ $$status -ne 0 ]
	@grep -q 'phy2: PHY lanes are not in order from west to east' $(BUILD)/floorplan_bad/ctu.log
	@grep -q 'phy2: PHY bits are not in the order of phy0' $(BUILD)/floorplan_bad/ctu.log
	@grep -q 'phy3: 1 of 8 PHY pins stand outside the span of u_port3' $(BUILD)/floorplan_bad/ctu.log
	@grep -q 'fab_out_valid\[0\] at .* outside the middle third' $(BUILD)/floorplan_bad/ctu.log
	@grep -q 'scan_en is on the bottom edge' $(BUILD)/floorplan_bad/ctu.log

.PHONY: synth floorplan place cts route eco final check-floorplan check-slvt check-floorplan-bad FORCE
FORCE:

.DELETE_ON_ERROR:
