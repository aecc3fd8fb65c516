# Power measurements
# Load shares of the register banks in RTL runs, and power by group and unit from
# gate-level activity of a routed layout at the typical corner. Included by the Makefile.

POWER_WORK ?= $(BUILD)/power

# Register names come from a netlist that keeps them, the synthesized one by default.
POWER_BANK_NETLIST ?= $(NETLIST)

# Layout of a power run. An empty POWER_SPEF is extracted from POWER_DEF at the typical
# corner, as the sign-off extracts it.
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_DEF ?= $(RESULTS)/6_final.def
POWER_SPEF ?=
POWER_THREADS ?= 2

# Instance power of a sign-off run, for power-units
POWER_INSTANCES ?= $(BUILD)/signoff/moers_dms/power/instances.tsv

# The default dwell starts at this time, after the boot.
DWELL_AT_NS := 500000

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
DWELL_BENCH_FILES := tb/dms_tb_pkg.sv tb/dms_tb_ring_host.sv tb/dms_tb_dwell_port.sv tests/power/default_dwell_tb.sv
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DWELL := $(POWER_WORK)/default_dwell
BANKS := $(POWER_WORK)/banks
GATE := $(POWER_WORK)/gate

# A run passes when it says so and never fails.
BENCH_VERDICT := awk '{ print } /BENCH FAIL/ { failed = 1 } /^BENCH PASS$$/ { passed = 1 } END { exit failed || !passed }'

.PHONY: bank-loads power-units power-dwell power-workload
.PRECIOUS: $(GATE)/%/activity.saif $(GATE)/%/instances.txt $(GATE)/typ.spef

