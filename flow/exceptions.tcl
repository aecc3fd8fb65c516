# Endpoints that each timing exception of one mode covers, on a routed design
#
# An endpoint is covered when, with every exception of the mode taken out,
# the timer finds a checked path to it that matches the exception's -from,
# -to and -through, on the side that the exception changes (setup for
# set_max_delay and -setup, hold for -hold, both for a plain false path).

set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries and design
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_verilog $::env(NETLIST)
link_design moers_dms
read_spef $::env(SPEF)

# Exceptions are recorded with their place in the SDC and not applied
set exceptions {}
proc record_exception {command args} {
    set frame [info frame -1]
    set place ?
    if {[dict exists $frame file]} {
        set place [file tail [dict get $frame file]]:[dict get $frame line]
    }
    lappend ::exceptions [list $command $place $args]
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command {}
    interp alias {} ::$command {} record_exception $command
}

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The SDC asked for clock arrivals, which keeps each net's reduced model, so
# the parasitics are read again under the final loads.
read_spef $::env(SPEF)

proc endpoints {side filters} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$filters] {
        dict set found [get_full_name [get_property $path endpoint]] 1
    }
    return $found
}

set report [open $::env(REPORT) w]
set detail [open $::env(REPORT).endpoints w]
set failures 0

# Every timed endpoint of the mode
set timed [dict merge [endpoints max {}] [endpoints min {}]]
puts $report "mode\tplace\tcommand\tside\tendpoints"
puts $report "$mode\t-\ttimed\tmin_max\t[dict size $timed]"

# Each exception
set excepted {}
foreach exception $exceptions {
    lassign $exception command place arguments
    set filters {}
    set flags {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filters $word [lindex $arguments [incr index]]
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {[string match -* $word]} {
            lappend flags $word
        }
    }
    if {$command eq "set_max_delay" || "-setup" in $flags} {
        set side max
    } elseif {$command eq "set_min_delay" || "-hold" in $flags} {
        set side min
    } elseif {$command eq "set_multicycle_path"} {
        set side max
    } else {
        set side min_max
    }
    set covered [expr {$side eq "min_max" ? [dict merge [endpoints max $filters] [endpoints min $filters]]
                                          : [endpoints $side $filters]}]
    set excepted [dict merge $excepted $covered]
    puts $report "$mode\t$place\t$command\t$side\t[dict size $covered]"
    foreach pin [dict keys $covered] {
        puts $detail "$mode\t$place\t$pin"
    }

    # A false path to scan data rests on the scan enable of the same flop
    # being held at 0 by case analysis.
    foreach pin [dict keys $covered] {
        if {![string match */SCD $pin]} continue
        set enable [get_pins -quiet [string range $pin 0 end-3]SCE]
        if {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "0"} {
            if {[incr failures] <= 10} {
                puts "FAIL $place covers $pin, whose scan enable is not held at 0"
            }
        }
    }
}
puts $report "$mode\t-\tany exception\tmin_max\t[dict size $excepted]"
close $detail
close $report

puts [exec cat $::env(REPORT)]
if {$failures} {
    puts "exceptions $mode: $failures failures"
    exit 1
}
puts "exceptions $mode: pass"
