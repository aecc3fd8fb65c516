tb/cells/sg13g2_slgcp_1.v
rtl/dms_clock_gate.sv
rtl/dms_corr_lane.sv
rtl/dms_corr_mag.sv
rtl/dms_corr.sv
rtl/dms_sorter_insert.sv
rtl/dms_sorter.sv
tests/unit/search/dms_corr_sorter_tb.sv
