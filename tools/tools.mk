# Tool commands for the Makefile

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTH_ENV = SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
            PLATFORM_DIR=$(PLATFORM_DIR) \
            SRAM_DIR=$(SRAM_DIR) \
            SRAM_MACROS="$(SRAM_MACROS)" \
            SYNTH_THREADS=$(SYNTH_THREADS) \
            LANES=$(LANES) \
            SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) \
            SYNTH_SDC=constraints/func.sdc \
            SYNTH_FILES="$(RTL_FILES)"
SYNTH_CMD = $(SYNTH_ENV) $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl

# Cell count by unit, from a run that keeps the units apart
COUNT_CMD = $(SYNTH_ENV) SYNTH_OUT=$(abspath $(SYNTH_DIR))/units SYNTH_BY_UNIT=1 $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl

# Layout: the flow's scripts run on the layout tool, which takes OpenROAD's
# commands. OpenROAD itself draws the pictures and reads DEF for the checks.
LAYOUT_TOOL := laypnr
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))
LAYOUT_CMD = $(LAYOUT_EXE) -exit
OPENROAD_CMD = openroad -exit -no_init

# Simulation
# Every bench run that design.json lists, and one unit bench from its file
# list, with the top named after the list.
SIM_TOOL := poppy
SIM_RUNS = python3 $(TOOLS_DIR)sim_bench.py
UNIT_SIM = run_unit() { $(SIM_TOOL) sim -f $$1 --top $$(basename $$1 .f) +seed=1; }; run_unit

# The power-up bench, compiled once a seed with the block's start values
# random (a trial mode of the simulator) and the runs of a seed side by side
# in its batch mode
POWERUP_RUNS = python3 $(TOOLS_DIR)powerup_bench.py

# One four-state run on two threads, the top first and then sources and plusargs
SIM_TOP = run_top() { top=$$1; shift; $(SIM_TOOL) sim -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps --seed 1 --top $$top "$$@"; }; run_top

# Scan shift of a stitched netlist with the kit's cell models, whose paths
# and checks are all zero, so specify blocks are off. The scan driver appends
# its file list to the command.
SCAN_THREADS ?= 4
SCAN_SIM = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
           --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -f

# Gate-level activity for power, compiled in two states from a random start
# Synthesis names its own nets with a leading underscore, which the trace leaves out unless asked.
POWER_SIM_THREADS ?= 2
POWER_SIM_BUILD = $(SIM_TOOL) verilate --binary --timing --trace-saif -DFUNCTIONAL --x-initial unique \
                  --x-assign unique --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  -j $(POWER_SIM_THREADS)
POWER_SIM_RUN_ARGS = +verilator+seed+1 +verilator+rand+reset+2

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_CMD = $(TOOLS_DIR)equivalence.sh

# Each of the four tools must be on PATH
.PHONY: tools-present
tools-present:
	@missing=0; \
	for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; missing=1; }; \
	done; \
	exit $$missing
