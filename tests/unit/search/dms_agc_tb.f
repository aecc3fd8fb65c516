rtl/dms_sync.sv
rtl/dms_agc.sv
tests/unit/search/dms_agc_tb.sv
