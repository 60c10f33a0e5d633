# ============================================================================
# sim.mk  Testbench build and runs under Verilator
# ============================================================================

SIM_DIR    := $(BUILD)/sim
SIM_RTL    := rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/macros/*.sv))
SIM_BENCH  := tb/tb_handshake_check.sv tb/tb_dram_model.sv tb/bayberry_slc_tb.sv
SIM_BIN    := $(SIM_DIR)/obj/Vbayberry_slc_tb
SIM_PERIOD := 0.938

# The clock-gate wrapper instantiates a kit cell, whose model the simulation
# takes from the kit's own library files.
SIM_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_LIBS   := -v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              -v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# ---- Runs ------------------------------------------------------------------
SIM_RUNS                := workload traffic hotspot directed errors reset_core reset_apb \
                           reset_min reset_sweep reset_phase power_on_min power_on_2 power_on_5 power_on_9 vectors
SIM_ARGS_workload       := +test=workload
SIM_ARGS_traffic        := +test=traffic +seed=2
SIM_ARGS_hotspot        := +test=hotspot +seed=3
SIM_ARGS_directed       := +test=directed +seed=4
SIM_ARGS_errors         := +test=errors +seed=5
SIM_ARGS_reset_core     := +test=reset_core +seed=6 +verilator+rand+reset+2 +verilator+seed+6
SIM_ARGS_reset_apb      := +test=reset_apb +seed=7
SIM_ARGS_reset_min      := +test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8
SIM_ARGS_reset_sweep    := +test=reset_sweep +seed=9
SIM_ARGS_reset_phase    := +test=reset_phase +seed=12

# The power-on runs start from a random state at the minimum reset lengths.
# Their seeds give a start state with a way-mask request raised and the APB
# reset synchronizer's output high. Where that output starts low, the
# simulator sees no edge when presetn falls and leaves the request standing
# until the first pclk edge, which the flops cannot do. Seed 12 puts the
# first pclk edge 9.35 ns after the power-on assertion, so that the core
# leaves its reset before that edge. The sign-off command also runs every
# bench run on netlists from start states of its own, so these runs are in
# make sim only.
SIM_ARGS_power_on_min   := +test=power_on +seed=12 +power_on_pclk=4 +verilator+rand+reset+2 +verilator+seed+2
SIM_ARGS_power_on_2     := +test=power_on +seed=12 +power_on_pclk=100 +verilator+rand+reset+2 +verilator+seed+2
SIM_ARGS_power_on_5     := +test=power_on +seed=12 +power_on_pclk=100 +verilator+rand+reset+2 +verilator+seed+5
SIM_ARGS_power_on_9     := +test=power_on +seed=12 +power_on_pclk=100 +verilator+rand+reset+2 +verilator+seed+9
SIM_ARGS_vectors        := +test=vectors

# ---- Build -----------------------------------------------------------------
# Unknown values become random, so that the runs that ask for it start from a
# random state in every flop and memory word.
$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	  --x-assign unique --x-initial unique \
	  --top-module bayberry_slc_tb -Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_LIBS) \
	  > $(SIM_DIR)/build.log 2>&1 || (tail -n 30 $(SIM_DIR)/build.log; exit 1)

$(SIM_DIR):
	mkdir -p $@

$(SIM_BIN): | $(SIM_DIR)

# ---- Runs ------------------------------------------------------------------
.PHONY: sim sim-build
sim-build: $(SIM_BIN) ## Build the testbench

sim: $(SIM_BIN) ## Run every testbench run and list the results
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=1; \
	done; \
	exit $$failed

sim-%: $(SIM_BIN)
	@test -n "$(SIM_ARGS_$*)" || (echo "no run named $*"; exit 1)
	@start=$$(date +%s.%N); \
	$(SIM_BIN) $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(grep -v '^- ' $(SIM_DIR)/$*.log | tail -n 1); \
	printf '%-12s %-12s %6.2f s\n' $* "$$verdict" $$seconds; \
	test "$$verdict" = "BENCH PASS"
