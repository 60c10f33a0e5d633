# ============================================================================
# flat.mk  Flat timing of the top with its four slices
# ============================================================================

FLAT_DIR       := $(BUILD)/flat
FLAT_SLICE_OUT ?= $(FLAT_DIR)/inputs/slc_slice
FLAT_TOP_OUT   ?= $(FLAT_DIR)/inputs/bayberry_slc
FLAT_SDC       ?= constraints/bayberry_slc.sdc
FLAT_CLOCKS    ?= propagated
FLAT_THREADS   := 2
FLAT_RUNS      := func-SS func-FF shift-SS shift-FF
FLAT_STA       := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl
FLAT_ENV        = KIT_DIR=$(KIT_DIR) FLAT_CLOCKS=$(FLAT_CLOCKS)

.PHONY: flat-timing flat-timing-cases flat-inputs

# ---- Inputs ------------------------------------------------------------------
# A signoff run keeps no SPEF once it ends, so the flow's own final netlist
# and extracted SPEF of each level are used, laid out as a signoff run's.
# Fill and tap cells have no timing view and leave the netlist. The kit has
# one set of extraction rules, which serves both corners.
flat-inputs:
	@for level in slc_slice bayberry_slc; do \
	  test -f $(BUILD)/$$level/final.v && test -f $(BUILD)/$$level/final.spef \
	    || { echo "flat-inputs: no final netlist or SPEF of $$level"; exit 1; }; \
	  mkdir -p $(FLAT_DIR)/inputs/$$level/layout $(FLAT_DIR)/inputs/$$level/parasitics; \
	  grep -Ev '^ (FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(BUILD)/$$level/final.v \
	    > $(FLAT_DIR)/inputs/$$level/layout/final.v || exit 1; \
	  for corner in SS FF; do \
	    ln -sfn $(abspath $(BUILD)/$$level/final.spef) $(FLAT_DIR)/inputs/$$level/parasitics/$$corner.spef; \
	  done; \
	done

# ---- Runs --------------------------------------------------------------------
# One sta session for each mode and corner, since corners loaded together
# mix their delays. Every run is reported before the target fails.
flat-timing: kit flat-inputs ## Flat timing of top and slices, func and shift at SS and FF
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run || failed=1; \
	done; \
	exit $$failed

flat-timing-%: kit
	@mode=$(word 1,$(subst -, ,$*)); \
	corner=$(word 2,$(subst -, ,$*)); \
	reports=$(FLAT_DIR)/timing/$$mode/$$corner; \
	mkdir -p $$reports; \
	start=$$(date +%s); \
	env $(FLAT_ENV) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$reports \
	  $(FLAT_STA) > $$reports/flat_timing.log 2>&1; \
	status=$$?; \
	printf '%-6s %-3s %5d s  %s\n' $$mode $$corner $$(( $$(date +%s) - start )) \
	  "$$(test $$status = 0 && echo PASS || echo FAIL) $$reports/summary.rpt"; \
	grep '^FAIL' $$reports/flat_timing.log | sort -u | sed 's/^/    /'; \
	exit $$status

# ---- Bad inputs --------------------------------------------------------------
# Each case is made from the inputs above and must fail for its own reason,
# so a pass, or a failure for another reason, stops the target.
FLAT_CASES := $(FLAT_DIR)/cases

define flat_case
	@log=$(FLAT_CASES)/$(1).log; \
	if env $(FLAT_ENV) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_CASES)/$(1) $(2) $(FLAT_STA) > $$log 2>&1; then \
	  echo "flat_timing passed the bad case $(1)"; exit 1; \
	fi; \
	grep -Eq '$(3)' $$log || { tail -n 20 $$log; echo "flat_timing failed $(1) for another reason"; exit 1; }; \
	echo "$(1): $$(grep -Em1 '$(3)' $$log)"
endef

flat-timing-cases: kit ## Show that flat timing fails on a missing SPEF, an unlinked cell, lost parasitics and a tight clock
	@rm -rf $(FLAT_CASES)
	@mkdir -p $(FLAT_CASES)/no_spef/parasitics $(FLAT_CASES)/unlinked/layout $(FLAT_CASES)/no_nets/parasitics
	@ln -s $(abspath $(FLAT_TOP_OUT))/layout $(FLAT_CASES)/no_spef/layout
	$(call flat_case,no_spef,FLAT_TOP_OUT=$(FLAT_CASES)/no_spef,^FAIL missing input .*/SS.spef)

# The first standard cell of the top's netlist gets a name that no Liberty holds
	@sed '0,/_ASAP7_75t_R /s//_ASAP7_75t_MISSING /' $(FLAT_TOP_OUT)/layout/final.v > $(FLAT_CASES)/unlinked/layout/final.v
	@ln -s $(abspath $(FLAT_TOP_OUT))/parasitics $(FLAT_CASES)/unlinked/parasitics
	$(call flat_case,unlinked,FLAT_TOP_OUT=$(FLAT_CASES)/unlinked,^FAIL (link_design|.* no Liberty cell))

# The slice's SPEF keeps its header, name map and first 100 nets
	@awk '/^\*D_NET/ { nets++ } nets <= 100' $(FLAT_SLICE_OUT)/parasitics/SS.spef > $(FLAT_CASES)/no_nets/parasitics/SS.spef
	@ln -s $(abspath $(FLAT_SLICE_OUT))/layout $(FLAT_CASES)/no_nets/layout
	$(call flat_case,no_nets,FLAT_SLICE_OUT=$(FLAT_CASES)/no_nets,^FAIL .* lack parasitics)

	$(call flat_case,tight_clock,FLAT_SDC=tests/cases/flat_tight_clock.sdc,^FAIL setup: .* endpoints fail)
	@echo "flat-timing-cases: every bad case failed for its own reason"
