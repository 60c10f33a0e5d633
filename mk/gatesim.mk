# ============================================================================
# gatesim.mk  Scan shift and four-state netlist simulations
# ============================================================================

GATESIM_DIR      := $(BUILD)/gatesim
GATESIM_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELLS    := $(GATESIM_DIR)/cells
GATESIM_MODELS   := $(sort $(wildcard tb/macros/*.sv))
GATESIM_IVERILOG := iverilog -g2012
GATESIM_TIMEOUT  := 900

.PHONY: gatesim-cells scan-shift-slice scan-shift-top scan-shift-cases scan-shift-run \
        four-state four-state-cases four-state-run

# ---- Cell models ---------------------------------------------------------------
# Run-time copies of the kit's RVT models, renamed for LVT and SLVT. Their
# timing sections go: the sequential cells then take their pins directly, not
# through the timing checks' delayed signals, which made Icarus 20 times
# slower. Flop outputs get 10 ps, so that data launched on an edge reaches
# no flop whose clock comes later in the same time step through the tree.
$(GATESIM_CELLS)/cells.stamp: mk/gatesim.mk
	@test -d $(GATESIM_KIT) || (echo "gatesim: no cell models in $(GATESIM_KIT)"; exit 1)
	@rm -rf $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_CELLS)
	@for file in $(GATESIM_KIT)/asap7sc7p5t_*_RVT_*.v; do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
	        -e 's/\bdelayed_\([A-Z0-9]\+\)\b/\1/g' \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
	        $$file > $(GATESIM_CELLS)/$$(basename $$file .v)_$$flavour.v || exit 1; \
	  done; \
	done
	@test "$$(cat $(GATESIM_CELLS)/*_R.v | grep -c '^module')" = "$$(cat $(GATESIM_KIT)/asap7sc7p5t_*_RVT_*.v | grep -c '^module')" \
	  || (echo "gatesim: cell model copies lost modules"; exit 1)
	@touch $@

gatesim-cells: $(GATESIM_CELLS)/cells.stamp ## Run-time cell models for the netlist simulations

# ---- Scan shift ----------------------------------------------------------------
# One run: SCAN_LEVEL (slice or top), DB, CHAINS, SCAN_DIR, and SCAN_CASE for
# a bad-input case. The top's slices are empty models, so only its own four
# chains are driven.
SCAN_LEVEL ?= slice
SCAN_CASE  ?=
SCAN_DIR   ?= $(GATESIM_DIR)/scan_$(SCAN_LEVEL)
SCAN_TOP_SOURCES = -DSCAN_TOP rtl/slc_pkg.sv $(SCAN_DIR)/slc_slice_blackbox.sv

scan-shift-run: $(GATESIM_CELLS)/cells.stamp
	@test -f "$(DB)" || (echo "scan-shift: no database $(DB)"; exit 1)
	@test -f "$(CHAINS)" || (echo "scan-shift: no chain list $(CHAINS)"; exit 1)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	env DB=$(DB) NETLIST=$(SCAN_DIR)/netlist.v openroad -no_init -no_splash -threads 1 -exit tb/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }; \
	test -s $(SCAN_DIR)/netlist.v || { echo "scan-shift: no netlist written"; exit 1; }; \
	$(PYTHON) scripts/scan_shift.py --chains $(CHAINS) --out $(SCAN_DIR)/scan_chains.svh \
	  $(if $(SCAN_CASE),--case $(SCAN_CASE)) > $(SCAN_DIR)/chains.log || exit 1; \
	$(if $(filter top,$(SCAN_LEVEL)),$(PYTHON) flow/top/slice_blackbox.py rtl/slc_slice.sv slc_slice \
	  $(SCAN_DIR)/slc_slice_blackbox.sv || exit 1;) \
	$(GATESIM_IVERILOG) -I $(SCAN_DIR) -s scan_shift_tb -o $(SCAN_DIR)/scan_shift.vvp tb/scan/scan_shift_tb.sv \
	  $(if $(filter top,$(SCAN_LEVEL)),$(SCAN_TOP_SOURCES)) $(SCAN_DIR)/netlist.v $(GATESIM_MODELS) $(GATESIM_CELLS)/*.v \
	  > $(SCAN_DIR)/compile.log 2>&1 || { tail -n 20 $(SCAN_DIR)/compile.log; exit 1; }; \
	timeout $(GATESIM_TIMEOUT) vvp -n $(SCAN_DIR)/scan_shift.vvp > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	grep -E '^(scan_shift|SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log | grep -v 'not driven'; \
	grep 'not driven' $(SCAN_DIR)/chains.log | sed 's/^/  /'; \
	echo "scan-shift: $(DB) with $(CHAINS)$(if $(SCAN_CASE), and $(SCAN_CASE)) in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "scan-shift: simulation ended with status $$status"; exit 1; }; \
	grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log && ! grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/scan_shift.log

scan-shift-slice: DB     ?= $(BUILD)/slc_slice/final.odb
scan-shift-slice: CHAINS ?= $(BUILD)/slc_slice/scan_chains.txt
scan-shift-slice: ## Flush every chain of the slice netlist (DB, CHAINS)
	@$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=slice DB=$(DB) CHAINS=$(CHAINS)

scan-shift-top: DB     ?= $(BUILD)/bayberry_slc/final.odb
scan-shift-top: CHAINS ?= $(BUILD)/bayberry_slc/scan_chains.txt
scan-shift-top: ## Flush the top's own four chains, slices as empty models (DB, CHAINS)
	@$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=top DB=$(DB) CHAINS=$(CHAINS)

# Each case edits the slice's chain list and names, on its expect line, the
# message that the run must give.
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.txt))

scan-shift-cases: DB     ?= $(BUILD)/slc_slice/final.odb
scan-shift-cases: CHAINS ?= $(BUILD)/slc_slice/scan_chains.txt
scan-shift-cases: ## Show that the scan shift check fails on each bad chain list
	@test -n "$(SCAN_CASES)" || (echo "scan-shift-cases: no case in tests/cases"; exit 1)
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  test -n "$$expect" || { echo "$$case has no expect line"; exit 1; }; \
	  if $(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=slice DB=$(DB) CHAINS=$(CHAINS) SCAN_CASE=$$case \
	       SCAN_DIR=$(GATESIM_DIR)/$$name > $(GATESIM_DIR)/$$name.log 2>&1; then \
	    echo "scan-shift passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -qF "$$expect" $(GATESIM_DIR)/$$name/scan_shift.log \
	    || { tail -n 20 $(GATESIM_DIR)/$$name.log; echo "$$case failed without '$$expect'"; exit 1; }; \
	  echo "$$case: fails, $$(grep -F -m 1 "$$expect" $(GATESIM_DIR)/$$name/scan_shift.log)"; \
	done
	@echo "scan-shift-cases: every bad chain list failed, as it must"

# ---- Four-state reset check ------------------------------------------------------
# The synthesized top and slice netlists, from a start where every flop and
# memory word is unknown. FOUR_STATE_CASE includes a bad-input case.
FOUR_STATE_TOP   ?= $(BUILD)/bayberry_slc/synth/bayberry_slc.v
FOUR_STATE_SLICE ?= $(BUILD)/slc_slice/synth.v
FOUR_STATE_CASE  ?=
FOUR_STATE_DIR   ?= $(GATESIM_DIR)/four_state

four-state-run: $(GATESIM_CELLS)/cells.stamp
	@test -f "$(FOUR_STATE_TOP)" || (echo "four-state: no netlist $(FOUR_STATE_TOP)"; exit 1)
	@test -f "$(FOUR_STATE_SLICE)" || (echo "four-state: no netlist $(FOUR_STATE_SLICE)"; exit 1)
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@start=$$(date +%s); \
	$(GATESIM_IVERILOG) -s four_state_tb -o $(FOUR_STATE_DIR)/four_state.vvp \
	  $(if $(FOUR_STATE_CASE),'-DFOUR_STATE_CASE="$(FOUR_STATE_CASE)"') tb/four_state/four_state_tb.sv \
	  $(FOUR_STATE_TOP) $(FOUR_STATE_SLICE) $(GATESIM_MODELS) $(GATESIM_CELLS)/*.v \
	  > $(FOUR_STATE_DIR)/compile.log 2>&1 || { tail -n 20 $(FOUR_STATE_DIR)/compile.log; exit 1; }; \
	timeout $(GATESIM_TIMEOUT) vvp -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/four_state.log 2>&1; \
	status=$$?; \
	grep -E '^(four_state|FOUR STATE)' $(FOUR_STATE_DIR)/four_state.log; \
	echo "four-state: $(FOUR_STATE_TOP) with $(FOUR_STATE_SLICE)$(if $(FOUR_STATE_CASE), and $(FOUR_STATE_CASE)) in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "four-state: simulation ended with status $$status"; exit 1; }; \
	grep -qx 'FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log && ! grep -q 'FOUR STATE FAIL' $(FOUR_STATE_DIR)/four_state.log

four-state: ## Reset both domains from unknown flops and memories; no control output may stay unknown
	@$(MAKE) --no-print-directory four-state-run

FOUR_STATE_CASES := $(sort $(wildcard tests/cases/four_state_*.svh))

four-state-cases: ## Show that the four-state check fails on each bad case
	@test -n "$(FOUR_STATE_CASES)" || (echo "four-state-cases: no case in tests/cases"; exit 1)
	@for case in $(FOUR_STATE_CASES); do \
	  name=$$(basename $$case .svh); \
	  expect=$$(sed -n 's/^\/\/ expect //p' $$case); \
	  test -n "$$expect" || { echo "$$case has no expect line"; exit 1; }; \
	  if $(MAKE) --no-print-directory four-state-run FOUR_STATE_CASE=$$case \
	       FOUR_STATE_DIR=$(GATESIM_DIR)/$$name > $(GATESIM_DIR)/$$name.log 2>&1; then \
	    echo "four-state passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -qF "$$expect" $(GATESIM_DIR)/$$name/four_state.log \
	    || { tail -n 20 $(GATESIM_DIR)/$$name.log; echo "$$case failed without '$$expect'"; exit 1; }; \
	  echo "$$case: fails, $$(grep -F -m 1 "$$expect" $(GATESIM_DIR)/$$name/four_state.log)"; \
	done
	@echo "four-state-cases: every bad case failed, as it must"
