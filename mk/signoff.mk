# ============================================================================
# signoff.mk  Both levels to GDS, sign-off and the project's own checks
# ============================================================================

SIGNOFF_DIR      := $(BUILD)/signoff
SIGNOFF_RESULTS  := $(BUILD)/signoff-results
SIGNOFF_STEP     := $(PYTHON) scripts/ci_step.py $(SIGNOFF_RESULTS)

# The top reads the slice's views and GDS from its final database
SIGNOFF_TOP_VARS := TOP_SLICE_STAGE=finish-slice TOP_SLICE_DB=$(BUILD)/slc_slice/final.odb

.PHONY: signoff signoff-slice-build signoff-slice-views signoff-top-build signoff-top-views signoff-slice-run signoff-top-run signoff-scripts signoff-ir-spread

# The slice's sign-off run goes beside the top's build, and the project's
# scripts beside the top's sign-off run, so that the whole takes some
# 40 minutes less. Every step runs and is tallied, so that one miss does not
# hide the others.
signoff-slice-build:
	@$(SIGNOFF_STEP) build-slice-to-gds -- $(MAKE) --no-print-directory finish-slice

# The slice's views are hand-off views as well, which its sign-off compares
# with the committed ones ([[rebuilt]]), so both the slice's sign-off run and
# the top's build wait for them.
signoff-slice-views: signoff-slice-build
	@$(SIGNOFF_STEP) slice-views -- $(MAKE) --no-print-directory slice-views $(SIGNOFF_TOP_VARS)

signoff-top-build: signoff-slice-views
	@$(SIGNOFF_STEP) build-top-to-gds -- $(MAKE) --no-print-directory finish-top $(SIGNOFF_TOP_VARS)

signoff-slice-run: signoff-slice-views
	-@$(SIGNOFF_STEP) signoff-slc_slice -- \
	  signoff run signoff/slc_slice.toml -j $(THREADS) --out $(SIGNOFF_DIR)/slc_slice

# The top's sign-off compares its hand-off LEF, Liberty and SDC with the
# committed ones, so they are written from its final database first.
signoff-top-views: signoff-top-build
	-@$(SIGNOFF_STEP) handoff-views -- $(MAKE) --no-print-directory handoff-views HANDOFF_STAGE=

signoff-top-run: signoff-top-views
	-@$(SIGNOFF_STEP) signoff-bayberry_slc -- \
	  signoff run signoff/bayberry_slc.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bayberry_slc

signoff-scripts: signoff-top-build
	-@$(SIGNOFF_STEP) flat-timing -- $(MAKE) --no-print-directory flat-timing
	-@$(SIGNOFF_STEP) scan-shift-slice -- $(MAKE) --no-print-directory scan-shift-slice
	-@$(SIGNOFF_STEP) scan-shift-top -- $(MAKE) --no-print-directory scan-shift-top
	-@$(SIGNOFF_STEP) four-state -- $(MAKE) --no-print-directory four-state
	-@$(SIGNOFF_STEP) targets -- $(MAKE) --no-print-directory targets

# The stand-in IR solve reads the top's sign-off power, so it follows the
# top's sign-off run.
signoff-ir-spread: signoff-top-run
	-@$(SIGNOFF_STEP) ir-spread -- $(MAKE) --no-print-directory ir-spread

# The top's IR check ties each slice's current to the centre of its M5 pin
# straps, so the project's own solve with the current drawn along the straps
# stands in for it. It reads the top's sign-off power and the slice's.
.PHONY: ir-spread
ir-spread: kit ## Top static IR drop with each slice's current along its straps
	@mkdir -p $(BUILD)/ir_spread
	OUT_DIR=$(BUILD)/ir_spread KIT_DIR=$(KIT_DIR) IR_ODB=$(BUILD)/bayberry_slc/final.odb \
	  IR_POWER=$(SIGNOFF_DIR)/bayberry_slc/power/instances.tsv IR_SLICE_REPORT=$(SIGNOFF_DIR)/slc_slice/report.json \
	  openroad -no_init -no_splash -threads 2 -exit scripts/ir_spread.tcl > $(BUILD)/ir_spread/ir_spread.log 2>&1 \
	  || (tail -n 20 $(BUILD)/ir_spread/ir_spread.log; exit 1)
	@grep -E '^ir_spread: (VDD|VSS)' $(BUILD)/ir_spread/ir_spread.log

signoff: ## From a clean checkout: both levels to GDS with ECOs, signoff run at each, flat timing, scan, four-state and target checks
	@rm -f $(SIGNOFF_RESULTS)/results.txt
	-@$(MAKE) --no-print-directory -j 3 signoff-slice-run signoff-top-run signoff-scripts signoff-ir-spread
	@$(SIGNOFF_STEP) --summary
