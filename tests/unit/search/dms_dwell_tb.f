-DFUNCTIONAL
rtl/dms_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/dms_pkg.sv
rtl/dms_sync.sv
rtl/dms_ram_256x32.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/dms_corr_lane.sv
rtl/dms_corr_mag.sv
rtl/dms_corr.sv
rtl/dms_sorter_insert.sv
rtl/dms_sorter.sv
rtl/dms_capture.sv
rtl/dms_dwell.sv
tests/unit/search/dms_dwell_tb.sv
