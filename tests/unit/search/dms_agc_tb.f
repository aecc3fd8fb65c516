rtl/dms_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/dms_sync.sv
rtl/dms_agc.sv
tests/unit/search/dms_agc_tb.sv
