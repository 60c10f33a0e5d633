# ============================================================================
# slice.mk  Synthesis, floorplan, placement and reports of slc_slice
# ============================================================================

SLICE_DIR   := $(BUILD)/slc_slice
SLICE_SDC   := constraints/slc_slice.sdc
SLICE_RTL   := rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv rtl/bayberry_slc.sv rtl/top_%.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_ENV   := KIT_DIR=$(KIT_DIR) STAGE_DIR=$(SLICE_DIR) THREADS=$(THREADS)
SLICE_PNR   := flow/session.tcl $(KIT_FILES)

.PHONY: synth-slice floorplan-slice place-slice report-slice check-slice

# ---- Synthesis -------------------------------------------------------------
$(SLICE_DIR)/files.txt: FORCE
	@mkdir -p $(SLICE_DIR)
	@printf '%s\n' $(SLICE_RTL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth-slice: kit $(SLICE_DIR)/files.txt ## Synthesize slc_slice at the slow corner
	@$(RUN_STAGE) --name synth-slice --stamp $(SLICE_DIR)/synth.stamp --log $(SLICE_DIR)/synth.log \
	  --inputs flow/synth.tcl @$(SLICE_DIR)/files.txt $(KIT_FILES) \
	  --outputs $(SLICE_DIR)/synth.v \
	  -- env TOP=slc_slice FILE_LIST=$(SLICE_DIR)/files.txt OUT_DIR=$(SLICE_DIR) CLOCK_PERIOD_PS=938 KIT_DIR=$(KIT_DIR) \
	  yosys -c flow/synth.tcl
	@$(PYTHON) scripts/synth_report.py $(SLICE_DIR) slc_slice
	@$(PYTHON) scripts/check_macros.py $(SLICE_DIR)/synth.v

# ---- Floorplan -------------------------------------------------------------
floorplan-slice: synth-slice ## Outline, macros, pins, taps, grid and scan flops
	@$(RUN_STAGE) --name floorplan-slice --stamp $(SLICE_DIR)/floorplan.stamp --log $(SLICE_DIR)/floorplan.log \
	  --inputs flow/floorplan.tcl flow/scan_swap.tcl $(SLICE_PNR) $(SLICE_DIR)/synth.v \
	  --outputs $(SLICE_DIR)/floorplan.odb \
	  -- env $(SLICE_ENV) NETLIST=$(SLICE_DIR)/synth.v openroad -no_init -exit flow/floorplan.tcl

# ---- Placement -------------------------------------------------------------
place-slice: floorplan-slice ## Timing-driven placement, scan chains, repair
	@$(RUN_STAGE) --name place-slice --stamp $(SLICE_DIR)/place.stamp --log $(SLICE_DIR)/place.log \
	  --inputs flow/place.tcl flow/scan_stitch.tcl $(SLICE_SDC) $(SLICE_PNR) $(SLICE_DIR)/floorplan.odb \
	  --outputs $(SLICE_DIR)/place.odb $(SLICE_DIR)/scan_chains.txt \
	  -- env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/place.tcl

# ---- Reports ---------------------------------------------------------------
report-slice: place-slice ## Placed timing, mask path, congestion map, pictures
	@$(RUN_STAGE) --name report-slice --stamp $(SLICE_DIR)/report.stamp --log $(SLICE_DIR)/report.log \
	  --inputs flow/report.tcl $(SLICE_SDC) $(SLICE_PNR) $(SLICE_DIR)/place.odb \
	  --outputs $(SLICE_DIR)/report_summary.txt $(SLICE_DIR)/congestion.png \
	  -- env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/report.tcl
	@cat $(SLICE_DIR)/report_summary.txt

check-slice: place-slice ## Hold the placed slice to its floorplan and scan targets
	@openroad -python -exit scripts/check_floorplan.py -- --odb $(SLICE_DIR)/place.odb \
	  --kit $(KIT_DIR) --chains 4 --report $(SLICE_DIR)/check_floorplan.txt

.PHONY: FORCE
FORCE:
