# ============================================================================
# handoff.mk : hand-off views of every level and version
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_ECO     := $(BUILD)/eco

# ----------------------------------------------------------------------------
# Sources of each level and version
# ----------------------------------------------------------------------------
# A version is the database that one sign-off configuration judges: frozen
# is the build of the RTL freeze (configuration LEVEL), eco the build after
# the MBIST scramble (LEVEL_eco). The scheduler has no ECO version, because
# the ECO leaves it as it is. The netlist and the parasitics are the sign-off
# run's own, so that they match its verdict.
handoff_config_ctu_port_frozen  := ctu_port
handoff_db_ctu_port_frozen      := $(BUILD)/ctu_port/final.odb
handoff_gds_ctu_port_frozen     := $(BUILD)/ctu_port/final.gds
handoff_views_ctu_port_frozen   := $(VIEWS)

handoff_config_ctu_sched_frozen := ctu_sched
handoff_db_ctu_sched_frozen     := $(BUILD)/ctu_sched/final.odb
handoff_gds_ctu_sched_frozen    := $(BUILD)/ctu_sched/final.gds
handoff_views_ctu_sched_frozen  := $(VIEWS)

handoff_config_ctu_frozen       := ctu
handoff_db_ctu_frozen           := $(TOP_BUILD)/routed.odb
handoff_gds_ctu_frozen          := $(TOP_BUILD)/final.gds
handoff_parts_ctu_frozen        := $(VIEWS)/ctu_port $(VIEWS)/ctu_sched

handoff_config_ctu_port_eco     := ctu_port_eco
handoff_db_ctu_port_eco         := $(HANDOFF_ECO)/ctu_port/final.odb
handoff_gds_ctu_port_eco        := $(HANDOFF_ECO)/ctu_port/final.gds
handoff_views_ctu_port_eco      := $(HANDOFF_ECO)/views

# The ECO keeps the top's netlist, placement and wiring, and only merges the
# new port into its GDS. The top's database is therefore the frozen one,
# which holds only while the ECO's top DEF equals it.
handoff_config_ctu_eco          := ctu_eco
handoff_db_ctu_eco              := $(TOP_BUILD)/routed.odb
handoff_gds_ctu_eco             := $(HANDOFF_ECO)/ctu/final.gds
handoff_parts_ctu_eco           := $(HANDOFF_ECO)/views/ctu_port $(VIEWS)/ctu_sched
handoff_same_ctu_eco            := $(HANDOFF_ECO)/ctu/final.def $(TOP_BUILD)/final.def

HANDOFF_VERSIONS := ctu_port-frozen ctu_sched-frozen ctu-frozen ctu_port-eco ctu-eco

