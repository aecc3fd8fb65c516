# Power of a routed layout at the typical corner, from simulated activity

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# Typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}

# Layout and wires
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# Drivers and loads of the functional constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Activity
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

report_power -digits 4
report_power -instances [get_cells *] -digits 9 > $::env(INSTANCES)
