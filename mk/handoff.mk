# ============================================================================
# handoff.mk  Views of the finished top for chip integration
# ============================================================================

HANDOFF_TOP_DIR    := $(BUILD)/bayberry_slc
HANDOFF_DIR        := $(HANDOFF_TOP_DIR)/handoff
HANDOFF_DB         := $(HANDOFF_TOP_DIR)/final.odb
HANDOFF_SPEF       := $(HANDOFF_TOP_DIR)/final.spef
HANDOFF_GDS        := $(HANDOFF_TOP_DIR)/final.gds
HANDOFF_NETLIST    := $(HANDOFF_TOP_DIR)/final.v
HANDOFF_SLICE      := $(HANDOFF_TOP_DIR)/slice_views
HANDOFF_SDC        ?= constraints/bayberry_slc.sdc
HANDOFF_MACROS     := fakeram7_64x256
HANDOFF_MACRO_LIBS := $(foreach name,$(HANDOFF_MACROS),$(KIT_DIR)/macros/$(name).lib)
HANDOFF_THREADS    ?= $(THREADS)

HANDOFF_CORNERS    := SS TT FF
HANDOFF_ROLE_SS    := slow
HANDOFF_ROLE_TT    := typical
HANDOFF_ROLE_FF    := fast
HANDOFF_ROLES      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROLE_$(corner)))
HANDOFF_VIEWS      := $(HANDOFF_DIR)/bayberry_slc.lef $(HANDOFF_DIR)/bayberry_slc_func.sdc $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_DIR)/bayberry_slc_$(role).lib)
HANDOFF_COPIES     := $(HANDOFF_DIR)/bayberry_slc.gds $(HANDOFF_DIR)/bayberry_slc.v $(HANDOFF_DIR)/bayberry_slc.spef

HANDOFF_ENV        := THREADS=$(HANDOFF_THREADS) KIT_DIR=$(KIT_DIR) TOP_DB=$(HANDOFF_DB) TOP_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_MACROS=$(HANDOFF_MACROS) SLICE_VIEWS_DIR=$(HANDOFF_SLICE)
HANDOFF_OPENROAD   := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/top/handoff_views.tcl
HANDOFF_INPUTS     := flow/top/handoff_views.tcl flow/procs.tcl $(KIT_FILES) $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_SLICE)/slc_slice_$(role).lib) $(HANDOFF_MACRO_LIBS)

# The finished top is the one that sign-off judges, built on the slice's final
# views. HANDOFF_STAGE= takes the top's final files as they stand.
HANDOFF_STAGE      ?= handoff-top

.PHONY: handoff handoff-top handoff-views handoff-copies handoff-cases

handoff-top:
	@$(MAKE) --no-print-directory finish-top $(SIGNOFF_TOP_VARS)

# ---- Abstract and timing models ----------------------------------------------
# TOP_VIEWS=1 asks the top's SDC to leave the driving cell off its clock
# ports. The script stops if one is still there.
handoff-views: $(HANDOFF_STAGE)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_TOP_DIR)/logs
	@$(RUN_STAGE) --name handoff-views --stamp $(HANDOFF_TOP_DIR)/handoff_views.stamp --log $(HANDOFF_TOP_DIR)/logs/handoff_views.log \
	  --inputs $(HANDOFF_INPUTS) \
	  --outputs $(HANDOFF_VIEWS) \
	  -- sh -c 'for corner in $(HANDOFF_CORNERS); do \
	       env $(HANDOFF_ENV) TOP_VIEWS=1 HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) || exit 1; \
	     done'

# ---- Layout and netlist ------------------------------------------------------
handoff-copies: $(HANDOFF_STAGE)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_TOP_DIR)/logs
	@$(RUN_STAGE) --name handoff-copies --stamp $(HANDOFF_TOP_DIR)/handoff_copies.stamp --log $(HANDOFF_TOP_DIR)/logs/handoff_copies.log \
	  --inputs $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
	  --outputs $(HANDOFF_COPIES) \
	  -- sh -c 'cp $(HANDOFF_GDS) $(HANDOFF_DIR)/bayberry_slc.gds && cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/bayberry_slc.v \
	     && cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/bayberry_slc.spef'

