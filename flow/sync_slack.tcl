# Setup slack from the first to the second stage of every two-flop
# synchronizer, at the slow corner and the core period in CORE_PERIOD

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner slow_1p08V_125C

set_thread_count $::env(THREADS)

# Libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$corner.lib
}

# Layout and parasitics
# The SPEF is read before the constraints, whose port budgets ask for clock
# arrivals, and again after them, as in the sign-off.
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# Functional constraints
# The SDC takes the core period from CORE_PERIOD.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF)
set_cmd_units -time ns
puts "core_clk period: [get_property [get_clocks core_clk] period] ns"

# First stages
# Every synchronizer names its first stage meta, so a register named
# NAME.meta or NAME.meta[BIT] is one, and the second stage is the register
# of NAME whose D pin it reaches.
set writer [open $::env(SLACKS) w]
set stages 0
set failed 0
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp {^(.*)\.meta(\\?\[[0-9]+\\?\])?\$} $name -> synchronizer]} {
        continue
    }
    incr stages
    set worst ""
    foreach path [find_timing_paths -from $register -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string first "$synchronizer." $endpoint] != 0 || ![string match */D $endpoint]} {
            continue
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set clock [get_name [get_property $path endpoint_clock]]
            set second $endpoint
        }
    }
    if {$worst eq ""} {
        puts "FAIL no setup slack from $name to a second stage of $synchronizer"
        set failed 1
        continue
    }
    puts [format "%-10s %8.4f  %s -> %s" $clock $worst $name $second]
    puts $writer [join [list $::env(CORE_PERIOD) $clock $synchronizer $worst] \t]
}
close $writer

if {$stages == 0} {
    puts "FAIL no synchronizer first stage in $::env(DESIGN_DEF)"
    exit 1
}
if {$failed} {
    exit 1
}
puts "first stages: $stages"
