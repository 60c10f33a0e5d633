# ============================================================================
# slice.mk  Synthesis, floorplan, placement and reports of slc_slice
# ============================================================================

SLICE_DIR   := $(BUILD)/slc_slice
SLICE_SDC   := constraints/slc_slice.sdc
SLICE_RTL   := rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv rtl/bayberry_slc.sv rtl/top_%.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_ENV   := KIT_DIR=$(KIT_DIR) STAGE_DIR=$(SLICE_DIR) THREADS=$(THREADS) MAX_FANOUT=24
SLICE_PNR   := flow/session.tcl flow/procs.tcl $(KIT_FILES)
SLICE_LATE  := flow/corners.tcl flow/procs.tcl $(KIT_FILES)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth-slice floorplan-slice place-slice report-slice check-slice cts-slice grt-slice route-slice eco-slice finish-slice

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

# ---- Clock tree ------------------------------------------------------------
cts-slice: place-slice ## Clock tree, SRAM clocks, repair at slow and fast corners
	@$(RUN_STAGE) --name cts-slice --stamp $(SLICE_DIR)/cts.stamp --log $(SLICE_DIR)/cts.log \
	  --inputs flow/cts.tcl $(SLICE_SDC) $(SLICE_LATE) $(SLICE_DIR)/place.odb \
	  --outputs $(SLICE_DIR)/cts.odb $(SLICE_DIR)/cts_summary.txt $(SLICE_DIR)/cts_clock.rpt \
	  -- env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/cts.tcl
	@cat $(SLICE_DIR)/cts_summary.txt

# ---- Routing ---------------------------------------------------------------
# The slice's global route holds back part of each layer's capacity and
# routes incrementally after each repair (flow/global_route.tcl). Its
# detours make the estimates rougher. In r21's trial the global route gave
# setup -56.6 ps and hold -33.1 ps at FF, the detailed route -64.0 ps and
# -6.4 ps, and the threshold-swap ECO -16.4 ps and -6.4 ps, so the gate to
# detailed route, which took 20 minutes and left no marker there, stands
# at -70 ps and -40 ps.
SLICE_GRT_ENV := GRT_LAYER_ADJUSTMENT="M2 0.3 M3 0.3 M4 0.2 M5 0.1" GRT_INCREMENTAL=1 \
  GRT_SETUP_BOUND=-70 GRT_HOLD_BOUND=-40

grt-slice: cts-slice ## Global route and repair; fails on overflow or missed timing
	@$(RUN_STAGE) --name grt-slice --stamp $(SLICE_DIR)/grt.stamp --log $(SLICE_DIR)/grt.log \
	  --inputs flow/global_route.tcl $(SLICE_SDC) $(SLICE_LATE) $(SLICE_DIR)/cts.odb \
	  --outputs $(SLICE_DIR)/grt.odb $(SLICE_DIR)/grt_summary.txt \
	  -- env $(SLICE_ENV) SDC=$(SLICE_SDC) $(SLICE_GRT_ENV) openroad -no_init -exit flow/global_route.tcl
	@cat $(SLICE_DIR)/grt_summary.txt

route-slice: grt-slice ## Detailed route, antenna check, extracted timing
	@$(RUN_STAGE) --name route-slice --stamp $(SLICE_DIR)/route.stamp --log $(SLICE_DIR)/route.log \
	  --inputs flow/route.tcl flow/route_reports.tcl $(SLICE_SDC) $(SLICE_LATE) $(SLICE_DIR)/grt.odb \
	  --outputs $(SLICE_DIR)/route.odb $(SLICE_DIR)/route_summary.txt \
	  -- env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/route.tcl
	@cat $(SLICE_DIR)/route_summary.txt

# ---- ECO on the routed database --------------------------------------------
# The full ECO's reroute of the slice left some 9,200 router markers against
# the route stage's 2,596 and took over an hour (runs/r12), so the slice takes
# threshold swaps alone (flow/eco_vt.tcl), which move no wire: on r16's routed
# slice they took setup from -68.4 ps to met with 94 swaps. Hold met after
# them on r30's slice (+3.6 ps at FF), so the slice does not run the top's hold ECO
# (flow/eco_hold.tcl). SLICE_ECO=full runs the full ECO and SLICE_ECO=none
# copies the routed database.
SLICE_ECO ?= vt
ifeq ($(SLICE_ECO),full)
SLICE_ECO_COMMAND := env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/eco.tcl
else ifeq ($(SLICE_ECO),vt)
SLICE_ECO_COMMAND := sh -c 'env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/eco_vt.tcl \
  && env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/eco_vt_apply.tcl'
else
SLICE_ECO_COMMAND := sh -c 'cp $(SLICE_DIR)/route.odb $(SLICE_DIR)/eco.odb \
  && echo "eco-slice: not run (SLICE_ECO=$(SLICE_ECO)), eco.odb is a copy of route.odb" > $(SLICE_DIR)/eco_summary.txt'
endif

eco-slice: route-slice ## Setup repair by threshold swaps on the routed slice (SLICE_ECO=vt, full or none)
	@$(RUN_STAGE) --name eco-slice --stamp $(SLICE_DIR)/eco.stamp --log $(SLICE_DIR)/eco.log \
	  --inputs flow/eco.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_procs.tcl flow/top/balance.tcl $(SLICE_SDC) $(SLICE_LATE) $(SLICE_DIR)/route.odb $(SLICE_DIR)/route.spef \
	    $(SLICE_DIR)/route_summary.txt \
	  --outputs $(SLICE_DIR)/eco.odb $(SLICE_DIR)/eco_summary.txt \
	  -- $(SLICE_ECO_COMMAND)
	@cat $(SLICE_DIR)/eco_summary.txt

# ---- Fill and GDS ----------------------------------------------------------
finish-slice: eco-slice ## Fill cells, final database, netlist, picture and GDS
	@$(RUN_STAGE) --name finish-slice --stamp $(SLICE_DIR)/finish.stamp --log $(SLICE_DIR)/finish.log \
	  --inputs flow/finish.tcl $(SLICE_SDC) $(SLICE_LATE) $(SLICE_DIR)/eco.odb \
	  --outputs $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_DIR)/routed.png \
	  -- env $(SLICE_ENV) SDC=$(SLICE_SDC) openroad -no_init -exit flow/finish.tcl
	@$(RUN_STAGE) --name gds-slice --stamp $(SLICE_DIR)/gds.stamp --log $(SLICE_DIR)/gds.log \
	  --inputs flow/stream.py $(KIT_FILES) $(SLICE_DIR)/final.def \
	  --outputs $(SLICE_DIR)/final.gds \
	  -- $(LAYOUT_PYTHON) flow/stream.py --kit $(KIT_DIR) --def $(SLICE_DIR)/final.def --top slc_slice --out $(SLICE_DIR)/final.gds
	@cat $(SLICE_DIR)/final_summary.txt

.PHONY: FORCE
FORCE:
