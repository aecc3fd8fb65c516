tb/cells/sg13g2_slgcp_1.v
rtl/dms_clock_gate.sv
rtl/dms_sorter_insert.sv
rtl/dms_sorter.sv
tests/unit/search/dms_sorter_tb.sv
