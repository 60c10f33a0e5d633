# ============================================================================
# handoff.mk  Hand-off views for chip integration and their checks
# ============================================================================

HANDOFF_TOP_DIR    := $(BUILD)/bayberry_slc
HANDOFF_DIR        := $(HANDOFF_TOP_DIR)/handoff
HANDOFF_DB         := $(HANDOFF_TOP_DIR)/final.odb
HANDOFF_SPEF       := $(HANDOFF_TOP_DIR)/final.spef
HANDOFF_GDS        := $(HANDOFF_TOP_DIR)/final.gds
HANDOFF_NETLIST    := $(HANDOFF_TOP_DIR)/final.v
HANDOFF_SLICE      := $(HANDOFF_TOP_DIR)/slice_views
HANDOFF_SLICE_DIR  := $(BUILD)/slc_slice
HANDOFF_SLICE_OUT  := $(HANDOFF_DIR)/slc_slice
HANDOFF_SDC        ?= constraints/bayberry_slc.sdc
HANDOFF_MACROS     := fakeram7_64x256
HANDOFF_MACRO_LIBS := $(foreach name,$(HANDOFF_MACROS),$(KIT_DIR)/macros/$(name).lib)
HANDOFF_THREADS    ?= $(THREADS)

HANDOFF_CORNERS    := SS TT FF
HANDOFF_ROLES      := slow typical fast
HANDOFF_MODES      := func shift
HANDOFF_VIEWS      := $(HANDOFF_DIR)/bayberry_slc.lef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/bayberry_slc_$(mode).sdc) \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_DIR)/bayberry_slc_$(role).lib)

HANDOFF_ENV        := THREADS=$(HANDOFF_THREADS) KIT_DIR=$(KIT_DIR) TOP_DB=$(HANDOFF_DB) TOP_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_MACROS=$(HANDOFF_MACROS) SLICE_VIEWS_DIR=$(HANDOFF_SLICE)
HANDOFF_OPENROAD   := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/top/handoff_views.tcl
HANDOFF_INPUTS     := flow/top/handoff_views.tcl flow/view_checks.tcl flow/procs.tcl $(KIT_FILES) $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_SLICE)/slc_slice_$(role).lib) $(HANDOFF_MACRO_LIBS)

# The finished top is the one that sign-off judges, built on the slice's final
# views. HANDOFF_STAGE= takes the top's final files as they stand.
HANDOFF_STAGE      ?= handoff-top

.PHONY: handoff handoff-top handoff-views handoff-copies handoff-manifest check-handoff handoff-cases handoff-views-cases

handoff-top:
	@$(MAKE) --no-print-directory finish-top $(SIGNOFF_TOP_VARS)

# ---- Abstract, timing models and SDC -----------------------------------------
# TOP_VIEWS=1 asks the top's SDC to leave the driving cell off its clock
# ports. The script stops if one is still there. A model session per corner
# writes that corner's timing model, the three side by side, since each took
# some 4 minutes at 4 threads on r26's top; the func and shift sessions then
# write their mode's SDC, and func the abstract.
handoff-views: $(HANDOFF_STAGE)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_TOP_DIR)/logs
	@$(RUN_STAGE) --name handoff-views --stamp $(HANDOFF_TOP_DIR)/handoff_views.stamp --log $(HANDOFF_TOP_DIR)/logs/handoff_views.log \
	  --inputs $(HANDOFF_INPUTS) \
	  --outputs $(HANDOFF_VIEWS) \
	  -- sh -c 'pids=""; \
	     for corner in $(HANDOFF_CORNERS); do \
	       env $(HANDOFF_ENV) TOP_VIEWS=1 HANDOFF_CORNER=$$corner HANDOFF_MODE=model HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) \
	         > $(HANDOFF_DIR)/model_$$corner.log 2>&1 & \
	       pids="$$pids $$!"; \
	     done; \
	     status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	     for corner in $(HANDOFF_CORNERS); do cat $(HANDOFF_DIR)/model_$$corner.log; rm $(HANDOFF_DIR)/model_$$corner.log; done; \
	     test $$status = 0 || exit 1; \
	     for mode in $(HANDOFF_MODES); do \
	       env $(HANDOFF_ENV) TOP_VIEWS=1 HANDOFF_CORNER=SS HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) || exit 1; \
	     done'

