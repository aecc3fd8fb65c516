-DFUNCTIONAL
tests/unit/est/tb_fft.sv
rtl/dms_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/dms_mult.sv
rtl/dms_cmul3.sv
rtl/dms_twiddle_rom.sv
rtl/dms_ram_64x64.sv
rtl/dms_fft.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
