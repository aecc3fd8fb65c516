-DFUNCTIONAL
tests/unit/ctrl/tb_clkrst.sv
rtl/dms_sync.sv
rtl/dms_reset_sync.sv
rtl/dms_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/dms_clkrst.sv
