# Worst setup and hold slack of a routed layout and its parasitics, at one
# corner in one mode, timed as the sign-off times it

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

# Layout and parasitics
# The SPEF carries its corner's capacitance scale in C_UNIT. It is read before
# the constraints, whose port budgets ask for clock arrivals, and again after
# them, as in the sign-off.
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# Constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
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

# Net at a pin or port, by name. A port's net carries the port's name.
proc pin_net {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return [get_nets -quiet -of_objects $pin]
    }
    return [get_nets -quiet $name]
}

# Every routed net must be annotated, or an empty or foreign extraction would
# time as ideal wires. Unused SRAM outputs carry no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation:\n$annotation"
}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial] && $partial > 0} {
        error "$partial drivers are partially annotated by $::env(SPEF)"
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set net [pin_net $name]
    if {[llength $net] && [[sta::sta_to_db_net $net] getWire] ne "NULL"} {
        error "routed net [get_full_name $net] has no parasitics in $::env(SPEF)"
    }
}

# Worst paths
set_cmd_units -time ns -capacitance pF
report_checks -path_delay max -group_path_count 3 -format end -digits 4
report_checks -path_delay min -group_path_count 3 -format end -digits 4
report_checks -path_delay max -fields {slew cap fanout} -digits 4
report_checks -path_delay min -fields {slew cap fanout} -digits 4

# Worst slack, recovery and removal included, and the nets over their
# slew or capacitance limit
set lines {}
set core_period [get_property [get_clocks core_clk] period]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set failing_setup [sta::endpoint_violation_count max]
set failing_hold [sta::endpoint_violation_count min]
lappend lines [format "slack\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%d\t%d\t%d\t%d" $::env(VARIANT) $mode $corner \
    $core_period $setup $hold $slews $loads $failing_setup $failing_hold]

# The ten worst endpoints of each check
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        lappend lines [format "path\t%s\t%.4f\t%s\t%s" $side [expr {[$end slack] * 1e9}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
}

# Nets over a limit, with what they drive and their routed length
set checked {}
foreach {kind count} [list slew $slews capacitance $loads] {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    puts $text
    set found 0
    foreach {line name limit value slack} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $text] {
        set net [pin_net $name]
        if {![llength $net]} {
            error "no net at $name"
        }
        set net_name [get_full_name $net]
        lappend lines [format "limit\t%s\t%s\t%s\t%s\t%s\t%s" $kind $name $net_name $limit $value $slack]
        incr found
        if {[dict exists $checked $net_name]} {
            continue
        }
        dict set checked $net_name 1
        set driver ""
        set targets {}
        foreach other [get_pins -of_objects $net] {
            set label "[get_full_name $other] ([get_property [$other instance] ref_name])"
            if {[sta::pin_direction $other] eq "output"} {
                set driver $label
            } else {
                lappend targets $label
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[sta::port_direction $port] eq "input"} {
                set driver "port [get_full_name $port]"
            } else {
                lappend targets "port [get_full_name $port]"
            }
        }
        set db_net [sta::sta_to_db_net $net]
        utl::redirectStringBegin
        report_wire_length -net [$db_net getName] -detailed_route
        set report [utl::redirectStringEnd]
        if {![regexp {wire length: ([0-9.]+)um} $report -> length]} {
            error "no routed length of $net_name:\n$report"
        }
        set xs {}
        set ys {}
        foreach term [$db_net getITerms] {
            lassign [[$term getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach term [$db_net getBTerms] {
            set box [$term getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set span [format "%.0f x %.0f" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]]
        lappend lines [format "net\t%s\t%s\t%d\t%.1f\t%s\t%s" $net_name $driver [llength $targets] $length $span \
            [join $targets ", "]]
    }
    if {$found != $count} {
        error "read $found of $count $kind violations from the report"
    }
}

set writer [open $::env(SESSION).part w]
puts $writer [join $lines \n]
close $writer
file rename -force $::env(SESSION).part $::env(SESSION)
puts "slack: [lindex $lines 0]"
