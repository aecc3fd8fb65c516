# Synthesis of moers_dms with gatesyn
# Inputs come from the environment, set by tools.mk.

set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# Libraries
# The slow standard cells come first, since the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram/lef/$macro.lef
}

# Cells
# Probe and hold cells are for debug, the double-strength reset flop has no
# scan twin, and the plain clock gate has no test enable.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_antennanp}
set_thread_count $::env(SYNTH_THREADS)

# Registers
# Registers keep their names and are never joined, so the RTL check can pair
# them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top moers_dms -parameter LANES=$::env(LANES) {*}$::env(SYNTH_FILES)

# Units kept apart, for the cell count by unit only
if {[info exists ::env(SYNTH_BY_UNIT)]} {
    foreach unit {dms_clkrst dms_ring dms_regs_smp dms_agc dms_xbuf dms_corr dms_sorter
                  dms_dwell dms_capture dms_fft dms_recip dms_est} {
        catch {set_keep_hierarchy $unit}
    }
}
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Root gates
# Both stop gates stay as instantiated, next to their clock ports.
set_dont_touch [get_cells -hierarchical {*u_core_gate* *u_smp_gate*}]

# Local clock gates
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 32

synthesize -stages $out/stages
write_netlist $out/moers_dms.v
if {[info exists ::env(SYNTH_BY_UNIT)]} {
    report_cell_usage > $out/cells.txt
} else {
    report_cell_usage -flat > $out/cells.txt
}
report_results > $out/results.txt
