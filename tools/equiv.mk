# ============================================================================
# equiv.mk : eqcheck of a placed partition against its RTL
# ============================================================================

EQUIV_STAGE  ?= placed
EQUIV_BUDGET := 1800
EQUIV_LIBS    = $(SLOW_LIBS) $(MACRO_LIBS)

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in work/. Scan is held off, and
# scan_out, which the RTL ties low, leaves both designs.
define equiv_rules
$(BUILD)/equiv/$(1)/pass: $(BUILD)/$(1)/$(EQUIV_STAGE).odb tools/equiv.mk tools/equiv_job.py tools/equiv_stages.tcl
	@echo "equiv      $(1)"
	@rm -rf $(BUILD)/equiv/$(1)
	@mkdir -p $(BUILD)/equiv/$(1)/work

	@LEVEL_DB=$$< NETLIST=$(BUILD)/equiv/$(1)/layout.v \
	  $$(call run_layout,scripts/write_netlist.tcl,$(BUILD)/equiv/$(1)/layout.log)

	@$(SYNTH_EXE) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/equiv/$(1)/work/ref.findings -o $(BUILD)/equiv/$(1)/work/ref.v \
	  $$($(1)_RTL) > $(BUILD)/equiv/$(1)/ref.log 2>&1 || { tail -n 20 $(BUILD)/equiv/$(1)/ref.log; exit 1; }

	@printf '%s\n' $$(abspath $$($(1)_RTL)) > $(BUILD)/equiv/$(1)/files.f
	@SYNTH_STAGES=$(BUILD)/equiv/$(1)/work/stages \
	  $$(subst $(TOOLS_DIR)synth.tcl,$(TOOLS_DIR)equiv_stages.tcl,$$(call run_synth,$(1),$(BUILD)/equiv/$(1)/files.f,constraints/$(1).sdc,$(BUILD)/equiv/$(1)/synth.v,$(BUILD)/equiv/$(1)/synth,$(BUILD)/equiv/$(1)/synth.log)) \
	  || { tail -n 20 $(BUILD)/equiv/$(1)/synth.log; exit 1; }

	@python3 $(TOOLS_DIR)equiv_job.py --top $(1) --folder $(BUILD)/equiv/$(1) \
	  --netlist $(BUILD)/equiv/$(1)/layout.v --remove-port scan_out \
	  --clock core_clk --constant scan_en=0 $$(addprefix --liberty ,$$(EQUIV_LIBS)) \
	  --budget $(EQUIV_BUDGET) --threads $(THREADS)

	@cd $$$$(realpath $(BUILD)/equiv/$(1)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /equiv      $(1): /' | cut -c1-160; \
	  [ $$$$status -eq 0 ] || { tail -n 15 run.log; exit 1; }; }
	@touch $$@

equiv-$(1): $(BUILD)/equiv/$(1)/pass

.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(addprefix equiv-,$(LEVELS))

.PHONY: equiv
