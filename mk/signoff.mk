# ============================================================================
# signoff.mk  Both levels to GDS, sign-off and the project's own checks
# ============================================================================

SIGNOFF_DIR      := $(BUILD)/signoff
SIGNOFF_RESULTS  := $(BUILD)/signoff-results
SIGNOFF_STEP     := $(PYTHON) scripts/ci_step.py $(SIGNOFF_RESULTS)

# The top reads the slice's views and GDS from its final database
SIGNOFF_TOP_VARS := TOP_SLICE_STAGE=finish-slice TOP_SLICE_DB=$(BUILD)/slc_slice/final.odb

.PHONY: signoff signoff-slice-build signoff-top-build signoff-slice-run signoff-top-run signoff-scripts

# The slice's sign-off run goes beside the top's build, and the project's
# scripts beside the top's sign-off run, so that the whole takes some
# 40 minutes less. Every step runs and is tallied, so that one miss does not
# hide the others.
signoff-slice-build:
	@$(SIGNOFF_STEP) build-slice-to-gds -- $(MAKE) --no-print-directory finish-slice

signoff-top-build: signoff-slice-build
	@$(SIGNOFF_STEP) build-top-to-gds -- $(MAKE) --no-print-directory finish-top $(SIGNOFF_TOP_VARS)

signoff-slice-run: signoff-slice-build
	-@$(SIGNOFF_STEP) signoff-slc_slice -- \
	  signoff run signoff/slc_slice.toml -j $(THREADS) --out $(SIGNOFF_DIR)/slc_slice

signoff-top-run: signoff-top-build
	-@$(SIGNOFF_STEP) signoff-bayberry_slc -- \
	  signoff run signoff/bayberry_slc.toml -j $(THREADS) --out $(SIGNOFF_DIR)/bayberry_slc

signoff-scripts: signoff-top-build
	-@$(SIGNOFF_STEP) flat-timing -- $(MAKE) --no-print-directory flat-timing
	-@$(SIGNOFF_STEP) scan-shift-slice -- $(MAKE) --no-print-directory scan-shift-slice
	-@$(SIGNOFF_STEP) scan-shift-top -- $(MAKE) --no-print-directory scan-shift-top
	-@$(SIGNOFF_STEP) four-state -- $(MAKE) --no-print-directory four-state
	-@$(SIGNOFF_STEP) targets -- $(MAKE) --no-print-directory targets

signoff: ## From a clean checkout: both levels to GDS with ECOs, signoff run at each, flat timing, scan, four-state and target checks
	@rm -f $(SIGNOFF_RESULTS)/results.txt
	-@$(MAKE) --no-print-directory -j 3 signoff-slice-run signoff-top-run signoff-scripts
	@$(SIGNOFF_STEP) --summary