# ---- Copies ------------------------------------------------------------------
# The slice views are the ones that the top was built on, and its GDS the one
# merged into the top's.
HANDOFF_SLICE_GDS   = $(TOP_SLICE_GDS)
HANDOFF_PAIRS       = \
  $(HANDOFF_GDS)=bayberry_slc.gds \
  $(HANDOFF_NETLIST)=bayberry_slc.v \
  $(HANDOFF_SPEF)=bayberry_slc.spef \
  $(HANDOFF_SLICE)/slc_slice.lef=slc_slice/slc_slice.lef \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_SLICE)/slc_slice_$(role).lib=slc_slice/slc_slice_$(role).lib) \
  $(HANDOFF_SLICE_GDS)=slc_slice/slc_slice.gds \
  $(HANDOFF_SLICE_DIR)/final.v=slc_slice/slc_slice.v \
  $(HANDOFF_SLICE_DIR)/final.spef=slc_slice/slc_slice.spef \
  $(HANDOFF_SLICE_DIR)/scan_chains.txt=slc_slice/scan_chains.txt \
  $(HANDOFF_TOP_DIR)/scan_chains.txt=scan_chains.txt \
  pins/bayberry_slc_pins.csv=pins/bayberry_slc_pins.csv \
  pins/make_pin_plan.py=pins/make_pin_plan.py \
  scripts/kit_setup.py=kit/kit_setup.py \
  $(KIT_DIR)/macros.txt=kit/macros.txt
HANDOFF_SOURCES     = $(foreach pair,$(HANDOFF_PAIRS),$(firstword $(subst =, ,$(pair))))
HANDOFF_COPIES      = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/$(lastword $(subst =, ,$(pair))))

handoff-copies: $(HANDOFF_STAGE)
	@mkdir -p $(HANDOFF_DIR)/slc_slice $(HANDOFF_DIR)/pins $(HANDOFF_DIR)/kit $(HANDOFF_TOP_DIR)/logs
	@$(RUN_STAGE) --name handoff-copies --stamp $(HANDOFF_TOP_DIR)/handoff_copies.stamp --log $(HANDOFF_TOP_DIR)/logs/handoff_copies.log \
	  --inputs $(HANDOFF_SOURCES) \
	  --outputs $(HANDOFF_COPIES) \
	  -- sh -c 'for pair in $(HANDOFF_PAIRS); do \
	       cp "$${pair%%=*}" "$(HANDOFF_DIR)/$${pair#*=}" || exit 1; \
	     done'

# ---- Manifest ----------------------------------------------------------------
# Written on every call, since the commit can change while the views stay.
handoff-manifest: handoff-views handoff-copies
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --build $(BUILD) \
	  $(addprefix --source ,$(HANDOFF_PAIRS)) \
	  --source bayberry_slc.lef=$(HANDOFF_DB) \
	  $(foreach role,$(HANDOFF_ROLES),--source bayberry_slc_$(role).lib=$(HANDOFF_DB)) \
	  $(foreach mode,$(HANDOFF_MODES),--source bayberry_slc_$(mode).sdc=$(HANDOFF_SDC))

handoff: handoff-manifest ## GDS, LEF, Liberty, netlist, SPEF and SDC of the top and slice, pin plan, kit script and manifest, then their checks
	@$(MAKE) --no-print-directory check-handoff

# ---- Committed views -----------------------------------------------------------
# The text views that the chip integrator reads (LEF, Liberty and SDC of the
# top, LEF and Liberty of the slice) are committed under handoff/, and each
# level's sign-off compares them with the ones just built ([[rebuilt]]).
# handoff-update copies the built views there after a run; nothing in the
# copies is edited by hand.
HANDOFF_COMMITTED   := handoff
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/slc_slice.lef $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_SLICE)/slc_slice_$(role).lib)

.PHONY: handoff-update
handoff-update: ## Copy the built LEF, Liberty and SDC views of both levels to handoff/
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_SLICE_VIEWS); do \
	   test -f $$view || { echo "handoff-update: $$view is not built"; exit 1; }; \
	 done
	@mkdir -p $(HANDOFF_COMMITTED)/bayberry_slc $(HANDOFF_COMMITTED)/slc_slice
	cp $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/bayberry_slc/
	cp $(HANDOFF_SLICE_VIEWS) $(HANDOFF_COMMITTED)/slc_slice/

