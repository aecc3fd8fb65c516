-DFUNCTIONAL
tests/unit/ctrl/tb_ring.sv
rtl/dms_pkg.sv
rtl/dms_sync.sv
rtl/dms_sync_clear.sv
rtl/dms_reset_sync.sv
rtl/dms_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/dms_clkrst.sv
rtl/dms_ring_frame.sv
rtl/dms_ring.sv
rtl/dms_regs_smp.sv
rtl/dms_ram_256x32_2p.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
