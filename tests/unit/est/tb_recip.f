-DFUNCTIONAL
tests/unit/est/tb_recip.sv
rtl/dms_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/dms_recip.sv
