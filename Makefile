# Moers-DMS build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := place

BUILD := build
LANES ?= 8
LAYOUT_THREADS ?= 8
SIGNOFF_HOME := /opt/signoff
SIGNOFF := signoff run -j 6

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include flow/outline.mk

# Content stamps
# A stamp is rewritten only when the content of its files changes, so a fresh
# checkout or a touched file redoes no stage. Each stage depends on its stamp.
# Each shell writes its own temporary copy, since checks run side by side.
STAMPS := $(BUILD)/stamps
STAMP_synth := $(RTL_FILES) constraints/func.sdc tools/synth.tcl design.json
STAMP_floorplan := flow/config.mk $(addprefix flow/,outline.mk outline.py tracks.tcl layers.tcl outline.tcl floorplan.tcl \
                   pins.tcl macros.tcl scan_swap.tcl root_gates.tcl pdn.tcl) constraints/func.sdc
# An outline given on make's command line counts as well.
STAMP_VALUES_floorplan := $(DIE_AREA)
# The layout is built for the 130 MHz grade, so the flow reads the functional
# constraints at that core period. Synthesis and the sign-off read them as
# committed, at 120 MHz.
LAYOUT_CORE_PERIOD ?= 7.692
STAMP_layout_sdc := constraints/func.sdc
STAMP_VALUES_layout_sdc := $(LAYOUT_CORE_PERIOD)
STAMP_global_place := flow/config.mk flow/local_gates.tcl
STAMP_place := flow/config.mk flow/scan_stitch.tcl
STAMP_cts := flow/config.mk flow/cts.tcl constraints/func.sdc
STAMP_route := flow/config.mk flow/layers.tcl flow/notch_pins.tcl tools/eco_routed.tcl

.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(STAMP_$*) > $$new; echo "$(STAMP_VALUES_$*)" >> $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/moers_dms.v

.PHONY: synth cells
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1
	tail -4 $(SYNTH_DIR)/synth.log

cells: $(SYNTH_DIR)/units/cells.txt
	python3 tools/unit_cells.py $<

$(SYNTH_DIR)/units/cells.txt: $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/units
	$(COUNT_CMD) > $(SYNTH_DIR)/units/synth.log 2>&1

# Layout
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/moers_dms/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(LAYOUT_THREADS) \
       OPENROAD_EXE=$(LAYOUT_EXE) CORE_PERIOD=$(LAYOUT_CORE_PERIOD)
# The netlist is copied into the flow once, so later calls start from it.
ORFS_STAGED = $(ORFS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
.PHONY: floorplan place cts route ci-flow
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
route: $(RESULTS)/5_route.def

$(RESULTS)/1_synth.odb: $(NETLIST) $(STAMPS)/layout_sdc.sum
	$(ORFS) clean_synth
	$(ORFS) synth

# Each stage starts again from the last saved database whose inputs are unchanged.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	$(ORFS_STAGED) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sum
	$(ORFS) clean_place clean_cts clean_route clean_finish
	$(ORFS_STAGED) $@

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sum
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS_STAGED) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS_STAGED) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) clean_route clean_finish
	$(ORFS_STAGED) route

$(RESULTS)/%.def: $(RESULTS)/%.odb flow/write_def.tcl
	DESIGN_ODB=$< DESIGN_DEF=$@ $(LAYOUT_CMD) flow/write_def.tcl > $@.log 2>&1

# The CI flow stops after global placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
# The floorplan check reads the global placement as the CI checks legalize it.
ci-flow: $(RESULTS)/3_3_place_gp.def $(RESULTS)/2_floorplan.def
	DESIGN_DEF=$(RESULTS)/3_3_place_gp.def LEGAL_DEF=$(RESULTS)/3_3_place_gp_legal.def SDC=constraints/func.sdc \
	    $(OPENROAD_CMD) flow/ci_checks.tcl > $(RESULTS)/ci_checks.log 2>&1 \
	    || { grep -E '^(FAIL|CI checks)' $(RESULTS)/ci_checks.log; exit 1; }
	grep '^CI checks' $(RESULTS)/ci_checks.log
	python3 flow/check_floorplan.py --def $(RESULTS)/3_3_place_gp_legal.def --floorplan $(RESULTS)/2_floorplan.def --config flow/config.mk --sdc constraints/func.sdc

# Checks on the placed design
.PHONY: check-floorplan timing-place early picture
check-floorplan: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def
	python3 flow/check_floorplan.py --def $< --floorplan $(RESULTS)/2_floorplan.def --config flow/config.mk --sdc constraints/func.sdc --chains

timing-place: $(RESULTS)/3_place.def
	DESIGN_DEF=$< SDC=constraints/func.sdc $(OPENROAD_CMD) flow/report_timing.tcl 2>&1 | tee $(BUILD)/timing_place.txt

early: $(RESULTS)/3_place.def
	$(SIGNOFF) signoff/moers_dms.toml --early $< --out $(BUILD)/signoff_early

picture: $(BUILD)/picture/moers_dms.png

# The routed design with its signal wiring, as runs/layout.png shows it
.PHONY: layout-picture
layout-picture: $(RESULTS)/6_final.def flow/picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_WIDTH=640 DESIGN_DEF=$< PICTURE=$(BUILD)/picture/layout.png \
	    $(OPENROAD_CMD) flow/picture.tcl > $(BUILD)/picture/layout.log 2>&1
	test -s $(BUILD)/picture/layout.png

# The outline, the labelled SRAMs and the units' regions, as the README shows them
.PHONY: floorplan-picture
floorplan-picture: $(RESULTS)/6_final.def flow/floorplan_picture.py
	mkdir -p $(BUILD)/picture
	$(PYTHON_EXE) flow/floorplan_picture.py --def $< --out $(BUILD)/picture/floorplan.png --width 800

$(BUILD)/picture/moers_dms.png: $(RESULTS)/3_place.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$< PICTURE=$@ $(OPENROAD_CMD) flow/picture.tcl > $@.log 2>&1
	test -s $@

# The synthesized netlist linked on the outline and unplaced, for the
# crossing checks of a planted fault, which need no layout. The fault's copy
# names its routed DEF as LINKED_DEF, so there is no default.
.PHONY: linked-def
linked-def: $(NETLIST) flow/link_def.tcl
	test -n "$(LINKED_DEF)" || { echo "give LINKED_DEF"; exit 1; }
	mkdir -p $(dir $(LINKED_DEF))
	DESIGN_VERILOG=$(NETLIST) DESIGN_DEF=$(LINKED_DEF) SRAM_MACROS="$(SRAM_MACROS)" \
	    $(OPENROAD_CMD) flow/link_def.tcl > $(LINKED_DEF).log 2>&1 || { tail -5 $(LINKED_DEF).log; exit 1; }

# Equivalence of the CI flow's last netlist with the RTL
.PHONY: equivalence
equivalence: $(RESULTS)/3_3_place_gp.v
	$(EQUIV_CMD) $(BUILD)/equivalence $< $(SYNTH_DIR)/stages $(LANES) $(RTL_FILES)

$(RESULTS)/%.v: $(RESULTS)/%.odb flow/write_def.tcl
	DESIGN_ODB=$< DESIGN_VERILOG=$@ $(LAYOUT_CMD) flow/write_def.tcl > $@.log 2>&1

# Verification
.PHONY: vectors sim unit
vectors:
	python3 model/gen_vectors.py

sim:
	$(SIM_RUNS)

# Every bench run at the 130 MHz grade of the core clock, built once in
# Verilator as the sign-off builds the bench, each run reported
# The stop_restart run's waits are in ns and ring cycles, so at the grade it
# takes about 51,900 core cycles against its bound of 50,000. That run is a
# listed miss, which must fail on its length alone.
GRADE_PERIOD := 7.692
GRADE_MISS := 'test=stop_restart,seed=1:MISMATCH stop_restart took [0-9]+ core cycles$$'
.PHONY: sim-grade
SIM_GRADE_RTL ?=
sim-grade:
	$(SIM_RUNS) $(if $(SIM_GRADE_RTL),--rtl $(SIM_GRADE_RTL)) --verilator $(BUILD)/grade/bench --period $(GRADE_PERIOD) \
	    --listed-miss $(GRADE_MISS)

