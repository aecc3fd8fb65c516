# Worst setup and hold slack of a routed layout and its parasitics, at one
# corner in one mode, timed as the sign-off times it

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

set_thread_count $::env(THREADS)

# Libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}

# Layout and parasitics
# The SPEF carries its corner's capacitance scale in C_UNIT. It is read before
# the constraints, whose port budgets ask for clock arrivals, and again after
# them, as in the sign-off.
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# Constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# Worst paths
set_cmd_units -time ns
report_checks -path_delay max -group_path_count 3 -format end -digits 4
report_checks -path_delay min -group_path_count 3 -format end -digits 4
report_checks -path_delay max -fields {slew cap fanout} -digits 4
report_checks -path_delay min -fields {slew cap fanout} -digits 4

# Worst slack, recovery and removal included, and the nets over their
# slew or capacitance limit
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators -digits 4
set line [format "%s\t%s\t%s\t%.4f\t%.4f\t%d\t%d" $::env(VARIANT) $mode $corner $setup $hold $slews $loads]
puts "slack: $line"
set writer [open $::env(SLACKS) a]
puts $writer $line
close $writer