# $(call handoff_files,LEVEL,VERSION)
handoff_files = $(addprefix $(HANDOFF)/$(1)-$(2)/$(1), .gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# The project's SDC finds the port budgets' reference register on the
# routed clock tree at run time. Each mode is written out resolved, with
# that register named, so that the chip needs none of the project's Tcl.
$(HANDOFF_WORK)/write_sdc.tcl: flow/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'read_db $$::env(HANDOFF_DB)' \
	  'foreach lib $$::env(HANDOFF_LIBS) {' \
	  '  read_liberty $$lib' \
	  '}' \
	  'set ::SIGNOFF_MODE $$::env(HANDOFF_MODE)' \
	  'set ::clock_tree_built 1' \
	  'read_sdc $$::env(HANDOFF_CONSTRAINTS)' \
	  'set_propagated_clock [all_clocks]' \
	  'read_spef $$::env(HANDOFF_SPEF)' \
	  'write_sdc -no_timestamp $$::env(HANDOFF_SDC)' > $@

# Timing views are written without set_driving_cell, as the flow's are.
$(HANDOFF_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

.PRECIOUS: $(HANDOFF_WORK)/%.sdc

# ----------------------------------------------------------------------------
# Rules of one level and version
# ----------------------------------------------------------------------------
# $(call handoff_rules,LEVEL,VERSION)
define handoff_rules
$(1)_$(2)_DIR     := $(HANDOFF)/$(1)-$(2)
$(1)_$(2)_SIGNOFF := $(BUILD)/signoff/$(handoff_config_$(1)_$(2))
$(1)_$(2)_LIBS     = $$(call corner_libs,$$(1)) $$(foreach part,$(handoff_parts_$(1)_$(2)),$$(part)_$$(1).lib)

$$($(1)_$(2)_DIR)/$(1).gds: $(handoff_gds_$(1)_$(2))
	@mkdir -p $$(@D) && cp $$< $$@

$$($(1)_$(2)_DIR)/$(1).v: $$($(1)_$(2)_SIGNOFF)/layout/final.v
	@mkdir -p $$(@D) && cp $$< $$@

$$($(1)_$(2)_DIR)/$(1)_%.spef: $$($(1)_$(2)_SIGNOFF)/parasitics/%.spef
	@mkdir -p $$(@D) && cp $$< $$@

$$($(1)_$(2)_DIR)/$(1)_%.sdc: $(handoff_db_$(1)_$(2)) $$($(1)_$(2)_SIGNOFF)/parasitics/SS.spef constraints/$(1).sdc \
                              $(HANDOFF_WORK)/write_sdc.tcl $(addsuffix _SS.lib,$(handoff_parts_$(1)_$(2)))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$$(handoff_same)
	@HANDOFF_DB=$$< HANDOFF_LIBS="$$(call $(1)_$(2)_LIBS,SS)" HANDOFF_MODE=$$* \
	  HANDOFF_CONSTRAINTS=constraints/$(1).sdc HANDOFF_SPEF=$$($(1)_$(2)_SIGNOFF)/parasitics/SS.spef HANDOFF_SDC=$$@ \
	  $$(call run_layout,$(HANDOFF_WORK)/write_sdc.tcl,$(HANDOFF_WORK)/logs/$(1)-$(2)_$$*_sdc.log) \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/$(1)-$(2)_$$*_sdc.log; exit 1; }

ifneq ($(handoff_views_$(1)_$(2)),)

# A partition's abstract and timing views are the ones that the top was
# built and signed off with.
$$($(1)_$(2)_DIR)/$(1).lef: $(handoff_views_$(1)_$(2))/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@

$$($(1)_$(2)_DIR)/$(1)_%.lib: $(handoff_views_$(1)_$(2))/$(1)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@

else

# The top's views are written from its routed database, one corner a
# session, with its partitions' views of the same corner.
$$($(1)_$(2)_DIR)/$(1).lef: $(handoff_db_$(1)_$(2)) flow/ctu/views.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$$(handoff_same)
	@PARTITION=$(1) PARTITION_DB=$$< VIEWS_DIR=$$(@D) VIEW=lef \
	  $$(call run_layout,flow/ctu/views.tcl,$(HANDOFF_WORK)/logs/$(1)-$(2)_lef.log)

$$($(1)_$(2)_DIR)/$(1)_%.lib: $(handoff_db_$(1)_$(2)) $$($(1)_$(2)_SIGNOFF)/parasitics/%.spef $(HANDOFF_WORK)/$(1).sdc \
                              flow/ctu/views.tcl $(addsuffix _%.lib,$(handoff_parts_$(1)_$(2)))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$$(handoff_same)
	@PARTITION=$(1) PARTITION_DB=$$< VIEWS_DIR=$$(@D) VIEW=lib CORNER=$$* CLOCK_TREE=1 \
	  VIEW_SDC=$(HANDOFF_WORK)/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
	  CORNER_LIBS="$$(call $(1)_$(2)_LIBS,$$*)" PARTITION_SPEF=$$($(1)_$(2)_SIGNOFF)/parasitics/$$*.spef \
	  $$(call run_layout,flow/ctu/views.tcl,$(HANDOFF_WORK)/logs/$(1)-$(2)_$$*.log)

endif

$$($(1)_$(2)_DIR)/%: private handoff_same = $(if $(handoff_same_$(1)_$(2)),@cmp -s $(handoff_same_$(1)_$(2)) \
  || { echo "handoff: $(firstword $(handoff_same_$(1)_$(2))) differs from $(lastword $(handoff_same_$(1)_$(2))) and the top's views would not match it"; exit 1; })

# The manifest names the commit, the sources, each file's SHA-256 and the
# verdict of the sign-off report, if one exists, with a note of whether it
# judged this GDS.
$$($(1)_$(2)_DIR)/manifest.txt: $(call handoff_files,$(1),$(2)) $$(wildcard $$($(1)_$(2)_SIGNOFF)/report.json)
	@{ printf '%-10s %s\n' level $(1) version $(2) \
	    commit "$$$$(git rev-parse HEAD)$$$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with uncommitted changes')" \
	    database $(handoff_db_$(1)_$(2)) gds $(handoff_gds_$(1)_$(2)) \
	    signoff "$$$$($(handoff_verdict) $$($(1)_$(2)_SIGNOFF)/report.json signoff/$(handoff_config_$(1)_$(2)).toml $$($(1)_$(2)_DIR)/$(1).gds)"; \
	  echo; cd $$(@D) && sha256sum $(notdir $(call handoff_files,$(1),$(2))); } > $$@.new
	@mv $$@.new $$@
	@sed -n 's/^signoff *//p' $$@ | sed 's/^/$(1)-$(2): sign-off /'

handoff-$(1)-$(2): $$($(1)_$(2)_DIR)/manifest.txt

.PHONY: handoff-$(1)-$(2)
endef

# The verdict and whether the report's own GDS checksum is this GDS's.
handoff_verdict = python3 -c 'import sys, os, json, tomllib, hashlib; \
                    report, config, gds = sys.argv[1:]; \
                    report = json.load(open(report)) if os.path.exists(report) else None; \
                    judged = tomllib.load(open(config, "rb"))["files"]["gds"]; \
                    digest = hashlib.sha256(open(gds, "rb").read()).hexdigest(); \
                    print("no report" if report is None else "%s, %s" % (report["verdict"], \
                      "on this GDS" if report["inputs"].get(judged) == digest else "on another GDS"))'

$(foreach version,$(HANDOFF_VERSIONS),$(eval $(call handoff_rules,$(firstword $(subst -, ,$(version))),$(lastword $(subst -, ,$(version))))))

handoff-frozen: $(addprefix handoff-,$(filter %-frozen,$(HANDOFF_VERSIONS)))
handoff-eco:    $(addprefix handoff-,$(filter %-eco,$(HANDOFF_VERSIONS)))
handoff:        handoff-frozen handoff-eco

.PHONY: handoff handoff-frozen handoff-eco
