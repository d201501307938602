# Simulator command lines for the testbench

SIM_TOOL ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 3

# One run: compile and simulate the file list with the run's plusargs
sim-run:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" || { echo "sim-run: SIM_FILES and SIM_TOP must be set"; exit 2; }
	$(SIM_TOOL) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(SIM_ARGS)

.PHONY: sim-run

# Netlist runs: kit cells without their specify blocks, every register from X
netsim-run:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" || { echo "netsim-run: SIM_FILES and SIM_TOP must be set"; exit 2; }
	$(SIM_TOOL) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(SIM_ARGS)

.PHONY: netsim-run
