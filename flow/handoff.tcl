# Hand-off views of the final database, one corner a session

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

set_thread_count $::env(THREADS)

# Libraries and design
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(DESIGN_ODB)

# Parasitics
# The platform's rules hold one RC model, so both corners get the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $handoff/moers_dms_$corner.spef
read_spef $handoff/moers_dms_$corner.spef

# Timing model
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name moers_dms_$corner $handoff/moers_dms_$corner.lib

# Abstract and netlist
# Neither depends on the corner, so the slow session alone writes them. Cells
# without a signal pin (fill and decap) stay out of the netlist. Antenna diodes
# stay in, because the parasitics name their pins.
if {$corner eq "slow"} {
    write_abstract_lef $handoff/moers_dms.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
            if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/moers_dms.v
}