# ---- Manifest ----------------------------------------------------------------
# Every entry is one shell line, since the manifest is written by one command.
handoff_header = printf "%s\n" "bayberry_slc hand-off views" \
  "Every file is listed with its SHA-256 and those of the inputs it was written from." \
  "A corner of the kit standard-cell Liberty is summed as one stream of its files in name order." ""; \
  printf "%-24s %-6s %s\n" name corner content;

# $(call handoff_entry,FILE,CORNER,CONTENT,INPUTS)
handoff_entry = printf "\n%-24s %-6s %s\n" $(1) $(2) "$(3)"; \
  printf "  %-6s %s  %s\n" file $$(sha256sum < $(HANDOFF_DIR)/$(1) | cut -c1-64) $(1); \
  for input in $(4); do printf "  %-6s %s  %s\n" input $$(sha256sum < $$input | cut -c1-64) $$input; done;

# $(call handoff_kit,CORNER)
handoff_kit = printf "  %-6s %s  %s\n" input $$(cat $(KIT_DIR)/lib/$(1)/*.lib | sha256sum | cut -c1-64) \
  "$(KIT_DIR)/lib/$(1)/*.lib ($$(ls $(KIT_DIR)/lib/$(1)/*.lib | wc -l) files)";

# $(call handoff_model,CORNER)
HANDOFF_MODEL_NOTE := Liberty timing model in func mode on extracted parasitics
handoff_model_inputs = $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SLICE)/slc_slice_$(HANDOFF_ROLE_$(1)).lib \
  $(HANDOFF_MACRO_LIBS)
handoff_model = $(call handoff_entry,bayberry_slc_$(HANDOFF_ROLE_$(1)).lib,$(1),$(HANDOFF_MODEL_NOTE),$(call handoff_model_inputs,$(1))) \
  $(call handoff_kit,$(1))

handoff: handoff-views handoff-copies ## Abstract LEF, Liberty at SS, TT and FF, func SDC, GDS, netlist, SPEF and manifest of the top
	@$(RUN_STAGE) --name handoff-manifest --stamp $(HANDOFF_TOP_DIR)/handoff_manifest.stamp --log $(HANDOFF_TOP_DIR)/logs/handoff_manifest.log \
	  --inputs $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_INPUTS) $(HANDOFF_GDS) $(HANDOFF_NETLIST) \
	  --outputs $(HANDOFF_DIR)/manifest.txt \
	  -- sh -c '{ $(handoff_header) \
	       $(call handoff_entry,bayberry_slc.lef,any,abstract LEF with every occupied layer blocked,$(HANDOFF_DB)) \
	       $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(corner))) \
	       $(call handoff_entry,bayberry_slc.gds,any,layout of the top with the slices merged,$(HANDOFF_GDS)) \
	       $(call handoff_entry,bayberry_slc.v,any,final netlist with fill cells,$(HANDOFF_NETLIST)) \
	       $(call handoff_entry,bayberry_slc.spef,any,parasitics extracted from the final layout,$(HANDOFF_SPEF)) \
	       $(call handoff_entry,bayberry_slc_func.sdc,any,func-mode constraints as applied without clock port drivers,$(HANDOFF_SDC)) \
	     } > $(HANDOFF_DIR)/manifest.txt'
	@cat $(HANDOFF_DIR)/manifest.txt

# ---- Bad case ----------------------------------------------------------------
# Without TOP_VIEWS the top's SDC drives clk and pclk from a buffer, which the
# views must refuse.
handoff-cases: $(HANDOFF_STAGE) ## Show the hand-off views refuse an SDC that drives the clock ports
	@mkdir -p $(HANDOFF_TOP_DIR)/handoff_case $(HANDOFF_TOP_DIR)/logs
	@if env -u TOP_VIEWS $(HANDOFF_ENV) HANDOFF_CORNER=FF HANDOFF_DIR=$(HANDOFF_TOP_DIR)/handoff_case $(HANDOFF_OPENROAD) \
	    > $(HANDOFF_TOP_DIR)/logs/handoff_case.log 2>&1; then \
	  echo "handoff_views wrote a model from an SDC that drives the clock ports"; exit 1; fi
	@grep -E 'sets a driving cell on clock port' $(HANDOFF_TOP_DIR)/logs/handoff_case.log \
	  || (tail -15 $(HANDOFF_TOP_DIR)/logs/handoff_case.log; echo "handoff_views failed for another reason"; exit 1)
