# Clock arrival at every clock pin of the routed design, one corner a session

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

# Design and parasitics
# The corner's SPEF holds the sign-off's extraction with that corner's
# capacitance scale.
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# Functional constraints
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The derate is a margin for the path checks. The tree is judged on nominal
# delays, so early and late arrivals at a pin are equal.
unset_timing_derate
set_cmd_units -time ns

# Arrivals
# Register and macro clock pins are the sinks. Clock gate inputs are written
# too, so the trunk up to each gate can be read, but they are not sinks.
package require csv
set arrivals [open $::env(ARRIVALS).part w]
puts $arrivals [csv::join {corner clock kind pin cell arrival_ns}]
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
    if {[get_property $pin is_register_clock]} {
        set kind [expr {$macro ? "macro" : "register"}]
    } elseif {[llength [get_property $pin clocks]] && !$macro} {
        set kind gate
    } else {
        continue
    }

    # A register pin that no clock reaches is written with an empty clock,
    # so that the check counts it instead of losing it.
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
        puts $arrivals [csv::join [list $corner "" $kind [get_full_name $pin] $cell ""]]
        continue
    }

    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set rising {}
    foreach {line clock late} [regexp -all -inline -line {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+) } $text] {
        dict set rising $clock $late
    }
    foreach clock $clocks {
        if {![dict exists $rising $clock]} {
            error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
        }
        puts $arrivals [csv::join [list $corner $clock $kind [get_full_name $pin] $cell [dict get $rising $clock]]]
    }
}
close $arrivals
file rename -force $::env(ARRIVALS).part $::env(ARRIVALS)
