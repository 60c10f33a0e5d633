# ============================================================================
# top.mk  Synthesis, floorplan and placement of the bayberry_slc top
# ============================================================================

TOP_DIR          := $(BUILD)/bayberry_slc
TOP_THREADS      := 4
TOP_SYNTH        ?= flow/synth.tcl
TOP_SDC          := constraints/bayberry_slc.sdc
TOP_PIN_PLAN     := pins/bayberry_slc_pins.csv
TOP_PICTURE      := $(TOP_DIR)/bayberry_slc_place.png
TOP_SLICE_HEADER ?= rtl/slc_slice.sv
TOP_RTL          := rtl/slc_pkg.sv \
  $(filter-out rtl/slc_pkg.sv rtl/slc_slice.sv rtl/slice_%.sv,$(sort $(wildcard rtl/*.sv)))

# Slice views are written from the slice's placed database in CI, and from its
# final database for sign-off (TOP_SLICE_STAGE=finish-slice with its final.odb).
TOP_SLICE_STAGE  ?= place-slice
TOP_SLICE_DB     ?= $(BUILD)/slc_slice/place.odb
TOP_SLICE_SPEF   ?= $(if $(filter finish-slice,$(TOP_SLICE_STAGE)),$(BUILD)/slc_slice/final.spef)
TOP_SLICE_TREE   := $(if $(filter place-slice,$(TOP_SLICE_STAGE)),,1)
TOP_SLICE_VIEWS  := $(TOP_DIR)/slice_views
TOP_SLICE_LEF    ?= $(TOP_SLICE_VIEWS)/slc_slice.lef
TOP_SLICE_LIB    ?= $(TOP_SLICE_VIEWS)/slc_slice_slow.lib
TOP_VIEWS_STAGE  ?= slice-views

TOP_ENV := THREADS=$(TOP_THREADS) KIT_DIR=$(KIT_DIR) TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) \
  PIN_PLAN=$(TOP_PIN_PLAN) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)
TOP_OPENROAD := openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_PNR      := flow/top/setup.tcl flow/session.tcl flow/procs.tcl $(KIT_FILES) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

.PHONY: synth-top slice-views floorplan-top place-top report-top check-top check-top-cases early

# ---- Synthesis ---------------------------------------------------------------
# The slice enters as a black box made from its own header
$(TOP_DIR)/synth/files.txt: FORCE
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	@python3 flow/top/slice_blackbox.py $(TOP_SLICE_HEADER) slc_slice $(TOP_DIR)/synth/slc_slice_blackbox.sv
	@printf '%s\n' $(TOP_RTL) $(TOP_DIR)/synth/slc_slice_blackbox.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth-top: kit $(TOP_DIR)/synth/files.txt ## Synthesize the top with the slice as a black box
	@$(RUN_STAGE) --name synth-top --stamp $(TOP_DIR)/synth.stamp --log $(TOP_DIR)/logs/1_synth.log \
	  --inputs $(TOP_SYNTH) @$(TOP_DIR)/synth/files.txt $(KIT_FILES) \
	  --outputs $(TOP_DIR)/synth/bayberry_slc.v \
	  -- sh -c "env TOP=bayberry_slc FILE_LIST=$(TOP_DIR)/synth/files.txt OUT_DIR=$(TOP_DIR)/synth \
	     CLOCK_PERIOD_PS=938 KIT_DIR=$(KIT_DIR) yosys -c $(TOP_SYNTH) \
	     && cp $(TOP_DIR)/synth/synth.v $(TOP_DIR)/synth/bayberry_slc.v"
	@grep -E 'cells$$|Chip area' $(TOP_DIR)/synth/synth_stat_flat.txt

# ---- Slice views -------------------------------------------------------------
# Each corner's timing model is written in an OpenROAD session of its own.
# The three run side by side, since timing each input's checks at five
# slews took some 6 minutes a corner at 4 threads in r26.
TOP_SLICE_CORNERS := SS TT FF

slice-views: $(TOP_SLICE_STAGE) ## Abstract LEF and timing models of the slice
	@mkdir -p $(TOP_DIR)/logs
	@$(RUN_STAGE) --name slice-views --stamp $(TOP_SLICE_VIEWS)/views.stamp --log $(TOP_DIR)/logs/slice_views.log \
	  --inputs flow/top/slice_views.tcl flow/view_checks.tcl $(KIT_FILES) $(TOP_SLICE_DB) $(TOP_SLICE_SPEF) constraints/slc_slice.sdc \
	  --outputs $(TOP_SLICE_VIEWS)/slc_slice.lef $(foreach role,slow typical fast,$(TOP_SLICE_VIEWS)/slc_slice_$(role).lib) \
	  -- sh -c 'mkdir -p $(TOP_SLICE_VIEWS); pids=""; \
	     for corner in $(TOP_SLICE_CORNERS); do \
	       env $(TOP_ENV) SLICE_DB=$(TOP_SLICE_DB) SLICE_SPEF=$(TOP_SLICE_SPEF) SLICE_PROPAGATED=$(TOP_SLICE_TREE) SLICE_SDC=constraints/slc_slice.sdc SLICE_CORNER=$$corner \
	       SLICE_VIEWS_DIR=$(TOP_SLICE_VIEWS) $(TOP_OPENROAD) flow/top/slice_views.tcl > $(TOP_SLICE_VIEWS)/views_$$corner.log 2>&1 & \
	       pids="$$pids $$!"; \
	     done; \
	     status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	     for corner in $(TOP_SLICE_CORNERS); do cat $(TOP_SLICE_VIEWS)/views_$$corner.log; done; \
	     exit $$status'

# ---- Floorplan and power grid ------------------------------------------------
floorplan-top: synth-top $(TOP_VIEWS_STAGE) ## Top outline, slices, macros, pins and power grid
	@$(RUN_STAGE) --name floorplan-top --stamp $(TOP_DIR)/floorplan.stamp --log $(TOP_DIR)/logs/2_1_floorplan.log \
	  --inputs flow/top/floorplan.tcl flow/top/place_pins.tcl flow/scan_swap.tcl $(TOP_PIN_PLAN) $(TOP_PNR) \
	    $(TOP_DIR)/synth/bayberry_slc.v \
	  --outputs $(TOP_DIR)/2_1_floorplan.odb \
	  -- env $(TOP_ENV) NETLIST=$(TOP_DIR)/synth/bayberry_slc.v $(TOP_OPENROAD) flow/top/floorplan.tcl
	@$(RUN_STAGE) --name pdn-top --stamp $(TOP_DIR)/pdn.stamp --log $(TOP_DIR)/logs/2_2_pdn.log \
	  --inputs flow/top/pdn.tcl $(TOP_PNR) $(TOP_DIR)/2_1_floorplan.odb \
	  --outputs $(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/bump_sources.toml \
	  -- env $(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl
	@cmp -s $(TOP_DIR)/bump_sources.toml signoff/bayberry_slc.bumps.toml \
	  || (echo "pdn-top: bump points differ from signoff/bayberry_slc.bumps.toml; copy $(TOP_DIR)/bump_sources.toml there"; exit 1)

# ---- Placement and repair ----------------------------------------------------
place-top: floorplan-top ## Place the top and repair setup at the slow corner
	@$(RUN_STAGE) --name place-top --stamp $(TOP_DIR)/place.stamp --log $(TOP_DIR)/logs/3_place.log \
	  --inputs flow/top/place.tcl flow/scan_stitch.tcl $(TOP_PNR) $(TOP_DIR)/2_2_pdn.odb \
	  --outputs $(TOP_DIR)/3_place.odb $(TOP_DIR)/scan_chains.txt \
	  -- env $(TOP_ENV) PLACE_INPUT_DB=$(TOP_DIR)/2_2_pdn.odb $(TOP_OPENROAD) flow/top/place.tcl
	@$(RUN_STAGE) --name repair-top --stamp $(TOP_DIR)/repair.stamp --log $(TOP_DIR)/logs/4_repair.log \
	  --inputs flow/top/repair.tcl $(TOP_PNR) $(TOP_DIR)/3_place.odb \
	  --outputs $(TOP_DIR)/4_repair.odb \
	  -- env $(TOP_ENV) $(TOP_OPENROAD) flow/top/repair.tcl

# ---- Reports -----------------------------------------------------------------
report-top: place-top ## Slow-corner timing, area and layout picture of the top
	@$(RUN_STAGE) --name report-top --stamp $(TOP_DIR)/report.stamp --log $(TOP_DIR)/logs/5_report.log \
	  --inputs flow/top/report.tcl flow/top/picture.tcl $(TOP_PNR) $(TOP_DIR)/4_repair.odb \
	  --outputs $(TOP_DIR)/reports/summary.rpt $(TOP_PICTURE) \
	  -- sh -c "env $(TOP_ENV) $(TOP_OPENROAD) flow/top/report.tcl \
	     && env TOP_DIR=$(TOP_DIR) TOP_PICTURE=$(abspath $(TOP_PICTURE)) openroad -no_init -no_splash -gui flow/top/picture.tcl"
	@cat $(TOP_DIR)/reports/summary.rpt

# ---- Floorplan checks --------------------------------------------------------
TOP_CHECK := openroad -python -exit -no_splash flow/top/check_top.py

check-top: place-top ## Hold the placed top to its floorplan targets
	@$(TOP_CHECK) --pins $(TOP_PIN_PLAN) $(TOP_DIR)/4_repair.odb

TOP_CASE_CHECK := $(TOP_CHECK) --pins tests/cases/top_floorplan_pins.csv \
  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef tests/cases/top_floorplan_macros.lef

check-top-cases: kit ## Show the top floorplan checks pass a good case and fail each bad one
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_CASE_CHECK) tests/cases/top_floorplan_good.def > $(TOP_DIR)/logs/case_good.log 2>&1 \
	  || (cat $(TOP_DIR)/logs/case_good.log; echo "check_top failed the good case"; exit 1)
	@echo "tests/cases/top_floorplan_good.def: passes"
	@for case in aspect channel mirror pins utilization queue; do \
	  log=$(TOP_DIR)/logs/case_$$case.log; \
	  if $(TOP_CASE_CHECK) tests/cases/top_floorplan_$$case.def > $$log 2>&1; then \
	    echo "check_top passed tests/cases/top_floorplan_$$case.def"; exit 1; \
	  fi; \
	  grep -q '^check_top: 1 failed' $$log || (cat $$log; exit 1); \
	  grep '^FAIL' $$log; \
	done

# ---- Early sign-off ----------------------------------------------------------
# CI does not place the top, so its early run takes the synthesized netlist.
# TOP_EARLY_DESIGN=$(TOP_DIR)/4_repair.odb judges the placed top with its chains.
EARLY_DIR        := $(BUILD)/signoff-early
TOP_EARLY_DESIGN ?= $(TOP_DIR)/synth/bayberry_slc.v

early: place-slice synth-top $(TOP_VIEWS_STAGE) ## Early sign-off of the placed slice and the top
	signoff run signoff/slc_slice.toml --early $(BUILD)/slc_slice/place.odb -j $(TOP_THREADS) \
	  --out $(EARLY_DIR)/slc_slice
	signoff run signoff/bayberry_slc.toml --early $(TOP_EARLY_DESIGN) -j $(TOP_THREADS) \
	  --out $(EARLY_DIR)/bayberry_slc

# ---- Clock tree, routing and GDS ---------------------------------------------
# Global route, detailed route, ECO and finish run the slice's scripts on the
# top's database, with the top's SDC, its SRAM views, the slice views of each
# corner and M7 as the top routing layer. The tree and the route repair have
# scripts of their own under flow/top.
TOP_LATE_THREADS ?= $(THREADS)
TOP_LATE_ENV := KIT_DIR=$(KIT_DIR) STAGE_DIR=$(TOP_DIR) THREADS=$(TOP_LATE_THREADS) SDC=$(TOP_SDC) \
  CORNER_MACROS=fakeram7_64x256 SLICE_VIEWS_DIR=$(TOP_SLICE_VIEWS) ROUTING_TOP_LAYER=M7
TOP_LATE := flow/corners.tcl flow/procs.tcl $(KIT_FILES) $(TOP_SDC) $(TOP_SLICE_LEF) \
  $(foreach role,slow fast,$(TOP_SLICE_VIEWS)/slc_slice_$(role).lib)
TOP_SLICE_GDS ?= $(BUILD)/slc_slice/final.gds

.PHONY: cts-top grt-top route-top eco-top finish-top

cts-top: place-top ## Top clock trees, slices balanced by the register tree's delay
	@$(RUN_STAGE) --name cts-top --stamp $(TOP_DIR)/cts.stamp --log $(TOP_DIR)/logs/5_cts.log \
	  --inputs flow/top/cts.tcl flow/top/balance.tcl $(TOP_LATE) $(TOP_DIR)/4_repair.odb \
	  --outputs $(TOP_DIR)/cts.odb $(TOP_DIR)/cts_summary.txt \
	  -- env $(TOP_LATE_ENV) openroad -no_init -exit flow/top/cts.tcl
	@cat $(TOP_DIR)/cts_summary.txt

# The top enters detailed route with the setup misses of its slice-to-queue
# and scan paths still open (runs/r08, r11), so that it reaches GDS and
# sign-off reports them, and its global-route gate takes setup down to
# -300 ps. Hold misses between the slices and the top's registers appear
# only on the last reroute, after hold repair, so the gate takes hold down to
# -50 ps and the ECO stage repairs hold on the routed database. Paths from the
# slices' outputs are held to 25 ps of hold slack, since each slice view
# gives only the latest clock-to-output arc (flow/global_route.tcl). Slew
# is repaired with a 40% margin and wires are cut at 150 um, since long
# channel wires had 40% more capacitance extracted than estimated (r22).
grt-top: cts-top ## Top global route and repair; fails on overflow or missed timing
	@$(RUN_STAGE) --name grt-top --stamp $(TOP_DIR)/grt.stamp --log $(TOP_DIR)/logs/6_grt.log \
	  --inputs flow/global_route.tcl $(TOP_LATE) $(TOP_DIR)/cts.odb \
	  --outputs $(TOP_DIR)/grt.odb $(TOP_DIR)/grt_summary.txt \
	  -- env $(TOP_LATE_ENV) GRT_SETUP_BOUND=-300 GRT_HOLD_BOUND=-50 GRT_BLOCK_MASTER=slc_slice GRT_BLOCK_HOLD_MARGIN=25 \
	     GRT_SLEW_MARGIN=40 GRT_MAX_WIRE_UM=150 openroad -no_init -exit flow/global_route.tcl
	@cat $(TOP_DIR)/grt_summary.txt

route-top: grt-top ## Top detailed route and antenna check
	@$(RUN_STAGE) --name route-top --stamp $(TOP_DIR)/route.stamp --log $(TOP_DIR)/logs/7_route.log \
	  --inputs flow/route.tcl flow/route_reports.tcl flow/top/route_repair.tcl flow/top/route_repair_finish.tcl \
	    $(TOP_LATE) $(TOP_DIR)/grt.odb \
	  --outputs $(TOP_DIR)/route.odb $(TOP_DIR)/route_summary.txt \
	  -- sh -c 'rm -f $(TOP_DIR)/route_repair.txt \
	     && env $(TOP_LATE_ENV) openroad -no_init -exit flow/route.tcl \
	     && for round in 1 2 3; do \
	          env $(TOP_LATE_ENV) ROUTE_REPAIR_ROUND=$$round openroad -no_init -exit flow/top/route_repair.tcl || exit 1; \
	        done \
	     && env $(TOP_LATE_ENV) openroad -no_init -exit flow/top/route_repair_finish.tcl'
	@cat $(TOP_DIR)/route_summary.txt

# The top's ECO swaps thresholds, which moves no wire, then buffers register
# clock pins still over 55 ps and adds delay cells where hold still misses,
# each routing only the nets whose pins changed. The full ECO
# (TOP_ECO=full) reroutes the whole top with the route stage's 20 passes,
# and left more markers than the route stage on the top where it was tried.
TOP_ECO ?= vt
TOP_ECO_ROUTE_PASSES ?= 20
ifeq ($(TOP_ECO),full)
TOP_ECO_COMMAND := env $(TOP_LATE_ENV) ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES) openroad -no_init -exit flow/eco.tcl
else
TOP_ECO_COMMAND := sh -c 'env $(TOP_LATE_ENV) openroad -no_init -exit flow/eco_vt.tcl \
  && env $(TOP_LATE_ENV) openroad -no_init -exit flow/eco_vt_apply.tcl \
  && env $(TOP_LATE_ENV) openroad -no_init -exit flow/eco_clock.tcl \
  && env $(TOP_LATE_ENV) ECO_HOLD_ROUND=1 openroad -no_init -exit flow/eco_hold.tcl \
  && env $(TOP_LATE_ENV) ECO_HOLD_ROUND=2 openroad -no_init -exit flow/eco_hold.tcl'
endif

eco-top: route-top ## Top setup and slew repair by threshold swaps on the routed database (TOP_ECO=vt or full)
	@$(RUN_STAGE) --name eco-top --stamp $(TOP_DIR)/eco.stamp --log $(TOP_DIR)/logs/7_1_eco.log \
	  --inputs flow/eco.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_clock.tcl flow/eco_hold.tcl flow/eco_procs.tcl flow/top/balance.tcl $(TOP_LATE) $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(TOP_DIR)/route_summary.txt \
	  --outputs $(TOP_DIR)/eco.odb $(TOP_DIR)/eco_summary.txt \
	  -- $(TOP_ECO_COMMAND)
	@cat $(TOP_DIR)/eco_summary.txt

finish-top: eco-top ## Top fill, final database, netlist, picture and GDS with the slices
	@$(RUN_STAGE) --name finish-top --stamp $(TOP_DIR)/finish.stamp --log $(TOP_DIR)/logs/8_finish.log \
	  --inputs flow/finish.tcl $(TOP_LATE) $(TOP_DIR)/eco.odb \
	  --outputs $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/routed.png \
	  -- env $(TOP_LATE_ENV) openroad -no_init -exit flow/finish.tcl
	@$(RUN_STAGE) --name gds-top --stamp $(TOP_DIR)/gds.stamp --log $(TOP_DIR)/logs/9_gds.log \
	  --inputs flow/stream.py $(KIT_FILES) $(TOP_DIR)/final.def $(TOP_SLICE_GDS) \
	  --outputs $(TOP_DIR)/final.gds \
	  -- $(LAYOUT_PYTHON) flow/stream.py --kit $(KIT_DIR) --def $(TOP_DIR)/final.def --top bayberry_slc \
	     --block-gds $(TOP_SLICE_GDS) --block-lef $(TOP_SLICE_LEF) --out $(TOP_DIR)/final.gds
	@cat $(TOP_DIR)/final_summary.txt
