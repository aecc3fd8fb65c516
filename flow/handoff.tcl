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
# The corner's SPEF is the delivered one, extracted and scaled as the sign-off
# does it.
read_spef $handoff/moers_dms_$corner.spef

# Timing model
# The constraints take the core period from CORE_PERIOD, so the grade's views
# come from the same file under a library name of their own.
set library [expr {[info exists ::env(LIBRARY)] ? $::env(LIBRARY) : "moers_dms_$corner"}]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "$library: core_clk at [format %.3f [get_property [get_clocks core_clk] period]] ns"
write_timing_model -library_name $library $handoff/$library.lib

# Abstract and netlists
# None of them depends on the corner or the period, so only the slow session
# that is given ABSTRACT writes them. The abstract blocks every layer over the
# whole bounding box, and the outline step then cuts it to the L and clears
# the pins.
if {$corner eq "slow" && [info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

    # Cells without a signal pin (fill, decap and taps) stay out of the logical
    # netlist. Antenna diodes stay in, because the parasitics name their pins.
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
    write_verilog -include_pwr_gnd $handoff/moers_dms_physical.v
}