# ---- Checks ------------------------------------------------------------------
# Each level is checked against its own final netlist, as copied. The layers are the
# specification's stack of each level, and every SDC is read on the SS
# Liberty of every cell. The models are written in func, where case analysis
# holds scan_en and scan_mode, so those two carry no arc.
HANDOFF_CHECK         = $(LAYOUT_PYTHON) scripts/check_handoff.py --kit $(KIT_DIR)
HANDOFF_CHECK_DIR    := $(HANDOFF_TOP_DIR)/handoff_check
HANDOFF_TOP_LAYERS   := M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_SLICE_LAYERS := M1 M2 M3 M4 M5
HANDOFF_UNTIMED      := scan_en scan_mode

check-handoff: ## Check the hand-off views of both levels against their netlists, pin plan and each other
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(HANDOFF_CHECK) --design slc_slice --work $(HANDOFF_CHECK_DIR)/slc_slice \
	  --netlist $(HANDOFF_SLICE_OUT)/slc_slice.v \
	  --lef $(HANDOFF_SLICE_OUT)/slc_slice.lef --layers $(HANDOFF_SLICE_LAYERS) --supply-layer M5 \
	  $(foreach role,$(HANDOFF_ROLES),--liberty $(HANDOFF_SLICE_OUT)/slc_slice_$(role).lib) --clocks clk --untimed $(HANDOFF_UNTIMED) \
	  --gds $(HANDOFF_SLICE_OUT)/slc_slice.gds || status=1; \
	$(HANDOFF_CHECK) --design bayberry_slc --work $(HANDOFF_CHECK_DIR)/bayberry_slc \
	  --netlist $(HANDOFF_DIR)/bayberry_slc.v --pins $(HANDOFF_DIR)/pins/bayberry_slc_pins.csv \
	  --lef $(HANDOFF_DIR)/bayberry_slc.lef --layers $(HANDOFF_TOP_LAYERS) --supply-layer M9 \
	  $(foreach role,$(HANDOFF_ROLES),--liberty $(HANDOFF_DIR)/bayberry_slc_$(role).lib) --clocks clk pclk \
	  --allowances signoff/bayberry_slc.toml --untimed $(HANDOFF_UNTIMED) \
	  --gds $(HANDOFF_DIR)/bayberry_slc.gds --block slc_slice=$(HANDOFF_SLICE_OUT)/slc_slice.v \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIR)/bayberry_slc_$(mode).sdc) \
	  --sdc-liberty $(HANDOFF_MACRO_LIBS) $(HANDOFF_SLICE_OUT)/slc_slice_slow.lib || status=1; \
	exit $$status

# ---- Bad cases ---------------------------------------------------------------
# Each case replaces one view of a small hand-made block with a bad one. The
# good block must pass, and each bad case must fail for its own reason.
HANDOFF_CASES       := $(BUILD)/handoff_cases
HANDOFF_CASE         = $(HANDOFF_CHECK) --design handoff_block --work $(HANDOFF_CASES)/work \
  --netlist tests/cases/handoff_block.v --clocks clk --sdc-liberty $(KIT_DIR)/macros/fakeram7_64x28.lib
HANDOFF_CASE_LEF    := --pins tests/cases/handoff_block_pins.csv --layers M1 M2 M3 M4 M5 --supply-layer M5 --lef

# $(call handoff_case,NAME,OPTIONS,MESSAGE)
define handoff_case
	@if $(HANDOFF_CASE) $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "check_handoff passed the bad case $(1)"; exit 1; fi
	@grep -E '$(3)' $(HANDOFF_CASES)/$(1).log \
	  || (cat $(HANDOFF_CASES)/$(1).log; echo "$(1) failed for another reason"; exit 1)
endef

