# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-flow

# ---- Function: lock, design and bench at both levels ---------------------------
ci-function:
	@mkdir -p $(CI_DIR)
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) signoff-slice-function -- \
	  signoff run signoff/slc_slice.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/signoff_slc_slice
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) signoff-top-function -- \
	  signoff run signoff/bayberry_slc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/signoff_bayberry_slc

# ---- Flow: slice to placement, early sign-off and floorplan targets -------------
ci-flow:
	@mkdir -p $(CI_DIR)
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) reference-model -- $(MAKE) --no-print-directory model-reference
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) reference-model-fails-on-bad-vectors -- $(MAKE) --no-print-directory model-reference-cases
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) checks-fail-on-bad-inputs -- $(MAKE) --no-print-directory flow-check-cases check-top-cases
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) slice-placement -- $(MAKE) --no-print-directory place-slice
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) slice-floorplan-targets -- $(MAKE) --no-print-directory check-slice
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) early-signoff -- $(MAKE) --no-print-directory early
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) target-checks-fail-on-bad-inputs -- $(MAKE) --no-print-directory targets-cases
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) handoff-checks-fail-on-bad-inputs -- $(MAKE) --no-print-directory handoff-cases
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) four-state -- $(MAKE) --no-print-directory four-state
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) four-state-fails-on-bad-inputs -- $(MAKE) --no-print-directory four-state-cases
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) scan-shift-placed-slice -- $(MAKE) --no-print-directory scan-shift-slice \
	  DB=$(BUILD)/slc_slice/place.odb
	-@$(PYTHON) scripts/ci_step.py $(CI_DIR) scan-shift-fails-on-bad-inputs -- $(MAKE) --no-print-directory scan-shift-cases \
	  DB=$(BUILD)/slc_slice/place.odb

ci: ## Every landing check: sign-off function checks and coverage, slice placement, early sign-off, floorplan targets, netlist simulations
	@rm -f $(CI_DIR)/results.txt
	-@$(MAKE) --no-print-directory ci-function
	-@$(MAKE) --no-print-directory ci-flow
	@$(PYTHON) scripts/ci_step.py $(CI_DIR) --summary
