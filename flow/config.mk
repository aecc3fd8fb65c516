# Moers-DMS layout settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = moers_dms
export DESIGN_NICKNAME = moers_dms
export PLATFORM = ihp-sg13g2

# Netlist and constraints
# The netlist comes from our own synthesis step, so the flow only copies it.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/moers_dms.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast

# Cells
# Scan swaps every flop to its sg13g2_sdfrbp twin, so the double-strength
# plain flops stay out as well.
export DONT_USE_CELLS += sg13g2_dfrbpq_2 sg13g2_antennanp

# Floorplan
# The L is sized so that the cells after the scan swap (ties for the flops
# without a reset included) and the nine SRAMs take 53% of its area at the
# floorplan. The Plan, Outline, derives its size and aspect.
include $(FLOW_DIR)/outline.mk
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Macros
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Scan swap, after the floorplan and ahead of the power grid
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl

# Root clock gates and power grid
export PRE_PDN_TCL = $(FLOW_DIR)/root_gates.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export TNS_END_PERCENT = 100

# Local clock gates, moved beside their banks after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/local_gates.tcl

# Scan stitch, after global placement and ahead of the first repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree and repair
# Repair waits for the port budgets that the tree sets, in our own hook.
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Antenna diodes and routed wires add load after the last repair, so repair
# leaves a fifth of every capacitance and slew limit spare.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# Clusters of 8 keep every tree cell within the kit's fanout limit. Without
# a buffer distance the tree builder spaces the trunk repeaters itself; at
# 100 um the trunk from the south edge became a chain of 24 buffers and the
# core latency 3.1 ns.
# A leaf drives at most eight clock pins of its cluster, which a buf_4 does
# within 100 ps of slew at the slow corner. Left to itself the tree builder
# put a buf_8, with 2.3 times the input load, on most leaves. The trunk keeps
# every buffer and inverter, since without buf_16 and the inverters the core
# insertion grew by 0.3 to 1 ns.
# A skew bound of 0.3 ns keeps the tree builder from spending skew on setup
# and leaves room under the specification's 0.6 ns for routing and for the
# branches behind the local gates, whose sinks are spread wider than a
# cluster.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 -max_skew 0.3

# Routing
# A scripted ECO on the routed database repairs the last slew, capacitance
# and timing misses on extracted wires. The notch pins stop short of the notch
# for detailed routing alone and reach it again before the fill cells.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/notch_pins.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/eco_routed.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/notch_pins.tcl