# Stimulus of the default dwell
$(DWELL)/dwell.hex: tests/power/default_dwell.py $(wildcard model/*.py)
	python3 tests/power/default_dwell.py --out $(DWELL)

# Bank load shares
# The monitor takes every bank's value at each falling edge of its domain's clock, on the
# RTL with the SRAM and clock gate models of the bench.
bank-loads: $(POWER_BANK_NETLIST) $(DWELL)/dwell.hex
	for run in workload:moers_dms_tb default:dms_default_dwell_tb; do \
	    python3 tests/power/banks.py monitor --netlist $(POWER_BANK_NETLIST) --liberty $(word 1,$(TYP_LIBS)) \
	        --bench $${run#*:} --out $(BANKS)/$${run%%:*}; \
	    rm -f $(BANKS)/$${run%%:*}/counts.txt; \
	done
	$(SIM_TOP) bank_monitor_top $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BANKS)/workload/bank_monitor_top.sv \
	    +test=workload +period_ns=8.333 +bank_counts=$(BANKS)/workload/counts.txt 2>&1 \
	    | $(BENCH_VERDICT) > $(BANKS)/workload/sim.log || { tail -5 $(BANKS)/workload/sim.log; exit 1; }
	$(SIM_TOP) bank_monitor_top $(RTL_FILES) $(SIM_MODELS) $(DWELL_BENCH_FILES) $(BANKS)/default/bank_monitor_top.sv \
	    +folder=$(DWELL) +period_ns=8.333 +bank_counts=$(BANKS)/default/counts.txt 2>&1 \
	    | $(BENCH_VERDICT) > $(BANKS)/default/sim.log || { tail -5 $(BANKS)/default/sim.log; exit 1; }
	python3 tests/power/banks.py table --banks $(BANKS)/workload/banks.tsv \
	    --run "Workload:run:$(BANKS)/workload/counts.txt" --run "Default dwell:dwell:$(BANKS)/default/counts.txt" \
	    --out $(BANKS)/loads.rst --csv $(BANKS)/loads.csv

# Power of a sign-off run by group and unit, and the register power of quiet and busy
# banks once bank-loads has run
power-units: $(POWER_NETLIST)
	test -s $(POWER_INSTANCES) || { echo "no instance power in $(POWER_INSTANCES)"; exit 1; }
	mkdir -p $(POWER_WORK)
	python3 tests/power/unit_power.py --instances $(POWER_INSTANCES) --netlist $(POWER_NETLIST) \
	    --liberty $(TYP_LIBS) --out $(POWER_WORK)/units.rst $(if $(wildcard $(BANKS)/loads.csv),--loads $(BANKS)/loads.csv)

# Gate-level activity
# The routed netlist runs with the kit's cell models, and every net's activity goes into
# a SAIF file from the given time on. The dwell run ends at dwell_done.
GATE_BENCH_dwell := dms_default_dwell_tb
GATE_FILES_dwell := $(DWELL_BENCH_FILES)
GATE_FROM_dwell := $(DWELL_AT_NS)
GATE_ARGS_dwell := +folder=$(DWELL) +stop_at_done
GATE_BENCH_workload := moers_dms_tb
GATE_FILES_workload := $(BENCH_FILES)
GATE_FROM_workload := 0
GATE_ARGS_workload := +test=workload +period_ns=8.333

$(GATE)/dwell/activity.saif: $(DWELL)/dwell.hex $(DWELL_BENCH_FILES)
$(GATE)/workload/activity.saif: $(BENCH_FILES)
$(GATE)/%/activity.saif: $(POWER_NETLIST) tests/power/activity_top.sv
	mkdir -p $(@D)
	$(POWER_SIM_BUILD) --top-module power_activity_top -DPOWER_BENCH=$(GATE_BENCH_$*) --Mdir $(@D)/obj \
	    $(GATE_MODELS) $(POWER_NETLIST) $(GATE_FILES_$*) tests/power/activity_top.sv \
	    > $(@D)/build.log 2>&1 || { tail -5 $(@D)/build.log; exit 1; }
	rm -f $@ $@.part
	$(@D)/obj/Vpower_activity_top $(POWER_SIM_RUN_ARGS) +activity_from_ns=$(GATE_FROM_$*) +activity=$@.part \
	    $(GATE_ARGS_$*) 2>&1 | $(BENCH_VERDICT) > $(@D)/sim.log || { tail -5 $(@D)/sim.log; exit 1; }
	python3 tests/power/saif_window.py --from-ns $(GATE_FROM_$*) --scope power_activity_top/bench/dut $@.part $@
	rm $@.part

# Typical wires of the layout, unless POWER_SPEF names them
POWER_SPEF_USED := $(if $(POWER_SPEF),$(POWER_SPEF),$(GATE)/typ.spef)
$(GATE)/typ.spef: $(POWER_DEF) flow/parasitics.tcl
	mkdir -p $(@D)
	DESIGN_DEF=$(abspath $(POWER_DEF)) SPEF_DIR=$(GATE) SPEF_PREFIX= CAPACITANCE_SCALES="typ 1.0" \
	    THREADS=$(POWER_THREADS) $(OPENROAD_CMD) flow/parasitics.tcl > $(GATE)/parasitics.log 2>&1 \
	    || { tail -5 $(GATE)/parasitics.log; exit 1; }

# Instance power at the typical corner, then sums by group and unit
$(GATE)/%/instances.txt: $(GATE)/%/activity.saif $(POWER_DEF) $(POWER_SPEF_USED) tests/power/power.tcl
	DESIGN_DEF=$(POWER_DEF) SPEF=$(POWER_SPEF_USED) SAIF=$< SAIF_SCOPE=dut \
	    INSTANCES=$@ THREADS=$(POWER_THREADS) $(OPENROAD_CMD) tests/power/power.tcl > $(@D)/power.log 2>&1 \
	    || { tail -5 $(@D)/power.log; exit 1; }
	grep -A12 '^Group' $(@D)/power.log

$(GATE)/%/units.rst: $(GATE)/%/instances.txt tests/power/unit_power.py
	python3 tests/power/unit_power.py --instances $< --netlist $(POWER_NETLIST) --liberty $(TYP_LIBS) --out $@

# The default dwell, from its dwell_start to its dwell_done
power-dwell: $(GATE)/dwell/units.rst

# The bench's workload run over its whole length, as the sign-off measures it
power-workload: $(GATE)/workload/units.rst
