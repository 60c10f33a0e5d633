# ============================================================================
# targets.mk  Specification targets of both levels' final layouts
# ============================================================================

TARGETS_DIR      := $(BUILD)/targets
TARGETS_SLICE_DB ?= $(BUILD)/slc_slice/final.odb
TARGETS_TOP_DB   ?= $(BUILD)/bayberry_slc/final.odb
TARGETS_PIN_PLAN ?= pins/bayberry_slc_pins.csv
TARGETS_NETLISTS ?= $(BUILD)/slc_slice/synth.v $(BUILD)/slc_slice/final.v \
  $(BUILD)/bayberry_slc/synth/bayberry_slc.v $(BUILD)/bayberry_slc/final.v
TARGETS_CHECK    := openroad -threads 1 -python -exit -no_splash scripts/check_targets.py --

.PHONY: targets targets-cases

# ---- Final layouts -----------------------------------------------------------
targets: ## Utilization, outline, channels, pin sides, SLVT share and macros of the final layouts
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/targets.txt
	@$(TARGETS_CHECK) --slice $(TARGETS_SLICE_DB) --top $(TARGETS_TOP_DB) --pins $(TARGETS_PIN_PLAN) \
	  $(addprefix --netlist ,$(TARGETS_NETLISTS)) --table $(TARGETS_DIR)/targets.txt

# ---- Bad cases ---------------------------------------------------------------
# The kit no longer ships the withdrawn shape, so its case reads a stand-in LEF
# of that name, made small to leave the other slice targets met.
TARGETS_CASES      := $(TARGETS_DIR)/cases
TARGETS_WITHDRAWN  := $(TARGETS_CASES)/fakeram7_256x64.lef
TARGETS_SLICE_LEFS := --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  --lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(TARGETS_WITHDRAWN)
TARGETS_TOP_LEFS   := --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  --lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef tests/cases/top_floorplan_macros.lef \
  --pins tests/cases/top_floorplan_pins.csv

$(TARGETS_WITHDRAWN):
	@mkdir -p $(@D)
	@printf '%s\n' 'VERSION 5.8 ;' 'MACRO fakeram7_256x64' '  CLASS BLOCK ;' '  ORIGIN 0 0 ;' \
	  '  SIZE 0.27 BY 0.27 ;' 'END fakeram7_256x64' 'END LIBRARY' > $@

# $(call targets_case,NAME,OPTIONS,TARGET): the check must fail, and TARGET with it
define targets_case
	@if $(TARGETS_CHECK) $(2) > $(TARGETS_CASES)/$(1).log 2>&1; then \
	  echo "check_targets passed the bad case $(1)"; exit 1; fi
	@grep -E '^$(3) .*FAIL$$' $(TARGETS_CASES)/$(1).log \
	  || (cat $(TARGETS_CASES)/$(1).log; echo "$(1) did not fail $(3)"; exit 1)
endef

targets-cases: kit $(TARGETS_WITHDRAWN) ## Show each target check fails on its bad case
	@$(TARGETS_CHECK) --slice tests/cases/targets_slice_good.def $(TARGETS_SLICE_LEFS) \
	  > $(TARGETS_CASES)/slice_good.log 2>&1 \
	  || (cat $(TARGETS_CASES)/slice_good.log; echo "check_targets failed the good slice case"; exit 1)
	@echo "tests/cases/targets_slice_good.def passes"
	$(call targets_case,slice_utilization,--slice tests/cases/targets_slice_utilization.def $(TARGETS_SLICE_LEFS),slc_slice utilization)
	$(call targets_case,slice_slvt,--slice tests/cases/targets_slice_slvt.def $(TARGETS_SLICE_LEFS),slc_slice SLVT cells)
	$(call targets_case,slice_outline,--slice tests/cases/targets_slice_outline.def $(TARGETS_SLICE_LEFS),slc_slice outline)
	$(call targets_case,slice_pins,--slice tests/cases/targets_slice_pins.def $(TARGETS_SLICE_LEFS),slc_slice pins on spine edge)
	$(call targets_case,slice_withdrawn,--slice tests/cases/targets_slice_withdrawn.def $(TARGETS_SLICE_LEFS),slc_slice 256x64 macros)
	$(call targets_case,slice_missing,--slice $(TARGETS_CASES)/missing.odb,slc_slice input)
	$(call targets_case,top_cells,--top tests/cases/top_floorplan_good.def $(TARGETS_TOP_LEFS),bayberry_slc SLVT cells)
	$(call targets_case,top_utilization,--top tests/cases/top_floorplan_utilization.def $(TARGETS_TOP_LEFS),bayberry_slc utilization)
	$(call targets_case,top_aspect,--top tests/cases/top_floorplan_aspect.def $(TARGETS_TOP_LEFS),bayberry_slc aspect)
	$(call targets_case,top_channel,--top tests/cases/top_floorplan_channel.def $(TARGETS_TOP_LEFS),bayberry_slc channels)
	$(call targets_case,top_mirror,--top tests/cases/top_floorplan_mirror.def $(TARGETS_TOP_LEFS),bayberry_slc slice orientation)
	$(call targets_case,top_pins,--top tests/cases/top_floorplan_pins.def $(TARGETS_TOP_LEFS),bayberry_slc pin sides)
	$(call targets_case,netlist_withdrawn,--netlist tests/cases/targets_withdrawn.v,tests/cases/targets_withdrawn.v 256x64 macros)
	$(call targets_case,netlist_kit_name,--netlist tests/cases/withdrawn_macro.v,tests/cases/withdrawn_macro.v 256x64 macros)
