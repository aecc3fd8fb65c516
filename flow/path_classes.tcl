# Setup and recovery endpoints under a slack threshold, one line each with
# its path's class, logic depth and the shares of cell, wire and clock skew

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

set_thread_count $::env(THREADS)

# Libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}

# Layout, parasitics and constraints, as the fill timing reads them
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)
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

# Endpoints
# A path's cell share counts each arc through an instance, the launch clock to
# output included, the wire share each arc from a driver to a load, and the skew is the capture clock's arrival at
# its register less the launch clock's at the start, and is left out for a
# port, whose budget counts from the clock's mean arrival.
set threshold $::env(SLACK_MAX)
set writer [open $::env(PATHS) w]
puts $writer [join {slack start end check launch capture depth cell_ns wire_ns skew_ns max_delay} \t]
set rows {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $threshold]
foreach end $ends {
    set depth 0
    set cell 0.0
    set wire 0.0
    set previous ""
    set previous_arrival 0.0
    set first_arrival ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first_arrival eq ""} {
            set first_arrival $arrival
        }
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous_arrival}]
            if {[$previous instance] eq [$pin instance] && ![$pin is_top_level_port]} {
                set cell [expr {$cell + $delay}]
                incr depth
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set launch_name [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}]
    set capture_name [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}]
    set start [get_property $end startpoint]
    lappend rows [list [format %.4f [expr {[$end slack] * 1e9}]] \
        [get_full_name $start] [get_full_name [get_property $end endpoint]] \
        [$end check_role] $launch_name $capture_name $depth \
        [format %.4f $cell] [format %.4f $wire] [expr {[$end target_clk_delay] * 1e9}] [$end is_path_delay] $first_arrival]
}

# The launch clock's arrival is asked for only once every path is read, since
# a query on a pin discards the paths that were found.
foreach row $rows {
    lassign $row slack start end check launch capture depth cell wire capture_latency max_delay first_arrival
    set skew -
    if {[string first / $start] >= 0} {
        # A two-port SRAM's output is launched by the clock of its own port.
        set split [string last / $start]
        regexp {^([AB]_)?} [string range $start [expr {$split + 1}] end] port
        set clock_pin [get_pins -quiet [string range $start 0 [expr {$split - 1}]]/${port}CLK]
        if {[llength $clock_pin] == 1} {
            set arrival [get_property $clock_pin arrival_max_rise]
            set skew [format %.4f [expr {$capture_latency - $arrival}]]
            set cell [format %.4f [expr {$cell + $first_arrival - $arrival}]]
        }
    }
    puts $writer [join [list $slack $start $end $check $launch $capture $depth $cell $wire $skew $max_delay] \t]
}
close $writer
puts "core_clk period [get_property [get_clocks core_clk] period] ns"
puts "endpoints under $threshold ns: [llength $ends]"