handoff-cases: kit ## Show that each hand-off check fails on its bad case
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)
	@$(HANDOFF_CASE) $(HANDOFF_CASE_LEF) tests/cases/handoff_block.lef --liberty tests/cases/handoff_block.lib \
	  --gds tests/cases/handoff_block.gds.txt --sdc tests/cases/handoff_block.sdc \
	  > $(HANDOFF_CASES)/good.log 2>&1 \
	  || (cat $(HANDOFF_CASES)/good.log; echo "check_handoff failed the good block"; exit 1)
	@echo "good block: passes"
	@$(HANDOFF_CASE) --design handoff_gated --netlist tests/cases/handoff_gated.v --sdc tests/cases/handoff_gated.sdc \
	  > $(HANDOFF_CASES)/gated.log 2>&1 \
	  || (cat $(HANDOFF_CASES)/gated.log; echo "check_handoff failed the gated block"; exit 1)
	@grep -q 'held-open clock gate enables not timed' $(HANDOFF_CASES)/gated.log \
	  || (cat $(HANDOFF_CASES)/gated.log; echo "the gated block held no clock gate open"; exit 1)
	@echo "gated block with its clock gate held open: passes"
	$(call handoff_case,pin_edge,$(HANDOFF_CASE_LEF) tests/cases/handoff_pin_edge.lef,^FAIL lef .*edge)
	$(call handoff_case,pin_layer,$(HANDOFF_CASE_LEF) tests/cases/handoff_pin_layer.lef,^FAIL lef .*layer)
	$(call handoff_case,pin_order,$(HANDOFF_CASE_LEF) tests/cases/handoff_pin_order.lef,^FAIL lef .*order)
	$(call handoff_case,pin_missing,$(HANDOFF_CASE_LEF) tests/cases/handoff_pin_missing.lef,^FAIL lef .*no pin)
	$(call handoff_case,lef_obstruction,$(HANDOFF_CASE_LEF) tests/cases/handoff_obstruction.lef,^FAIL lef .*obstruction)
	$(call handoff_case,lef_supply,$(HANDOFF_CASE_LEF) tests/cases/handoff_supply.lef,^FAIL lef .*(VDD|VSS))
	$(call handoff_case,liberty_arc,--liberty tests/cases/handoff_missing_arc.lib,^FAIL liberty .*no timing arc)
	$(call handoff_case,liberty_port,--liberty tests/cases/handoff_missing_port.lib,^FAIL liberty .*no pin)
	$(call handoff_case,liberty_clock,--liberty tests/cases/handoff_no_clock.lib,^FAIL liberty .*clock)
	$(call handoff_case,gds_withdrawn,--gds tests/cases/handoff_withdrawn.gds.txt,^FAIL gds .*withdrawn)
	$(call handoff_case,gds_count,--gds tests/cases/handoff_macro_twice.gds.txt,^FAIL gds .*fakeram7_64x28: 2 instances)
	$(call handoff_case,sdc_unmatched,--sdc tests/cases/handoff_unmatched.sdc,^FAIL sdc .*not found)
	$(call handoff_case,sdc_unconstrained,--sdc tests/cases/handoff_unconstrained.sdc,^FAIL sdc .*unconstrained)
	$(call handoff_case,sdc_gated_unconstrained,--design handoff_gated --netlist tests/cases/handoff_gated.v \
	  --sdc tests/cases/handoff_gated_unconstrained.sdc,^FAIL sdc .*1 unconstrained endpoints: data_out)
	$(call handoff_case,missing_file,--liberty $(HANDOFF_CASES)/missing.lib,^FAIL liberty .*cannot read)
	$(call handoff_case,lef_parse,$(HANDOFF_CASE_LEF) tests/cases/handoff_truncated.lef,^FAIL lef .*cannot parse)
	@echo "handoff-cases: every bad case failed for its own reason"

# Without TOP_VIEWS the top's SDC drives clk and pclk from a buffer, which the
# views must refuse. This case needs the finished top.
handoff-views-cases: $(HANDOFF_STAGE) ## Show the hand-off views refuse an SDC that drives the clock ports
	@mkdir -p $(HANDOFF_TOP_DIR)/handoff_case $(HANDOFF_TOP_DIR)/logs
	@if env -u TOP_VIEWS $(HANDOFF_ENV) HANDOFF_CORNER=FF HANDOFF_DIR=$(HANDOFF_TOP_DIR)/handoff_case $(HANDOFF_OPENROAD) \
	    > $(HANDOFF_TOP_DIR)/logs/handoff_case.log 2>&1; then \
	  echo "handoff_views wrote a model from an SDC that drives the clock ports"; exit 1; fi
	@grep -E 'sets a driving cell on clock port' $(HANDOFF_TOP_DIR)/logs/handoff_case.log \
	  || (tail -15 $(HANDOFF_TOP_DIR)/logs/handoff_case.log; echo "handoff_views failed for another reason"; exit 1)