# Unit benches: each tests/unit/AREA/tb_NAME.f runs with top tb_NAME, and
# each test_*.py beside them runs in Python.
unit:
	for list in tests/unit/*/tb_*.f; do $(UNIT_SIM) $$list || exit 1; done
	for test in tests/unit/*/test_*.py; do python3 $$test || exit 1; done
	bash tests/unit/search/run.sh

# One unit bench, as a planted fault runs it
UNIT_BENCH ?= tests/unit/ctrl/tb_xbuf.f
.PHONY: unit-bench
unit-bench:
	$(UNIT_SIM) $(UNIT_BENCH)

# Unit benches in Verilator, as the sign-off runs the top-level bench
# Each tests/unit/AREA/tb_NAME.f builds with top tb_NAME and passes if its run
# exits cleanly with a PASS line and no FAIL line. Two warnings are waived: a
# width in the kit's two-port SRAM model, and counter_copy in dms_ring, whose
# halves load from two local clock gates and which Verilator reports as one
# signal with two clocks.
UNIT_VERILATOR_DIR := $(BUILD)/unit/verilator
UNIT_VERILATOR_THREADS ?= 4
UNIT_VERILATOR_BENCHES ?= $(sort $(wildcard tests/unit/*/tb_*.f))
.PHONY: unit-verilator
unit-verilator:
	mkdir -p $(UNIT_VERILATOR_DIR)
	printf '%s\n' '`verilator_config' \
	    'lint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -match "*P_ERROR_PATTERN*"' \
	    'lint_off -rule MULTIDRIVEN -file "*rtl/dms_ring.sv" -match "*counter_copy*"' \
	    > $(UNIT_VERILATOR_DIR)/waivers.vlt
	failed=0; \
	for list in $(UNIT_VERILATOR_BENCHES); do \
	    top=$$(basename $$list .f); \
	    dir=$(UNIT_VERILATOR_DIR)/$$top; \
	    rm -rf $$dir; \
	    if verilator --binary --timing -j $(UNIT_VERILATOR_THREADS) --top-module $$top --Mdir $$dir -o sim \
	           $(UNIT_VERILATOR_DIR)/waivers.vlt -f $$list > $$dir.build.log 2>&1 \
	       && $$dir/sim +seed=1 > $$dir.run.log 2>&1 \
	       && grep -q PASS $$dir.run.log && ! grep -q FAIL $$dir.run.log; then \
	        echo "PASS $$top"; \
	    else \
	        echo "FAIL $$top (see $$dir.build.log and $$dir.run.log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# Unit benches from random start values
# Every unit bench is built once in Verilator with random initial values and
# random X assignments, and runs from the same build on each seed of
# UNIT_SEEDS with random reset values, the bench's own seed fixed at 1. A run
# passes if it exits cleanly with a PASS line and no FAIL line. The correlator
# and sorter bench runs at 6, 8 and 12 lanes.
UNIT_SEEDS ?= 1 2 3 4
UNIT_SEEDS_DIR := $(BUILD)/unit/seeds
UNIT_SEEDS_THREADS ?= 4
UNIT_SEEDS_BENCHES ?= $(sort $(wildcard tests/unit/*/tb_*.f) \
                        $(filter-out %/dms_corr_sorter_tb.f,$(wildcard tests/unit/search/*_tb.f))) \
                      $(foreach lanes,6 8 12,tests/unit/search/dms_corr_sorter_tb.f:LANES=$(lanes))
.PHONY: unit-seeds
unit-seeds:
	mkdir -p $(UNIT_SEEDS_DIR)
	passed=0; failed=0; \
	for bench in $(UNIT_SEEDS_BENCHES); do \
	    list=$${bench%%:*}; \
	    top=$$(basename $$list .f); \
	    name=$$top; parameter=; \
	    if [ "$$bench" != "$$list" ]; then parameter=-G$${bench#*:}; name=$${top}_$${bench##*=}; fi; \
	    dir=$(UNIT_SEEDS_DIR)/$$name; \
	    rm -rf $$dir; \
	    if ! verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique -j $(UNIT_SEEDS_THREADS) \
	             --top-module $$top --Mdir $$dir -o sim -f $$list $$parameter > $$dir.build.log 2>&1; then \
	        echo "FAIL $$name does not build (see $$dir.build.log)"; \
	        failed=$$((failed + 1)); \
	        continue; \
	    fi; \
	    for seed in $(UNIT_SEEDS); do \
	        log=$$dir.seed$$seed.log; \
	        if $$dir/sim +seed=1 +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1 \
	           && grep -q PASS $$log && ! grep -q FAIL $$log; then \
	            echo "PASS $$name seed $$seed"; \
	            passed=$$((passed + 1)); \
	        else \
	            echo "FAIL $$name seed $$seed (see $$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "unit-seeds: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state reset check and the stop and restart record
# Both run the RTL with the SRAM and clock gate models that the bench uses.
SIM_MODELS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
              $(sort $(wildcard $(SRAM_DIR)/verilog/RM_IHPSG13_*P_core_behavioral_bm_bist*.v)) \
              $(sort $(wildcard tb/cells/*.v))
.PHONY: xcheck stop-record
xcheck:
	$(SIM_TOP) moers_dms_xcheck $(RTL_FILES) $(SIM_MODELS) tests/xcheck/moers_dms_xcheck.sv 2>&1 \
	    | awk '{ print } NF { last = $$0 } END { exit last != "XCHECK PASS" }'

# Registers without reset
# Every flop of a netlist whose reset is tied off must match a row of the
# reasons table, and every row a flop. The bench's runs then run four-state
# with a check for each row, bound into the design, and the patch in
# tests/powerup/faults must make them fail. NORESET_MISSES may list runs
# that must fail on one check, as --listed-miss 'RUN:CHECK'.
NORESET_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
NORESET_NETLISTS ?= $(NETLIST)
NORESET_DIR ?= $(BUILD)/noreset
NORESET_REASONS ?= tests/powerup/noreset_reasons.csv
NORESET_CHECKS ?= tests/powerup/noreset_checks.sv
NORESET_RTL ?=
NORESET_MISSES ?=
NORESET_FAULT := tests/powerup/faults/corr_short_fill.patch
NORESET_SIM_ARGS := --after-verdict '^NORESET fired '
# Each check also counts the edges at which its antecedents hold, and every
# part must hold in some run. A part that no run can reach goes into a CSV
# (check, reason) named by NORESET_UNFIRED, and fails once it fires.
NORESET_UNFIRED ?=
NORESET_FIRED = python3 tests/powerup/noreset_fired.py --checks $(NORESET_CHECKS) $(if $(NORESET_UNFIRED),--unfired $(NORESET_UNFIRED))
.PHONY: noreset-flops noreset-check noreset-fault noreset-fired-fault
noreset-flops: $(NORESET_NETLISTS)
	mkdir -p $(NORESET_DIR)
	for netlist in $(NORESET_NETLISTS); do \
	    python3 tests/powerup/noreset_flops.py --netlist $$netlist --liberty $(NORESET_LIBERTY) \
	        --reasons $(NORESET_REASONS) --checks $(NORESET_CHECKS) \
	        --out $(NORESET_DIR)/$$(basename $$netlist .v).txt || exit 1; \
	done

noreset-check:
	$(SIM_RUNS) $(if $(NORESET_RTL),--rtl $(NORESET_RTL)) --extra $(NORESET_CHECKS) --logs $(NORESET_DIR)/bench \
	    $(NORESET_MISSES) $(NORESET_SIM_ARGS)
	$(NORESET_FIRED) --logs $(NORESET_DIR)/bench --out $(NORESET_DIR)/fired.txt

# The fault must fail on the window check.
noreset-fault:
	rm -rf $(NORESET_DIR)/fault
	mkdir -p $(NORESET_DIR)/fault/rtl
	cp $(RTL_FILES) $(NORESET_DIR)/fault/rtl
	sed '1,/^--- /{/^--- /!d}' $(NORESET_FAULT) | patch -s -p1 -d $(NORESET_DIR)/fault
	if $(SIM_RUNS) --rtl $(NORESET_DIR)/fault/rtl --extra $(NORESET_CHECKS) --logs $(NORESET_DIR)/fault/bench \
	       $(NORESET_MISSES) $(NORESET_SIM_ARGS) > $(NORESET_DIR)/fault/runs.log 2>&1; then \
	    echo "FAIL the planted fault passed the checks"; exit 1; \
	fi
	grep -q 'NORESET a_corr_window' $(NORESET_DIR)/fault/runs.log || { echo "FAIL the fault did not fail the window check"; exit 1; }
	grep -E '^(FAIL|MISS|PASS)' $(NORESET_DIR)/fault/runs.log
	@echo "planted fault caught by a_corr_window"

# The fire counts must fail on copies of the logs of noreset-check with a
# count line taken out, with a log missing, and with a part set to 0 in every
# run, and on a list that names a part that fires. The last copy passes once
# that part is listed.
NORESET_FIRED_FAULT := $(NORESET_DIR)/fired_fault
noreset-fired-fault:
	rm -rf $(NORESET_FIRED_FAULT)
	for case in line log zero; do \
	    mkdir -p $(NORESET_FIRED_FAULT)/$$case; \
	    cp $(NORESET_DIR)/bench/*.log $(NORESET_FIRED_FAULT)/$$case/; \
	done
	sed -i '/^NORESET fired a_dwell_estimate /d' '$(NORESET_FIRED_FAULT)/line/test=few_cells.log'
	rm '$(NORESET_FIRED_FAULT)/log/test=agc_hold.log'
	sed -i 's/^NORESET fired a_recip_pipeline\.log [0-9]*$$/NORESET fired a_recip_pipeline.log 0/' $(NORESET_FIRED_FAULT)/zero/*.log
	printf 'check,reason\na_recip_pipeline.log,planted\n' > $(NORESET_FIRED_FAULT)/unfired.csv
	for case in line log zero; do \
	    if python3 tests/powerup/noreset_fired.py --checks $(NORESET_CHECKS) --logs $(NORESET_FIRED_FAULT)/$$case \
	           > $(NORESET_FIRED_FAULT)/$$case.txt; then \
	        echo "FAIL the fire counts passed with a planted $$case fault"; exit 1; \
	    fi; \
	done
	if python3 tests/powerup/noreset_fired.py --checks $(NORESET_CHECKS) --logs $(NORESET_DIR)/bench \
	       --unfired $(NORESET_FIRED_FAULT)/unfired.csv > $(NORESET_FIRED_FAULT)/listed.txt; then \
	    echo "FAIL the fire counts passed with a part listed that fires"; exit 1; \
	fi
	python3 tests/powerup/noreset_fired.py --checks $(NORESET_CHECKS) --logs $(NORESET_FIRED_FAULT)/zero \
	    --unfired $(NORESET_FIRED_FAULT)/unfired.csv > $(NORESET_FIRED_FAULT)/zero_listed.txt
	grep -h '^FAIL' $(NORESET_FIRED_FAULT)/line.txt $(NORESET_FIRED_FAULT)/log.txt $(NORESET_FIRED_FAULT)/zero.txt \
	    $(NORESET_FIRED_FAULT)/listed.txt
	grep -q '^FAIL test=few_cells: no count line for 1 parts, first a_dwell_estimate$$' $(NORESET_FIRED_FAULT)/line.txt
	grep -q '^FAIL test=agc_hold: no log ' $(NORESET_FIRED_FAULT)/log.txt
	grep -q '^FAIL a_recip_pipeline.log never fired in any run$$' $(NORESET_FIRED_FAULT)/zero.txt
	grep -q '^FAIL a_recip_pipeline.log is listed as never firing but fired ' $(NORESET_FIRED_FAULT)/listed.txt
	grep -h '^LISTED' $(NORESET_FIRED_FAULT)/zero_listed.txt
	@echo "fire counts fail on each planted fault"

# Reads across a logic reset
# A flop whose clock runs while a logic reset can assert must not read a flop
# that the reset clears, unless it is the first stage of a synchronizer or a
# mask in the table is proven to cut the read. The check elaborates the RTL
# and proves each mask with z3. RESET_MASK_RTL points it at another copy of
# the RTL. The fault drops the dwell port's mask, and the check must then fail
# on the port's reads of the sequencer.
RESET_MASK_RTL ?= rtl
RESET_MASK_DIR ?= $(BUILD)/reset_mask
RESET_MASK_TABLE ?= tests/resets/reset_mask.csv
RESET_MASK_FAULT := tests/resets/faults/dwell_port_unmasked.patch
RESET_MASK_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
RESET_MASK = TMPDIR=/tmp python3 tests/resets/reset_mask.py --table $(RESET_MASK_TABLE) \
             $(addprefix --liberty ,$(RESET_MASK_LIBERTY))
.PHONY: reset-mask reset-mask-fault
reset-mask:
	mkdir -p $(RESET_MASK_DIR)
	$(RESET_MASK) --work $(RESET_MASK_DIR) --out $(RESET_MASK_DIR)/report.txt \
	    $(patsubst rtl/%,$(RESET_MASK_RTL)/%,$(RTL_FILES))

reset-mask-fault:
	rm -rf $(RESET_MASK_DIR)/fault
	mkdir -p $(RESET_MASK_DIR)/fault/rtl
	cp $(RTL_FILES) $(RESET_MASK_DIR)/fault/rtl
	patch -s -p1 -d $(RESET_MASK_DIR)/fault < $(RESET_MASK_FAULT)
	if $(RESET_MASK) --work $(RESET_MASK_DIR)/fault --out $(RESET_MASK_DIR)/fault/report.txt \
	       $(patsubst rtl/%,$(RESET_MASK_DIR)/fault/rtl/%,$(RTL_FILES)) > $(RESET_MASK_DIR)/fault/check.log 2>&1; then \
	    echo "FAIL the planted fault passed the check"; exit 1; \
	fi
	grep '^FAIL' $(RESET_MASK_DIR)/fault/check.log
	grep -q '^FAIL row 2: u_dwell.done_seen (flop) depends on u_dwell.fsm_done_tgl' $(RESET_MASK_DIR)/fault/check.log || \
	    { echo "FAIL the fault did not fail the dwell port's mask"; exit 1; }
	@echo "planted fault caught on the dwell port"

# STOP_PERIOD runs the record at another core period, such as the 130 MHz
# grade's 7.692 ns, into a folder of its own. STOP_LENGTH_MISS lists the run's
# length over its bound as a miss, which it must be at the grade.
STOP_PERIOD ?=
STOP_LENGTH_MISS ?=
STOP_DIR := $(BUILD)/stops$(if $(STOP_PERIOD),_$(STOP_PERIOD))
stop-record:
	mkdir -p $(STOP_DIR)
	python3 tests/stops/stop_record.py --simulator '$(SIM_TOP)' --out $(STOP_DIR) $(if $(STOP_PERIOD),--period $(STOP_PERIOD)) $(if $(STOP_LENGTH_MISS),--length-miss) \
	    $(RTL_FILES) $(SIM_MODELS)

# Power-up bench
# The locked bench's runs and the power-up runs of tests/powerup, every one
# from random start values of the block on each of POWERUP_SEEDS seeds, with
# the reset synchronizers started released. The bench is generated from the
# locked bench into POWERUP_DIR. POWERUP_RTL_ROOT may name a folder whose rtl/
# is a patched copy, POWERUP_ONLY a list of runs, POWERUP_PLUSARGS more
# plusargs (+reset_hold_ns=N for the chip reset's length at power-up, 300 by
# default; +reset_trace for a trace of the sample reset), and POWERUP_SYNCS_DRAWN=1
# leaves the synchronizers at their drawn start values, as release 1.3's trial
# did, for a record only.
# POWERUP_MISSES may list runs that must fail on every seed, and only on
# mismatches of their listed cause, as RUN:CAUSE.
POWERUP_SEEDS ?= 32
POWERUP_JOBS ?= 6
POWERUP_CI_SEEDS ?= 2
POWERUP_DIR ?= $(BUILD)/powerup
POWERUP_RTL_ROOT ?= .
POWERUP_ONLY ?=
POWERUP_PLUSARGS ?=
POWERUP_SYNCS_DRAWN ?=
POWERUP_MISSES ?=
comma := ,
POWERUP_BENCH = $(POWERUP_DIR)/moers_dms_powerup_tb.sv
POWERUP_GENERATE = python3 tests/powerup/make_powerup_tb.py --bench tb/moers_dms_tb.sv \
                   --runs tests/powerup/powerup_runs.sv --out $(POWERUP_BENCH) --run-list $(POWERUP_DIR)/runs.txt \
                   $(if $(POWERUP_SYNCS_DRAWN),--synchronizers-drawn) $(addprefix $(POWERUP_RTL_ROOT)/,$(RTL_FILES)) $(SIM_MODELS)
POWERUP_RUN = $(POWERUP_RUNS) --bench $(POWERUP_BENCH) --run-list $(POWERUP_DIR)/runs.txt \
              --jobs $(POWERUP_JOBS) --rtl-root $(POWERUP_RTL_ROOT) $(if $(POWERUP_ONLY),--only $(POWERUP_ONLY)) \
              $(if $(POWERUP_PLUSARGS),--plusargs "$(POWERUP_PLUSARGS)") \
              $(foreach miss,$(POWERUP_MISSES),$(if $(call powerup_selected,$(firstword $(subst :, ,$(miss)))),--listed-miss '$(miss)'))
# a listed miss goes to the runner only when its run is simulated
powerup_selected = $(if $(POWERUP_ONLY),$(filter $(1),$(subst $(comma), ,$(POWERUP_ONLY))),$(1))
.PHONY: powerup powerup-ci powerup-fault
powerup:
	$(POWERUP_GENERATE)
	$(POWERUP_RUN) --seeds $(POWERUP_SEEDS) --out $(POWERUP_DIR)

powerup-ci:
	$(MAKE) --no-print-directory powerup POWERUP_SEEDS=$(POWERUP_CI_SEEDS) POWERUP_DIR=$(BUILD)/powerup_ci

# Planted fault: the AGC's block counter loses its asynchronous reset in a
# copy of the RTL. The target passes only if the power-up bench fails on a
# mismatch, and on nothing else. Only agc_hold reads the counter at a port, so
# only that run is simulated.
POWERUP_FAULT ?= tests/powerup/faults/agc_count_no_async_reset.patch
POWERUP_FAULT_DIR ?= $(BUILD)/powerup_fault
POWERUP_FAULT_SEEDS ?= $(POWERUP_SEEDS)
POWERUP_FAULT_ONLY ?= agc_hold
powerup-fault:
	rm -rf $(POWERUP_FAULT_DIR)
	mkdir -p $(POWERUP_FAULT_DIR)/copy
	cp -r rtl $(POWERUP_FAULT_DIR)/copy/
	patch -p1 -d $(POWERUP_FAULT_DIR)/copy < $(POWERUP_FAULT)
	$(MAKE) --no-print-directory POWERUP_RTL_ROOT=$(POWERUP_FAULT_DIR)/copy POWERUP_DIR=$(POWERUP_FAULT_DIR) \
	    POWERUP_SEEDS=$(POWERUP_FAULT_SEEDS) POWERUP_ONLY=$(POWERUP_FAULT_ONLY) POWERUP_RUNS="$(POWERUP_RUNS) --planted" powerup

# Planted fault of the release counts: every reset synchronizer takes a third
# stage in a copy of the RTL, so each domain leaves reset one edge late. The
# runs with release counts must fail on a mismatch, and on nothing else.
.PHONY: powerup-release-fault
powerup-release-fault:
	$(MAKE) --no-print-directory POWERUP_FAULT=tests/powerup/faults/reset_sync_late_release.patch \
	    POWERUP_FAULT_DIR=$(BUILD)/powerup_release_fault POWERUP_FAULT_SEEDS=4 \
	    POWERUP_FAULT_ONLY=core_resets,smp_resets,chip_reset_stopped powerup-fault

# Scan shift simulation
# A stream goes through every chain of the stitched netlist, checked against
# the chain lengths that the stitch reports in the placement log.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_LOG ?= $(FLOW_WORK)/logs/ihp-sg13g2/moers_dms/base/3_4_place_resized.log
SCAN_WORK ?= $(BUILD)/scan
.PHONY: scan-sim
scan-sim:
	python3 tests/scan/run_scan.py --netlist $(SCAN_NETLIST) --log $(SCAN_LOG) --work $(SCAN_WORK) --sim '$(SCAN_SIM)'

# Continuous integration
# Model tests, the four-state reset check, the stop and restart record, the
# power-up bench on two seeds, the sign-off checks that need only the sources
# (coverage from RTL freeze on), the flow through global placement with its
# checks, equivalence and the early check.
CI_SIGNOFF ?= lock,design,bench,coverage,mutants
.PHONY: ci
ci:
	for test in model/test_*.py; do python3 $$test || exit 1; done
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory unit-verilator
	$(MAKE) --no-print-directory unit-seeds
	$(MAKE) --no-print-directory xcheck stop-record powerup-ci
	$(MAKE) --no-print-directory noreset-check reset-mask
	$(SIGNOFF) signoff/moers_dms.toml --only $(CI_SIGNOFF) --out $(BUILD)/signoff_ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory noreset-flops
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.def
	$(SIGNOFF) signoff/moers_dms.toml --early $(RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff_early

# Sign-off, from a clean build to GDS
.PHONY: finish signoff
finish: $(RESULTS)/6_final.def

# The flow writes a DEF of its own in the finish stage, for its GDS merge. It
# is removed once the stage is done, so that the DEF rule below is the only one
# that leaves a 6_final.def, whatever the file times.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS_STAGED) finish
	rm -f $(RESULTS)/6_final.def
	$(FILL_CMD)

$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb flow/final_def.tcl flow/outline.tcl
	DESIGN_ODB=$< DESIGN_DEF=$@ $(LAYOUT_CMD) flow/final_def.tcl > $@.log 2>&1

# Metal and Activ fill
# The fill goes into the merged GDS alone, so 6_final.gds is the filled copy
# of 6_1_merged.gds. make fill draws it again after a change of the script.
FILL_CMD = python3 flow/fill.py --gds $(RESULTS)/6_1_merged.gds --out $(RESULTS)/6_final.gds \
           --jobs $(LAYOUT_THREADS) > $(RESULTS)/6_fill.log 2>&1 || { tail -5 $(RESULTS)/6_fill.log; exit 1; }
.PHONY: fill
fill: $(RESULTS)/6_final.odb
	$(FILL_CMD)
	cat $(RESULTS)/6_fill.log

# Entry magnitudes without reset
# A lost reset of the entry magnitudes in the first sorter unit is a mutant
# that the locked bench, run from zeros, never sees. In a copy of the RTL with
# that reset removed, entry_after_reset must fail on a mismatch and on nothing
# else.
POWERUP_MUTANT ?= tests/powerup/faults/sorter_mag_no_reset.patch
POWERUP_MUTANT_DIR ?= $(BUILD)/powerup_mutant
POWERUP_MUTANT_SEEDS ?= 8
.PHONY: powerup-mutant
powerup-mutant:
	rm -rf $(POWERUP_MUTANT_DIR)
	mkdir -p $(POWERUP_MUTANT_DIR)/copy
	cp -r rtl $(POWERUP_MUTANT_DIR)/copy/
	patch -p1 -d $(POWERUP_MUTANT_DIR)/copy < $(POWERUP_MUTANT)
	$(MAKE) --no-print-directory POWERUP_RTL_ROOT=$(POWERUP_MUTANT_DIR)/copy POWERUP_DIR=$(POWERUP_MUTANT_DIR) \
	    POWERUP_MISSES= POWERUP_SEEDS=$(POWERUP_MUTANT_SEEDS) POWERUP_ONLY=entry_after_reset \
	    POWERUP_RUNS="$(POWERUP_RUNS) --planted" powerup

# Timing with the metal fill
# The sign-off extracts the DEF, which holds no fill, so this target times the
# layout with the fill of the merged GDS as well, in both modes at the slow,
# typical and fast corners, one session each. OpenROAD's extraction passes
# over fill shapes and the router's counts them as floating metal, so the
# router extracts the layout without fill (bare) and with it (floating).
# OpenROAD extracts it as the sign-off does (reference) and with the fill
# drawn as a grounded net (grounded), the upper bound. A fill variant whose
# capacitance is not above its bare extraction fails.
# The floating fill is the estimate, so its negative setup or hold fails the
# target, and a slew or capacitance limit broken with either fill fails it
# too. Negative setup with grounded fill is listed with its paths and passes,
# because that fill is an upper bound. The extractions do not depend on the
# period, so FILL_CORE_PERIOD=7.692 times the grade from the same extractions
# into a folder of its own.
FILL_TIMING_DEF ?= $(RESULTS)/6_final.def
FILL_TIMING_GDS ?= $(RESULTS)/6_final.gds
FILL_EXTRACTION_DIR ?= $(BUILD)/fill_extraction
FILL_CORE_PERIOD ?= 8.333
FILL_TIMING_DIR ?= $(dir $(FILL_EXTRACTION_DIR))fill_timing_$(FILL_CORE_PERIOD)
FILL_TIMING_JOBS ?= 4
FILL_VARIANTS := reference grounded bare floating
FILL_CORNERS := slow typ fast
FILL_EXTRACTIONS := $(foreach variant,$(FILL_VARIANTS),$(FILL_EXTRACTION_DIR)/$(variant)/capacitance.txt)
FILL_SESSIONS := $(foreach variant,$(FILL_VARIANTS),$(foreach mode,func shift,$(foreach corner,$(FILL_CORNERS),\
                 $(FILL_TIMING_DIR)/$(variant)/$(mode)_$(corner).tsv)))

# A change of layout redoes the extractions, even to an older one.
FILL_STAMP ?= fill_extraction
STAMP_fill_extraction := flow/fill_boxes.py flow/parasitics.tcl
STAMP_VALUES_fill_extraction = $(abspath $(FILL_TIMING_DEF) $(FILL_TIMING_GDS))

$(FILL_EXTRACTION_DIR)/fill_boxes.txt: $(FILL_TIMING_GDS) flow/fill_boxes.py $(STAMPS)/$(FILL_STAMP).sum
	mkdir -p $(@D)
	python3 flow/fill_boxes.py --gds $< --out $@

# Extraction of one variant
FILL_EXTRACTOR_reference = $(OPENROAD_CMD)
FILL_EXTRACTOR_grounded = FILL_BOXES=$(FILL_EXTRACTION_DIR)/fill_boxes.txt FILL_AS=grounded $(OPENROAD_CMD)
FILL_EXTRACTOR_bare = $(LAYOUT_CMD)
FILL_EXTRACTOR_floating = FILL_BOXES=$(FILL_EXTRACTION_DIR)/fill_boxes.txt FILL_AS=floating $(LAYOUT_CMD)
$(FILL_EXTRACTION_DIR)/grounded/capacitance.txt $(FILL_EXTRACTION_DIR)/floating/capacitance.txt: \
    $(FILL_EXTRACTION_DIR)/fill_boxes.txt
$(FILL_EXTRACTION_DIR)/%/capacitance.txt: $(FILL_TIMING_DEF) flow/parasitics.tcl $(STAMPS)/$(FILL_STAMP).sum
	mkdir -p $(@D)
	env DESIGN_DEF=$(abspath $(FILL_TIMING_DEF)) SPEF_DIR=$(@D) SPEF_PREFIX= THREADS=1 \
	    CAPACITANCE_SCALES="$(CAPACITANCE_SCALES) typ $(TYPICAL_CAPACITANCE_SCALE)" \
	    $(FILL_EXTRACTOR_$*) flow/parasitics.tcl > $(@D)/parasitics.log 2>&1 || { tail -5 $(@D)/parasitics.log; exit 1; }
	sed -n 's/^extracted capacitance: \([0-9.]*\) pF.*/\1/p' $(@D)/parasitics.log > $@
	test -s $@ || { echo "FAIL no extracted capacitance in $(@D)/parasitics.log"; exit 1; }

# One session, VARIANT/MODE_CORNER.tsv
$(FILL_TIMING_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	@VARIANT=$(*D) MODE=$(word 1,$(subst _, ,$(*F))) CORNER=$(word 2,$(subst _, ,$(*F))) \
	    SDC=constraints/$(word 1,$(subst _, ,$(*F))).sdc CORE_PERIOD=$(FILL_CORE_PERIOD) \
	    DESIGN_DEF=$(abspath $(FILL_TIMING_DEF)) SPEF=$(FILL_EXTRACTION_DIR)/$(*D)/$(word 2,$(subst _, ,$(*F))).spef \
	    SESSION=$@ THREADS=1 $(OPENROAD_CMD) flow/fill_timing.tcl > $(@:.tsv=.log) 2>&1 \
	    || { echo "FAIL timing of $(*D) $(*F), see $(@:.tsv=.log)"; tail -3 $(@:.tsv=.log); exit 1; }

.PHONY: fill-timing
fill-timing: $(FILL_EXTRACTIONS) flow/fill_timing.tcl flow/fill_report.py constraints/func.sdc constraints/shift.sdc
	for pair in reference:grounded bare:floating; do \
	    without=$$(cat $(FILL_EXTRACTION_DIR)/$${pair%%:*}/capacitance.txt); \
	    with=$$(cat $(FILL_EXTRACTION_DIR)/$${pair##*:}/capacitance.txt); \
	    echo "$${pair##*:}: $$with pF against $$without pF without fill"; \
	    awk -v with="$$with" -v without="$$without" 'BEGIN { exit !(with > without && without > 0) }' \
	        || { echo "FAIL the $${pair##*:} extraction did not count the fill"; exit 1; }; \
	done
	rm -f $(FILL_SESSIONS)
	$(MAKE) --no-print-directory -k -j $(FILL_TIMING_JOBS) $(FILL_SESSIONS)
	python3 flow/fill_report.py --dir $(FILL_TIMING_DIR) --period $(FILL_CORE_PERIOD) --variants $(FILL_VARIANTS) \
	    --modes func shift --corners $(FILL_CORNERS) --estimate floating --bound grounded \
	    --design $(abspath $(FILL_TIMING_DEF)) --out $(FILL_TIMING_DIR)/fill_timing.txt

# Near paths at the 130 MHz grade
# Setup and recovery endpoints within PATHS_SLACK of failing at the slow
# corner, from the fill timing's extractions without fill (as the sign-off
# extracts) and with the router's floating and the grounded fill, and a table
# by path class and unit of those within 0.1 ns.
PATHS_DIR ?= $(BUILD)/paths
PATHS_SLACK ?= 2.5
PATHS_VARIANTS := reference floating grounded
.PHONY: grade-paths
grade-paths: $(FILL_EXTRACTIONS) flow/path_classes.tcl flow/path_classes.py constraints/func.sdc
	mkdir -p $(PATHS_DIR)
	jobs=""; \
	for variant in $(PATHS_VARIANTS); do \
	    MODE=func CORNER=slow THREADS=2 CORE_PERIOD=$(GRADE_PERIOD) SLACK_MAX=$(PATHS_SLACK) SDC=constraints/func.sdc \
	        DESIGN_DEF=$(abspath $(FILL_TIMING_DEF)) SPEF=$(FILL_EXTRACTION_DIR)/$$variant/slow.spef PATHS=$(PATHS_DIR)/$$variant.tsv \
	        $(OPENROAD_CMD) flow/path_classes.tcl > $(PATHS_DIR)/$$variant.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || { echo "FAIL path timing, see $(PATHS_DIR)"; exit 1; }; done
	python3 flow/path_classes.py $(foreach variant,$(PATHS_VARIANTS),$(variant)=$(PATHS_DIR)/$(variant).tsv) | tee $(PATHS_DIR)/classes.txt

# Our own checks of what the sign-off command does not measure come first,
# then the hand-off views and the whole sign-off run, whose folder is kept in
# build/signoff, and last the delivered constraints against that run, the
# clock tree and the timing with the metal fill.
.PHONY: own-checks
own-checks: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-floorplan scan-sim clock-report xcheck stop-record
	$(MAKE) --no-print-directory powerup powerup-fault powerup-release-fault powerup-mutant
	$(MAKE) --no-print-directory noreset-flops NORESET_NETLISTS="$(NETLIST) $(RESULTS)/6_final.v"
	$(MAKE) --no-print-directory noreset-check noreset-fired-fault noreset-fault
	$(MAKE) --no-print-directory reset-mask reset-mask-fault

# The sign-off runs beside our own checks, the hand-off views and the timing
# with the metal fill, which share no output with it. The delivered
# constraints are checked last, against the sign-off's run.
# A sign-off takes a lock, so that no two run at once. Two at once took more
# than the machine's 47 GB in their design rule checks.
SIGNOFF_LOCK := flock $(BUILD)/.signoff.lock
.PHONY: signoff-run signoff-checks
signoff: $(RESULTS)/6_final.def $(NETLIST)
	$(MAKE) --no-print-directory -j 2 signoff-run signoff-checks
	$(MAKE) --no-print-directory delivered-sdc-check

signoff-run:
	$(SIGNOFF_LOCK) $(SIGNOFF) signoff/moers_dms.toml

signoff-checks:
	$(MAKE) --no-print-directory -j 1 own-checks handoff clock-report-fill fill-timing

# 130 MHz speed grade
# Timing, power, static IR drop and the goals of the block with the core clock
# at the grade's period, with a verdict of its own in build/signoff_grade. The
# 120 MHz verdicts above never depend on it. It runs after make signoff, on
# the same layout. The placement check only gives the die area for the outline
# goals.
GRADE_CHECKS := timing,power,ir,placement,goals
GRADE_DESIGN ?= design.json
GRADE_SYNTH_DIR ?= $(SYNTH_DIR)
GRADE_RESULTS ?= $(RESULTS)
.PHONY: signoff-grade
signoff-grade: $(GRADE_RESULTS)/6_final.def $(GRADE_SYNTH_DIR)/moers_dms.v
	$(SIGNOFF_LOCK) $(SIGNOFF) signoff/moers_dms_grade.toml -D core_period=$(GRADE_PERIOD) -D design_file=$(GRADE_DESIGN) \
	    -D synth_dir=$(GRADE_SYNTH_DIR) -D results=$(GRADE_RESULTS) --only $(GRADE_CHECKS) --out $(BUILD)/signoff_grade
	$(MAKE) --no-print-directory grade-checks

# Our own checks at the grade, after make signoff: the timing models at the
# grade and their differences from the 120 MHz ones, the fill timing, the paths
# by class, the synchronizers' settling, the bench and the stop and restart
# record at 7.692 ns.
.PHONY: grade-checks
grade-checks:
	$(MAKE) --no-print-directory handoff-grade liberty-compare
	$(MAKE) --no-print-directory fill-timing FILL_CORE_PERIOD=$(GRADE_PERIOD)
	$(MAKE) --no-print-directory grade-paths sync-slack
	$(MAKE) --no-print-directory sim-grade
	$(MAKE) --no-print-directory stop-record STOP_PERIOD=$(GRADE_PERIOD) STOP_LENGTH_MISS=1

# Synchronizer settling
# Worst setup slack from the first to the second stage of the two-flop
# synchronizers, by destination clock, at the slow corner on the sign-off's
# slow parasitics, at 120 MHz and at the grade. One session for each period,
# side by side. A clock whose synchronizers differ between the periods fails.
SYNC_DEF ?= $(RESULTS)/6_final.def
SYNC_SPEF ?= $(BUILD)/signoff/moers_dms/parasitics/slow_1p08V_125C.spef
SYNC_DIR ?= $(BUILD)/sync_slack
SYNC_PERIODS := 8.333 $(GRADE_PERIOD)
SYNC_THREADS ?= 3
.PHONY: sync-slack
sync-slack: $(SYNC_DEF) flow/sync_slack.tcl constraints/func.sdc
	test -s $(SYNC_SPEF) || { echo "FAIL no parasitics in $(SYNC_SPEF)"; exit 1; }
	mkdir -p $(SYNC_DIR)
	jobs=""; \
	for period in $(SYNC_PERIODS); do \
	    rm -f $(SYNC_DIR)/$$period.tsv; \
	    CORE_PERIOD=$$period DESIGN_DEF=$(abspath $(SYNC_DEF)) SPEF=$(abspath $(SYNC_SPEF)) SDC=constraints/func.sdc \
	        SLACKS=$(SYNC_DIR)/$$period.tsv THREADS=$(SYNC_THREADS) \
	        $(OPENROAD_CMD) flow/sync_slack.tcl > $(SYNC_DIR)/$$period.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	failed=0; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h '^FAIL' $(SYNC_DIR)/*.log || true; \
	test $$failed = 0 || { echo "FAIL synchronizer timing, see $(SYNC_DIR)"; exit 1; }
	cat $(addprefix $(SYNC_DIR)/,$(addsuffix .tsv,$(SYNC_PERIODS))) | awk -F '\t' -v periods="$(SYNC_PERIODS)" ' \
	    !(($$1, $$2, $$3) in seen) { seen[$$1, $$2, $$3] = 1; count[$$2, $$1]++; if (!($$2 in clocks)) { clocks[$$2] = 1; found++ } } \
	    !(($$2, $$1) in worst) || $$4 + 0 < worst[$$2, $$1] { worst[$$2, $$1] = $$4 + 0; name[$$2, $$1] = $$3 } \
	    END { \
	        if (!found) { print "FAIL no synchronizer"; exit 1 } \
	        total = split(periods, period, " "); \
	        printf "%-10s %14s", "clock", "synchronizers"; \
	        for (i = 1; i <= total; i++) printf " %12s", period[i] " ns"; \
	        printf "  worst at %s ns\n", period[total]; \
	        for (clock in clocks) { \
	            for (i = 2; i <= total; i++) if (count[clock, period[i]] != count[clock, period[1]]) { \
	                printf "FAIL %s: %d synchronizers at %s ns and %d at %s ns\n", \
	                    clock, count[clock, period[1]], period[1], count[clock, period[i]], period[i]; exit 1 } \
	            printf "%-10s %14d", clock, count[clock, period[1]]; \
	            for (i = 1; i <= total; i++) printf " %12.4f", worst[clock, period[i]]; \
	            printf "  %s\n", name[clock, period[total]]; \
	        } \
	    }' | tee $(SYNC_DIR)/table.txt

# The sign-off extracts once and scales the wire capacitance by these factors
# at its slow and fast corners. The hand-off and the clock report do the same.
# Its typical corner takes the extraction unscaled.
CAPACITANCE_SCALES := slow 1.12 fast 0.88
TYPICAL_CAPACITANCE_SCALE := 1

# Clock tree report
# Insertion delay and skew of every domain at both corners, from the routed
# design with the wires extracted as the sign-off extracts them, their
# capacitance scaled for each corner. Each corner runs in a session of its
# own, because latencies of several corners mix in one session.
CLOCK_DEF ?= $(RESULTS)/6_final.def
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT_THREADS ?= 3
CLOCK_MAX_INSERTION ?= 2.7
CLOCK_MAX_SKEW ?= 0.6
.PHONY: clock-report
clock-report: $(CLOCK_DEF) flow/clock_report.tcl flow/clock_report.py flow/parasitics.tcl constraints/func.sdc
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(foreach corner,slow fast,$(CLOCK_REPORT_DIR)/$(corner).csv $(CLOCK_REPORT_DIR)/$(corner).spef)
	DESIGN_DEF=$(abspath $(CLOCK_DEF)) SPEF_DIR=$(CLOCK_REPORT_DIR) SPEF_PREFIX= \
	    CAPACITANCE_SCALES="$(CAPACITANCE_SCALES)" THREADS=$(CLOCK_REPORT_THREADS) \
	    $(OPENROAD_CMD) flow/parasitics.tcl > $(CLOCK_REPORT_DIR)/parasitics.log 2>&1 \
	    || { tail -5 $(CLOCK_REPORT_DIR)/parasitics.log; exit 1; }
	for corner in slow fast; do \
	    CORNER=$$corner DESIGN_DEF=$(abspath $(CLOCK_DEF)) SDC=constraints/func.sdc THREADS=$(CLOCK_REPORT_THREADS) \
	        SPEF=$(CLOCK_REPORT_DIR)/$$corner.spef ARRIVALS=$(CLOCK_REPORT_DIR)/$$corner.csv \
	        $(OPENROAD_CMD) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(CLOCK_REPORT_DIR)/$$corner.log; exit 1; }; \
	done
	python3 flow/clock_report.py --arrivals $(CLOCK_REPORT_DIR)/slow.csv $(CLOCK_REPORT_DIR)/fast.csv \
	    --spef slow=$(CLOCK_REPORT_DIR)/slow.spef fast=$(CLOCK_REPORT_DIR)/fast.spef \
	    --clocks core_clk smp_clk ring_clk --insertion-clocks core_clk smp_clk \
	    --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) \
	    --design $(abspath $(CLOCK_DEF)) --out $(CLOCK_REPORT_DIR)

# Clock tree report with the metal fill
# The same report on the fill-timing extractions, each held to the same
# limits, and a table of each clock with and without fill. Reference and bare
# are the two extractors without fill, grounded and floating the same
# extractors with it.
CLOCK_FILL_DIR ?= $(BUILD)/clock_report_fill
CLOCK_FILL_ARRIVALS := $(foreach variant,$(FILL_VARIANTS),$(foreach corner,slow fast,$(CLOCK_FILL_DIR)/$(variant)/$(corner).csv))
$(CLOCK_FILL_DIR)/%.csv: FORCE
	@mkdir -p $(@D)
	@CORNER=$(*F) DESIGN_DEF=$(abspath $(FILL_TIMING_DEF)) SDC=constraints/func.sdc THREADS=1 \
	    SPEF=$(FILL_EXTRACTION_DIR)/$(*D)/$(*F).spef ARRIVALS=$@ \
	    $(OPENROAD_CMD) flow/clock_report.tcl > $(@:.csv=.log) 2>&1 \
	    || { echo "FAIL clock arrivals of $(*D) at $(*F), see $(@:.csv=.log)"; exit 1; }

.PHONY: clock-report-fill
clock-report-fill: $(FILL_EXTRACTIONS) flow/clock_report.tcl flow/clock_report.py flow/clock_fill.py constraints/func.sdc
	rm -f $(CLOCK_FILL_ARRIVALS)
	$(MAKE) --no-print-directory -k -j $(FILL_TIMING_JOBS) $(CLOCK_FILL_ARRIVALS)
	failed=""; \
	for variant in $(FILL_VARIANTS); do \
	    python3 flow/clock_report.py --arrivals $(CLOCK_FILL_DIR)/$$variant/slow.csv $(CLOCK_FILL_DIR)/$$variant/fast.csv \
	        --spef slow=$(FILL_EXTRACTION_DIR)/$$variant/slow.spef fast=$(FILL_EXTRACTION_DIR)/$$variant/fast.spef \
	        --clocks core_clk smp_clk ring_clk --insertion-clocks core_clk smp_clk \
	        --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) \
	        --design "$(abspath $(FILL_TIMING_DEF)) with $$variant extraction" --out $(CLOCK_FILL_DIR)/$$variant \
	        > $(CLOCK_FILL_DIR)/$$variant/report.log 2>&1 || failed="$$failed $$variant"; \
	    grep -E '^(FAIL|clock report)' $(CLOCK_FILL_DIR)/$$variant/report.log | sed "s/^/$$variant: /"; \
	done; \
	python3 flow/clock_fill.py --pairs reference:grounded bare:floating --dir $(CLOCK_FILL_DIR) \
	    --clocks core_clk smp_clk ring_clk --corners slow fast --out $(CLOCK_FILL_DIR)/clock_fill.txt; \
	test -z "$$failed" || { echo "FAIL clock report with the$$failed extraction"; exit 1; }

# Hand-off views
# GDS, abstract, netlists with and without physical cells, parasitics and
# timing views at both corners, and both modes' constraints, from the final
# database. Each timing view is written in a session of its own, because with
# both corners loaded the fast view takes the slow clock-to-output. Their
# constraints leave out set_driving_cell, which the model would count into
# every arc. HANDOFF_RESULTS may name a copy of a signed-off run.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_PERIOD := 8.333
HANDOFF_VIEWS := moers_dms.gds moers_dms.lef moers_dms.v moers_dms_physical.v moers_dms_slow.lib moers_dms_fast.lib \
                 moers_dms_slow.spef moers_dms_fast.spef moers_dms_func.sdc moers_dms_shift.sdc

# Delivered constraints
# The committed constraints take their port budgets from the sign-off's
# mean-arrival helper. The delivered ones stand alone: each budget counts from
# the register clock pin nearest the mean arrival at both corners, found on the
# routed netlist with the delivered parasitics.
HANDOFF_SDC_CMD ?= deliver_sdc() { \
    MODE=$$1 SDC=constraints/$$1.sdc NETLIST=$(HANDOFF_RESULTS)/6_final.v \
    SPEF_SLOW=$(HANDOFF)/moers_dms_slow.spef SPEF_FAST=$(HANDOFF)/moers_dms_fast.spef \
    DELIVERED=$$2 THREADS=$(HANDOFF_THREADS) sta -no_init -no_splash -exit flow/deliver_sdc.tcl \
    > $(HANDOFF)/work/sdc_$$1.log 2>&1 || { tail -5 $(HANDOFF)/work/sdc_$$1.log; exit 1; }; }; deliver_sdc

# The parasitics come from OpenROAD's extraction on the routed DEF, as in the
# sign-off. The router's own extraction read 87 ps less setup slack than the
# sign-off on R3, so it does not serve for a delivered SPEF.
.PHONY: handoff handoff-check
handoff: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def \
         flow/handoff.tcl flow/parasitics.tcl flow/abstract_outline.py flow/deliver_sdc.tcl \
         constraints/func.sdc constraints/shift.sdc
	mkdir -p $(HANDOFF)/work
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/moers_dms.gds
	DESIGN_DEF=$(abspath $(HANDOFF_RESULTS)/6_final.def) SPEF_DIR=$(HANDOFF) SPEF_PREFIX=moers_dms_ \
	    CAPACITANCE_SCALES="$(CAPACITANCE_SCALES)" THREADS=$(HANDOFF_THREADS) \
	    $(OPENROAD_CMD) flow/parasitics.tcl > $(HANDOFF)/work/parasitics.log 2>&1 \
	    || { tail -5 $(HANDOFF)/work/parasitics.log; exit 1; }
	for mode in func shift; do $(HANDOFF_SDC_CMD) $$mode $(HANDOFF)/moers_dms_$$mode.sdc; done
	grep -v '^set_driving_cell' $(HANDOFF)/moers_dms_func.sdc > $(HANDOFF)/work/model.sdc
	for corner in slow fast; do \
	    CORNER=$$corner CORE_PERIOD=$(HANDOFF_PERIOD) DESIGN_ODB=$(HANDOFF_RESULTS)/6_final.odb SDC=$(HANDOFF)/work/model.sdc \
	        HANDOFF_DIR=$(HANDOFF) ABSTRACT=$(HANDOFF)/work/abstract.lef THREADS=$(HANDOFF_THREADS) \
	        $(LAYOUT_CMD) flow/handoff.tcl > $(HANDOFF)/work/$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF)/work/$$corner.log; exit 1; }; \
	done
	python3 flow/abstract_outline.py --lef $(HANDOFF)/work/abstract.lef --def $(HANDOFF_RESULTS)/6_final.def \
	    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(HANDOFF)/moers_dms.lef
	$(MAKE) --no-print-directory handoff-check

# Read-back of the views
# The abstract against the routed DEF, the netlists' ports against the RTL, and
# at each corner the parasitics and the timing model against timing of the
# netlist with those parasitics.
HANDOFF_CHECK := $(HANDOFF)/check
handoff-check: flow/check_abstract.tcl flow/check_netlist_ports.tcl flow/check_block_timing.tcl flow/check_liberty.tcl doc/pins.inc
	mkdir -p $(HANDOFF_CHECK)
	for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || { echo "FAIL $$view is missing or empty"; exit 1; }; done
	HANDOFF_DIR=$(HANDOFF) DESIGN_DEF=$(abspath $(HANDOFF_RESULTS)/6_final.def) PIN_TABLE=doc/pins.inc \
	    $(OPENROAD_CMD) flow/check_abstract.tcl 2>&1 | tee $(HANDOFF_CHECK)/abstract.log
	HANDOFF_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	    RTL_FILES="$(RTL_FILES)" yosys -q -c flow/check_netlist_ports.tcl 2>&1 | tee $(HANDOFF_CHECK)/ports.log
	$(MAKE) --no-print-directory liberty-check
	@echo "Hand-off views read back"

# Timing models against timing of the netlist
# At each corner, the port timing of the netlist with the delivered parasitics
# and the model's constraints, and the model read back against it. MODEL_TAG
# names the views (moers_dms$(MODEL_TAG)_CORNER.lib) and MODEL_PERIOD the core
# period that they were written at.
MODEL_TAG ?=
MODEL_PERIOD ?= $(HANDOFF_PERIOD)
.PHONY: liberty-check
liberty-check: flow/check_block_timing.tcl flow/check_liberty.tcl
	mkdir -p $(HANDOFF_CHECK)
	for corner in slow fast; do \
	    CORNER=$$corner CORE_PERIOD=$(MODEL_PERIOD) HANDOFF_DIR=$(HANDOFF) SDC=$(HANDOFF)/work/model.sdc \
	        PORTS=$(HANDOFF_CHECK)/ports$(MODEL_TAG)_$$corner.csv CAPACITANCE_SCALES="$(CAPACITANCE_SCALES)" \
	        sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/check_block_timing.tcl \
	        2>&1 | tee $(HANDOFF_CHECK)/block$(MODEL_TAG)_$$corner.log; \
	    CORNER=$$corner CORE_PERIOD=$(MODEL_PERIOD) LIBRARY=moers_dms$(MODEL_TAG)_$$corner HANDOFF_DIR=$(HANDOFF) \
	        SDC=$(HANDOFF)/work/model.sdc PORTS=$(HANDOFF_CHECK)/ports$(MODEL_TAG)_$$corner.csv \
	        sta -no_init -no_splash -exit flow/check_liberty.tcl 2>&1 | tee $(HANDOFF_CHECK)/liberty$(MODEL_TAG)_$$corner.log; \
	done

# Timing models at the 130 MHz grade
# The final database, delivered parasitics and model constraints of make
# handoff, read with the core clock at the grade's period, one corner a
# session, and read back as the 120 MHz views are. The parasitics must be
# newer than the routed DEF, so that both grades describe one layout.
GRADE_MODELS := $(foreach corner,slow fast,$(HANDOFF)/moers_dms_grade_$(corner).lib)
.PHONY: handoff-grade
handoff-grade: $(HANDOFF_RESULTS)/6_final.odb flow/handoff.tcl
	for view in moers_dms_slow.lib moers_dms_fast.lib moers_dms_slow.spef moers_dms_fast.spef work/model.sdc; do \
	    test -s $(HANDOFF)/$$view || { echo "FAIL $(HANDOFF)/$$view is missing, make handoff writes it"; exit 1; }; \
	    test $(HANDOFF)/$$view -nt $(HANDOFF_RESULTS)/6_final.def \
	        || { echo "FAIL $(HANDOFF)/$$view is older than the routed DEF"; exit 1; }; \
	done
	rm -f $(GRADE_MODELS)
	for corner in slow fast; do \
	    CORNER=$$corner CORE_PERIOD=$(GRADE_PERIOD) LIBRARY=moers_dms_grade_$$corner \
	        DESIGN_ODB=$(HANDOFF_RESULTS)/6_final.odb SDC=$(HANDOFF)/work/model.sdc HANDOFF_DIR=$(HANDOFF) \
	        THREADS=$(HANDOFF_THREADS) $(LAYOUT_CMD) flow/handoff.tcl > $(HANDOFF)/work/grade_$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF)/work/grade_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory liberty-check MODEL_TAG=_grade MODEL_PERIOD=$(GRADE_PERIOD)
	@echo "Timing models at the grade read back"

# The grade's timing models against the 120 MHz ones
# Each session's log must show the period that its view was written at. Every
# table and attribute that differs between the two views of a corner fails,
# unless LIBERTY_CAUSES gives it a reason. The reset and the clocks' own
# checks are printed either way, since those are where a period would show.
LIBERTY_CAUSES ?= flow/liberty_causes.tsv
.PHONY: liberty-compare
liberty-compare: flow/compare_liberty.py
	mkdir -p $(HANDOFF_CHECK)
	for corner in slow fast; do \
	    for entry in $$corner:$(HANDOFF_PERIOD) grade_$$corner:$(GRADE_PERIOD); do \
	        grep -q "core_clk at $${entry#*:} ns" $(HANDOFF)/work/$${entry%%:*}.log \
	            || { echo "FAIL $(HANDOFF)/work/$${entry%%:*}.log shows no core_clk at $${entry#*:} ns"; exit 1; }; \
	    done; \
	    python3 flow/compare_liberty.py $(HANDOFF)/moers_dms_$$corner.lib $(HANDOFF)/moers_dms_grade_$$corner.lib \
	        $(if $(LIBERTY_CAUSES),--causes $(LIBERTY_CAUSES)) --show 'rst_n *' '* minimum_period *' \
	        | tee $(HANDOFF_CHECK)/compare_$$corner.txt; \
	done

# Delivered constraints against the sign-off
# Each delivered SDC, read with the delivered netlist and parasitics and
# without the helper, must give the sign-off run's worst setup and hold slack
# within 5 ps, in both modes at both corners, one corner a session.
# DELIVERED_SDC_MISSES lists MODE:CORNER:SIDE items that must exceed the 5 ps
# and fail on nothing else. The delivered file counts the port budgets of a
# clock from one register clock pin for both corners, while the sign-off
# counts them from the mean arrival of each corner. In R9 the nearest core
# clock pin at both corners is 4.6 ps late at the slow corner and 5.1 ps early
# at the fast one, and the functional mode's fast setup, set by the dwell port
# outputs, differs by 5.4 ps.
SIGNOFF_REPORT ?= $(BUILD)/signoff/moers_dms/report.json
DELIVERED_SDC_MISSES ?= func:fast:setup
.PHONY: delivered-sdc-check
delivered-sdc-check: flow/check_delivered_sdc.tcl
	mkdir -p $(HANDOFF_CHECK)
	for mode in func shift; do for corner in slow fast; do \
	    listed=""; \
	    for miss in $(DELIVERED_SDC_MISSES); do \
	        case $$miss in $$mode:$$corner:*) listed="$$listed $${miss##*:}";; esac; \
	    done; \
	    MODE=$$mode CORNER=$$corner DELIVERED=$(HANDOFF)/moers_dms_$$mode.sdc NETLIST=$(HANDOFF)/moers_dms.v \
	        SPEF=$(HANDOFF)/moers_dms_$$corner.spef EXPECTED=$(SIGNOFF_REPORT) THREADS=$(HANDOFF_THREADS) LISTED="$$listed" \
	        sta -no_init -no_splash -exit flow/check_delivered_sdc.tcl 2>&1 | tee $(HANDOFF_CHECK)/sdc_$${mode}_$$corner.log; \
	done; done

# Power measurements
include tests/power/power.mk
