# ============================================================================
# flow.mk  Kit set-up and settings common to the flow stages
# ============================================================================

THREADS   ?= 4
PYTHON    ?= python3
KIT_DIR   := $(BUILD)/kit
RUN_STAGE := $(PYTHON) scripts/run_stage.py
KIT_FILES := $(KIT_DIR)/kit.tcl $(KIT_DIR)/macros.txt

# OpenROAD draws its pictures without a display.
export QT_QPA_PLATFORM = offscreen

.PHONY: kit flow-check-cases

kit: ## Build the run-time ASAP7 kit under build/kit
	@$(RUN_STAGE) --name kit --stamp $(KIT_DIR)/kit.stamp --log $(KIT_DIR)/kit.log \
	  --inputs scripts/kit_setup.py --outputs $(KIT_FILES) \
	  -- $(PYTHON) scripts/kit_setup.py --out $(KIT_DIR)

# ---- Checks on bad inputs --------------------------------------------------
# Each check must fail on its bad case, so a pass here is an error.
flow-check-cases: kit ## Show that the macro and floorplan checks fail on bad inputs
	@if $(PYTHON) scripts/check_macros.py tests/cases/withdrawn_macro.v; then \
	  echo "check_macros passed a netlist with fakeram_256x64"; exit 1; fi
	@if openroad -python -exit scripts/check_floorplan.py -- --def tests/cases/pin_on_north_edge.def \
	  --kit $(KIT_DIR) --chains 0; then \
	  echo "check_floorplan passed a pin on the north edge"; exit 1; fi
	@echo "flow-check-cases: both checks failed on their bad inputs, as they must"
